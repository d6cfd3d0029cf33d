source flow/settings.tcl
source flow/parasitics.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
file delete $build_dir/$design.final.def $build_dir/$design.final.v

# FILL
# No cell moved, so every gap is still filled and the fill step must add nothing.
set cells_before [llength [$block getInsts]]
filler_placement $filler_masters
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "fill cells added $cells_added"
if {$cells_added != 0} {
    error "the ECO layout had $cells_added empty sites"
}
check_placement -verbose

# REPORTS
extract_corners $::env(ECO_DEF) $build_dir/$design.final
read_spef -corner slow $build_dir/$design.final.slow.spef
read_spef -corner fast $build_dir/$design.final.fast.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/timing.tcl

set eco_net eco1_ring_node_address_4_n
set timing_file $report_dir/final_timing.rpt
report_worst_slack -max > $timing_file
report_worst_slack -min >> $timing_file
report_tns >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_file
report_checks -path_delay max -through [get_nets $eco_net] -format full_clock_expanded -fields {slew capacitance fanout} >> $timing_file
report_checks -path_delay min -through [get_nets $eco_net] -format full_clock_expanded -fields {slew capacitance fanout} >> $timing_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack >> $timing_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $timing_file
check_antennas -report_file $report_dir/final_antennas.rpt

set eco_path [lindex [find_timing_paths -path_delay max -through [get_nets $eco_net]] 0]
set eco_hold [lindex [find_timing_paths -path_delay min -through [get_nets $eco_net]] 0]
puts [format "eco path %s setup slack %.3f ns, hold slack %.3f ns" [get_full_name [get_property $eco_path endpoint]] \
    [get_property $eco_path slack] [get_property $eco_hold slack]]
puts [format "final worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# OUTPUTS
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $build_dir/$design.final.v
file copy -force $::env(ECO_DEF) $build_dir/$design.final.def
