source flow/settings.tcl
source flow/parasitics.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/11_eco.odb

set block [ord::get_db_block]
file delete $build_dir/$design.final.def $build_dir/$design.final.v

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# REPORTS
# The final DEF is written under a working name for the extraction and takes its own name
# last, so that a failed report leaves no final DEF behind.
write_def $build_dir/$design.final.def.partial
extract_corners $build_dir/$design.final.def.partial $build_dir/$design.final
read_spef -corner slow $build_dir/$design.final.slow.spef
read_spef -corner fast $build_dir/$design.final.fast.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/timing.tcl
set timing_file $report_dir/final_timing.rpt
report_worst_slack -max > $timing_file
report_worst_slack -min >> $timing_file
report_tns >> $timing_file
report_clock_skew >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $timing_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $timing_file
report_design_area >> $timing_file
puts [format "final worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# OUTPUTS
write_db $build_dir/12_final.odb
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $build_dir/$design.final.v
file rename -force $build_dir/$design.final.def.partial $build_dir/$design.final.def
