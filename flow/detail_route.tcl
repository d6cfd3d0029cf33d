source flow/settings.tcl
source flow/clock_nets.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/9_global_route.odb
read_guides $build_dir/$design.guide
source flow/timing.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -output_drc $report_dir/detail_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# TRUNK PIN ACCESS
set block [ord::get_db_block]
repair_trunk_access $block [clock_trunk_nets $block [list $core_clock_port $ring_clock_port]] $route_args
check_antennas -report_file $report_dir/detail_route_antennas.rpt

set violations 0
if {[file exists $report_dir/detail_route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/detail_route_drc.rpt]]]]
}
puts "detail route violations $violations"

write_db $build_dir/10_detail_route.odb
