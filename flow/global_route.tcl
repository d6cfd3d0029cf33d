source flow/settings.tcl
source flow/clock_nets.tcl
source flow/reset_tree_keep.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/timing.tcl

set block [ord::get_db_block]
set_placement_padding -masters [[odb::dbStringProperty_find $block padded_masters] getValue] \
    -left $pad_sites -right $pad_sites

# GLOBAL ROUTE
# Signals on met1 to met4 and clock trunks on met3 and met4, met5 left to the grid. The route
# must end without overflow. The trunk nets are traced as the clock nets section describes and
# kept to their layers net by net, apart from the ways into their pins.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set trunk_nets [clock_trunk_nets $block [list $core_clock_port $ring_clock_port]]
keep_nets_on_layers $clock_trunk_layers $trunk_nets
puts "clock trunk nets kept on $clock_trunk_layers: [llength $trunk_nets]"
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose {*}$global_route_options
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/global_route_before_repair.rpt
report_worst_slack -min >> $report_dir/global_route_before_repair.rpt
report_tns >> $report_dir/global_route_before_repair.rpt

# REPAIR ON ROUTE ESTIMATES
# As after the tree, the test ports are freed for the repairs.
global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_design
# Setup is repaired with test_mode at its functional value. Left free, it also clocks the ring
# domain from clk at the functional period, and the ring ports' 20 ns budgets against the 10 ns
# crossing bound then make ends about 16 ns short that steer every step of the repair.
set_case_analysis 0 [get_ports $mode_port]
keep_reset_trees $block
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
unset_case_analysis [get_ports $mode_port]
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
free_reset_trees
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $report_dir/global_route_repair_congestion.rpt
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ANTENNAS
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set timing_file $report_dir/global_route_timing.rpt
report_worst_slack -max > $timing_file
report_worst_slack -min >> $timing_file
report_tns >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $timing_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $timing_file
puts [format "global route worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

write_guides $build_dir/$design.guide
write_db $build_dir/9_global_route.odb
