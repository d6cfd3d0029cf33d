source flow/settings.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/7_place.odb
read_sdc $sdc_file
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [[odb::dbStringProperty_find $block padded_masters] getValue] \
    -left $pad_sites -right $pad_sites
set report [open $report_dir/cts.rpt w]

# UNIT CLOCK GATES
# A gate whose clock comes from a port or the ring clock mux, not from another gate, shuts a
# whole unit. Each is moved to the centre of the cells that it clocks, so that its gated
# trunk starts among its loads and the ungated part of the tree stays a few buffers long.
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver_gate 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
            set driver_gate 1
        }
    }
    if {$driver_gate} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load_box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
            incr loads
        }
    }
    set x [expr {round($sum_x / $loads)}]
    set y [expr {round($sum_y / $loads)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend unit_gates [$inst getName]
    puts $report [format "unit gate %s: %d loads, centre (%.1f, %.1f)" [$inst getName] $loads \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement -max_displacement $max_displacement

# TREE
# Clock nets are estimated on met3, where their trunks are routed.
set_wire_rc -clock -layer met3
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    -balance_levels {*}$cts_options
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean register arrival, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR
# Case analysis holds the test ports in the functional constraints. They are freed for the
# repairs, which then build their trees and see the shift-mode paths with the functional ones:
# the scan paths, the ring domain on clk and the bypassed reset synchronizers under their bound.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_ports]
repair_design
# Setup is repaired with test_mode at its functional value. Left free, it also clocks the ring
# domain from clk at the functional period, and the ring ports' 20 ns budgets against the 10 ns
# crossing bound then make ends about 16 ns short that steer every step of the repair.
set_case_analysis 0 [get_ports $mode_port]
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
unset_case_analysis [get_ports $mode_port]
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement -max_displacement $max_displacement
check_placement -verbose
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPORTS
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt

set timing_file $report_dir/cts_timing.rpt
report_worst_slack -max > $timing_file
report_worst_slack -min >> $timing_file
report_tns >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $timing_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $timing_file
close $report
puts [format "cts worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $build_dir/8_cts.odb
