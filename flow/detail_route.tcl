source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/9_global_route.odb
read_guides $build_dir/$design.guide
source flow/timing.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/detail_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $report_dir/detail_route_antennas.rpt

set violations 0
if {[file exists $report_dir/detail_route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/detail_route_drc.rpt]]]]
}
puts "detail route violations $violations"

write_db $build_dir/10_detail_route.odb
