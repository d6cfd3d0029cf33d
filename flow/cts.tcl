source flow/settings.tcl
source flow/reset_tree_keep.tcl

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

# GATE COPIES
# A gate takes its clock as many stages ahead of its registers as the tree has below it, and its
# enable loses that time. Registers of a tracker entry lie up to 1.2 mm apart, so their gate took
# its clock about 1.8 ns (four stages) ahead of them. A listed gate that clocks registers alone
# gets a copy for each group of them that one leaf can serve, placed at the group's centre with
# the same clock, enable and test enable, so that the tree's delay lies above the copies.
proc gate_sink_groups {sinks} {
    global gate_copy_size gate_copy_span
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $gate_copy_size && $width + $height <= $gate_copy_span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_sink_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [gate_sink_groups [lrange $sorted $half end]]]
}

set dbu [$block getDbUnitsPerMicron]
set gate_copies 0
set copied_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $clock_gate_pattern [$master getName]]} {
        continue
    }
    set listed 0
    foreach pattern $gate_copy_patterns {
        if {[string match $pattern [$inst getName]]} {
            set listed 1
        }
    }
    if {!$listed} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    set registers_only 1
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load_master [[$iterm getInst] getMaster]
        if {[string match $clock_gate_pattern [$load_master getName]] || [$load_master isBlock]} {
            set registers_only 0
            break
        }
        set load_box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]]
    }
    if {!$registers_only || [llength $sinks] == 0} {
        continue
    }
    set groups [gate_sink_groups $sinks]
    if {[llength $groups] == 1} {
        continue
    }
    set copy_master [[ord::get_db] findMaster $gate_copy_cell]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set gate $inst
            set net $gated_net
        } else {
            set gate [odb::dbInst_create $block $copy_master "[$inst getName]_copy$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        if {[$gate getMaster] ne $copy_master} {
            $gate swapMaster $copy_master
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        $gate setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
        $gate setPlacementStatus PLACED
        incr index
    }
    incr copied_gates
}
global_connect
puts $report [format "gate copies: %d gates copied, %d copies added" $copied_gates $gate_copies]
puts [format "gate copies: %d gates copied, %d copies added" $copied_gates $gate_copies]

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
keep_reset_trees $block
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
unset_case_analysis [get_ports $mode_port]
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
free_reset_trees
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
