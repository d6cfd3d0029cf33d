source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/7_place.odb
read_sdc $sdc_file
source flow/timing.tcl
set_clock_transition $leaf_clock_slew [all_clocks]

# TRIAL GLOBAL ROUTE
# Signals on met1 to met4 with clock trunks on met3 and met4, met5 left to the grid. The route
# may end with overflow, because it only judges routability before the clock tree.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -congestion_report_file $report_dir/trial_route_congestion.rpt -allow_congestion \
    -verbose {*}$global_route_options

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
set timing_file $report_dir/trial_route_timing.rpt
report_worst_slack -max > $timing_file
report_tns >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $timing_file
puts [format "trial route worst setup slack %.3f ns" [sta::worst_slack -max]]

write_guides $build_dir/$design.trial.guide
