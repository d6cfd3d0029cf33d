source flow/settings.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/10_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/timing.tcl

set block [ord::get_db_block]
set_placement_padding -masters [[odb::dbStringProperty_find $block padded_masters] getValue] \
    -left $pad_sites -right $pad_sites

# TIMING ON EXTRACTED WIRES
# The timer takes extracted wires only through a SPEF.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$design.eco.spef
read_spef -corner slow $build_dir/$design.eco.spef
read_spef -corner fast $build_dir/$design.eco.spef
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# REPAIR
# Cells that stay are locked while the new and resized ones are legalized, and the nets whose
# pins moved are routed again.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 {*}$repair_options
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 0.02 {*}$repair_options
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
read_sdc $sdc_file
set_propagated_clock [all_clocks]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$design.eco.spef
read_spef -corner slow $build_dir/$design.eco.spef
read_spef -corner fast $build_dir/$design.eco.spef
puts [format "eco setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $before_setup [sta::worst_slack -max] \
    $before_hold [sta::worst_slack -min]]

write_db $build_dir/11_eco.odb
