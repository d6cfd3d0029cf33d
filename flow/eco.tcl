source flow/settings.tcl
source flow/clock_nets.tcl
source flow/parasitics.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/10_detail_route.odb

# TIMING ON EXTRACTED WIRES
# The parasitics are read before the constraints, so that the port budgets take their
# reference pins from the extracted clock tree, as the final report and sign-off do.
write_def $build_dir/$design.eco_input.def
extract_corners $build_dir/$design.eco_input.def $build_dir/$design.eco
file delete $build_dir/$design.eco_input.def
read_spef -corner slow $build_dir/$design.eco.slow.spef
read_spef -corner fast $build_dir/$design.eco.fast.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [[odb::dbStringProperty_find $block padded_masters] getValue] \
    -left $pad_sites -right $pad_sites
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# CELLS IN PADDING
# The detailed router places the diodes and load gates of its antenna cure without the padding
# of their neighbours. A cell of that kind that sits in a padded cell's padding is left free
# below, so that legalization moves it out. Fixed cells, such as the spare cells, count as
# neighbours but are never moved.
set padded_masters [[odb::dbStringProperty_find $block padded_masters] getValue]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set in_padding {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_min left_max left
        lassign [lindex $cells $i] right_min right_max right
        if {$right_min - $left_max >= $pad_sites * $site_width} {
            continue
        }
        set left_padded [expr {[[$left getMaster] getName] in $padded_masters}]
        set right_padded [expr {[[$right getMaster] getName] in $padded_masters}]
        if {$left_padded && !$right_padded && [$right getPlacementStatus] eq "PLACED"} {
            dict set in_padding [$right getName] $right
        } elseif {$right_padded && !$left_padded && [$left getPlacementStatus] eq "PLACED"} {
            dict set in_padding [$left getName] $left
        }
    }
}
puts "cells in a padded cell's padding: [dict size $in_padding]"

# REPAIR
# Cells that stay are locked while the new and resized ones are legalized, and the nets whose
# pins moved are routed again.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $in_padding [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# MACRO CLOCK PINS
# The tree builder balances the SRAMs' clock pins on its own wire estimates. On the extracted
# wires, a macro clock pin whose leaf buffer's input lies nearer the registers' mean arrival than
# the pin itself is hung one level up the tree: it leaves its leaf buffer for that buffer's input
# net, one buffer delay earlier, and the buffer goes if nothing else is left on it. The changed
# nets lose their wires and are routed again below.
set register_mean {}
foreach clock [list $core_clock_port $ring_clock_port] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {$count > 0} {
        dict set register_mean $clock [expr {$sum / $count}]
    }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            lappend macro_clock_pins $iterm
        }
    }
}

# LATE REGISTER CLOCK PINS
# A register clock pin that arrives more than the skew window after the earliest register or
# macro pin of its clock lies on a slow branch. The nearest clock buffer above it that is not yet
# of the largest size takes that size: a stronger driver makes its edge earlier and sharper,
# where hanging the pins one level up (as for the macros) loaded the upper net until its edge
# broke the clock slew limit. Only pins that this clock alone reaches count, as in the own skew
# check, since the register list ignores case analysis.
set skew_window [expr {$skew_limit - 0.05}]
set earliest_arrival {}
set late_pins {}
set slow_pins {}
foreach clock [list $core_clock_port $ring_clock_port] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![string is double -strict $late] || abs($late) >= 1e6 || [string match $clock_gate_pattern [$master getName]]} {
            continue
        }
        if {![dict exists $earliest_arrival $clock] || $late < [dict get $earliest_arrival $clock]} {
            dict set earliest_arrival $clock $late
        }
        if {![$master isBlock]} {
            lappend pins $pin $late
        }
    }
    foreach {pin late} $pins {
        if {$late - [dict get $earliest_arrival $clock] > $skew_window} {
            lappend late_pins [sta::sta_to_db_pin $pin]
        } elseif {[get_property $pin slew_max_rise] > $leaf_slew_ceiling} {
            lappend slow_pins [sta::sta_to_db_pin $pin]
        }
    }
}
# A register clock pin whose edge at ss is slower than the ceiling gets the same repair, since
# sign-off limits the slew at tt and the leaves aim close to that limit.
set largest_buffer [[ord::get_db] findMaster $clock_buffer_largest]
set largest_gate_cell sky130_fd_sc_hd__sdlclkp_4
set upsized {}
set unrepaired {}
set slow_at_largest {}
foreach iterm [concat $late_pins $slow_pins] {
    set net [$iterm getNet]
    set repaired 0
    set first_driver 1
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        # A tracker gate copy drives its registers without a leaf below it, and a sdlclkp_1
        # there left 4 pins at 151.68 ps at tt (route-85-j). A gate that drives slow pins itself
        # takes the largest size; one above a leaf stays, since sizing it moves the leaf's
        # clock (route-85-k sized those too and lost 0.031 ns of setup).
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master] && $first_driver && $iterm in $slow_pins} {
            if {$master ne $largest_gate_cell && ![dict exists $upsized [$buffer getName]]} {
                dict set upsized [$buffer getName] $master
                $buffer swapMaster [[ord::get_db] findMaster $largest_gate_cell]
                $buffer setPlacementStatus PLACED
            }
            set repaired [expr {$master ne $largest_gate_cell || [dict exists $upsized [$buffer getName]]}]
            break
        }
        if {![string match $clock_buffer_pattern $master]} {
            break
        }
        if {$master ne $clock_buffer_largest} {
            if {![dict exists $upsized [$buffer getName]]} {
                dict set upsized [$buffer getName] $master
                $buffer swapMaster $largest_buffer
                $buffer setPlacementStatus PLACED
            }
            set repaired 1
            break
        }
        set first_driver 0
        set net "NULL"
        foreach buffer_iterm [$buffer getITerms] {
            if {[$buffer_iterm isInputSignal]} {
                set net [$buffer_iterm getNet]
            }
        }
    }
    if {!$repaired} {
        lappend unrepaired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$iterm in $slow_pins} {
            lappend slow_at_largest $iterm
        }
    }
}
dict for {name master} $upsized {
    puts "clock cell $name above late or slow register clock pins: $master -> [[[$block findInst $name] getMaster] getName]"
}
puts [format "late register clock pins: %d more than %.2f ns after their clock's earliest pin" [llength $late_pins] $skew_window]
puts [format "slow register clock pins: %d over %.3f ns at ss" [llength $slow_pins] $leaf_slew_ceiling]
puts "clock buffers upsized: [dict size $upsized]; pins with only $clock_buffer_largest above them: [llength $unrepaired]"
foreach name [lrange $unrepaired 0 9] {
    puts "  $name"
}

# SPLIT LEAVES
# A slow pin whose leaf was already of the largest size sits on a leaf with too much wire and too
# many pins (57 pipeline pins on route-85-d, 18 of them over sign-off's 150 ps at tt). The slow
# pins of each such leaf are split into groups that span at most split_leaf_span, and each group
# gets a leaf of that size of its own on the same input, at the group's centre. One leaf for all
# 37 slow pins of a leaf gave 159 ps (route-85-e), since they spread along the pipeline.
proc slow_pin_groups {pins span} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lappend xs [lindex $pin 1]
        lappend ys [lindex $pin 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || $width + $height <= $span} {
        return [list $pins]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [slow_pin_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [slow_pin_groups [lrange $sorted $half end] $span]]
}

set split_leaf_span 120   ;# um, width plus height of the slow pins that one new leaf takes
set split_leaves {}
foreach iterm $slow_at_largest {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$leaf getMaster] getName] eq $clock_buffer_largest && ![dict exists $upsized [$leaf getName]]} {
        set box [[$iterm getInst] getBBox]
        dict lappend split_leaves [$leaf getName] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set split_count 0
dict for {leaf_name pins} $split_leaves {
    set leaf [$block findInst $leaf_name]
    set leaf_net [[$leaf findITerm X] getNet]
    set input_net [[$leaf findITerm A] getNet]
    set index 0
    foreach group [slow_pin_groups $pins $split_leaf_span] {
        incr index
        set split [odb::dbInst_create $block $largest_buffer "${leaf_name}_split$index"]
        set split_net [odb::dbNet_create $block "[$leaf_net getName]_split$index"]
        $split_net setSigType CLOCK
        [$split findITerm A] connect $input_net
        [$split findITerm X] connect $split_net
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $group {
            lassign $pin iterm x y
            $iterm disconnect
            $iterm connect $split_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $split setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
        $split setPlacementStatus PLACED
        incr split_count
    }
    foreach net [list $leaf_net $input_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "leaf $leaf_name split: [llength $pins] slow pins moved to $index new leaves"
}
if {$split_count > 0} {
    global_connect
}
puts "leaves split: [dict size $split_leaves], new leaves: $split_count"

set rehung_nets {}
foreach iterm $macro_clock_pins {
    set net [$iterm getNet]
    set pin [sta::db_to_sta_pin $iterm]
    set clocks [get_name [get_property $pin clocks]]
    if {[llength $clocks] != 1 || ![dict exists $register_mean $clocks]} {
        continue
    }
    set mean [dict get $register_mean $clocks]
    set late [get_property $pin arrival_max_rise]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set inputs {}
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            lappend inputs $buffer_iterm
        }
    }
    if {![string match $clock_buffer_pattern [[$buffer getMaster] getName]] || [llength $inputs] != 1
        || [[lindex $inputs 0] getNet] eq "NULL"} {
        continue
    }
    set upper_late [get_property [sta::db_to_sta_pin [lindex $inputs 0]] arrival_max_rise]
    if {abs($upper_late - $mean) >= abs($late - $mean)} {
        continue
    }
    set upper [[lindex $inputs 0] getNet]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $upper
    dict set rehung_nets [$upper getName] $upper
    puts [format "macro clock pin %s: %.3f ns from the registers' mean (%.3f ns), buffer input %.3f ns; now on %s" \
        $name [expr {$late - $mean}] $mean [expr {$upper_late - $mean}] [$upper getName]]
    set loads 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        dict unset rehung_nets [$net getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    } else {
        dict set rehung_nets [$net getName] $net
    }
}
dict for {name net} $rehung_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "macro clock pins hung one level up: [dict size $rehung_nets] nets changed"

unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $eco_slew_margin
# Setup is repaired with test_mode at its functional value. Left free, it also clocks the ring
# domain from clk at the functional period, and the ring ports' 20 ns budgets against the 10 ns
# crossing bound then make ends about 16 ns short that steer every step of the repair.
set_case_analysis 0 [get_ports $mode_port]
# Sizes only. A buffer added here is timed on an estimate of its new wires, which came out longer
# once routed: in route-85-g this repair read +0.042 ns and the routed design -0.216 ns.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning {*}$repair_options

# KEPT ROUTES
# The repairs below and the route of the nets that they change can lead the routed nets of
# near-critical functional paths round crowded spots: the ECO took 0.195 ns from the worst
# functional path of route-85-f and 0.156 ns from that of route-85-g that way. The routed nets
# of the paths within 0.25 ns of failing keep their wires until the end of the stage, unless a
# functional failure is left to repair on the routed design (below).
set kept_route_slack 0.25
set kept_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 4 \
        -slack_max $kept_route_slack] {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
            dict set kept_nets [get_full_name $net] 1
        }
    }
}
puts "kept routes: [dict size $kept_nets] nets"
if {[dict size $kept_nets] > 0} {
    set_dont_touch [dict keys $kept_nets]
}

# Scan shift bypasses the reset synchronizers, and both resets then reach about 1,600 registers
# straight from the ports under the 10 ns bound, which the functional repair never sees. The
# reset net ends 1.9 ns later on routed wires than on the placement estimate, so the bound is
# repaired here with the mode port high. The ring domain then runs on clk, and the ring ports'
# budgets, which count from ring_clk, are set to zero for this repair.
set_case_analysis 1 [get_ports $mode_port]
set_input_delay 0.0 -clock ring_clk [get_ports ring_in*]
set_output_delay 0.0 -clock ring_clk [get_ports ring_out*]
puts [format "shift-mode resets: worst setup %.3f ns before repair" [sta::worst_slack -max]]
reset_bound_repair_begin
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
reset_bound_repair_end
puts [format "shift-mode resets: worst setup %.3f ns after repair" [sta::worst_slack -max]]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options

# PORT BUFFERS
# Every switching input must meet a buffer first. Repair removes buffers that it finds of no
# use to timing, so an input that has lost its own gets a new one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [$bterm getName] in [list $core_clock_port $ring_clock_port]} {
        continue
    }
    set iterms [$net getITerms]
    set buffered 0
    foreach pattern $port_buffer_pattern {
        if {[llength $iterms] == 1 && [string match $pattern [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    set core [$block getCoreArea]
    set buffer_x [expr {min(max($pin_x, double([$core xMin]) / $dbu + $port_buffer_inset), double([$core xMax]) / $dbu - $port_buffer_inset)}]
    set buffer_y [expr {min(max($pin_y, double([$core yMin]) / $dbu + $port_buffer_inset), double([$core yMax]) / $dbu - $port_buffer_inset)}]
    # A port net on a near-critical path keeps its route above; it is changed here all the same.
    if {[dict exists $kept_nets [$net getName]]} {
        unset_dont_touch [list [$net getName]]
        dict unset kept_nets [$net getName]
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_data_buffer -location [list $buffer_x $buffer_y] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
    incr port_buffers
}
puts "port buffers added: $port_buffers"
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# A route of the ECO's few changed nets can stop with violations left where the band is crowded
# (76 at two macro corners of the compact outline). They are mended on the routed design then.
proc mend_left_violations {report} {
    set left 0
    if {[file exists $report]} {
        set left [llength [regexp -all -inline {violation type} [read [open $report]]]]
    }
    if {$left > 0} {
        puts "eco route: $left violations left, mended to [mend_routing]"
    }
}

lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
repair_trunk_access $block [clock_trunk_nets $block [list $core_clock_port $ring_clock_port]] $route_args
mend_left_violations $report_dir/eco_drc.rpt
check_antennas -report_file $report_dir/eco_antennas.rpt

write_def $build_dir/$design.eco_output.def
extract_corners $build_dir/$design.eco_output.def $build_dir/$design.eco
file delete $build_dir/$design.eco_output.def
read_spef -corner slow $build_dir/$design.eco.slow.spef
read_spef -corner fast $build_dir/$design.eco.fast.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SECOND ROUND
# A net that the router leads round the crowded centre band can still break a limit after the
# first round: in route-24-r a 267 um connection took 0.16 pF of wire and 0.754 ns of slew, and
# a buffer that repair put into it was led round the same spot. The driver of each net that
# breaks a slew or capacitance limit now takes the largest size of its function (buffer,
# inverter or logic gate), and the changed nets are routed again.
# Logic gates count too: on route-c-j an a22o_1 whose load the ECO's route led 707 um round the
# north-east band corner (97 um before) was left at 160.9 fF and 2.41 ns of slew.
proc largest_drive {master} {
    global dont_use
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_([0-9]+)$} $master -> family size]} {
        return $master
    }
    set largest $master
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^${family}_(\[0-9\]+)\$" $name -> other_size] || $other_size <= $size} {
                continue
            }
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                set size $other_size
                set largest $name
            }
        }
    }
    return $largest
}
with_output_to_variable limit_report {report_check_types -max_slew -max_capacitance -violators}
set resized {}
foreach line [split $limit_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [set driver [[$iterm getNet] getFirstOutput]] eq "NULL"} {
        puts "limit fault at $pin_name: no driver found"
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set net [$iterm getNet]
    if {$master eq $clock_buffer_largest && [$net getSigType] eq "CLOCK" && ![dict exists $resized [$inst getName]]} {
        # A clock net whose driver is already of the largest size, such as one that the split
        # leaves above made longer, gets a second driver of that size on the same input. It
        # takes the half of the loads on the far side of the median of their longer spread.
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set box [[$load getInst] getBBox]
                lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $index $loads]
        set half [expr {[llength $sorted] / 2}]
        set box [$inst getBBox]
        set driver_at [expr {([$box [expr {$index == 1 ? "xMin" : "yMin"}]]) / double($dbu)}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set far [expr {abs([lindex [lindex $low 0] $index] - $driver_at) > abs([lindex [lindex $high end] $index] - $driver_at) ? $low : $high}]
        set clone [odb::dbInst_create $block $largest_buffer "[$inst getName]_clone"]
        set clone_net [odb::dbNet_create $block "[$net getName]_clone"]
        $clone_net setSigType CLOCK
        set input_net [[$inst findITerm A] getNet]
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        set sum_x 0.0
        set sum_y 0.0
        foreach load $far {
            lassign $load load_iterm x y
            $load_iterm disconnect
            $load_iterm connect $clone_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $clone setLocation [expr {round($sum_x / [llength $far] * $dbu)}] [expr {round($sum_y / [llength $far] * $dbu)}]
        $clone setPlacementStatus PLACED
        dict set resized [$inst getName] $master
        dict set resized [$clone getName] $clock_buffer_largest
        foreach changed [list $net $input_net] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        puts "limit fault at $pin_name: driver [$inst getName] ($master) cloned, [llength $far] of [llength $loads] loads moved"
        continue
    }
    set largest [largest_drive $master]
    if {$largest eq $master || [dict exists $resized [$inst getName]]} {
        puts "limit fault at $pin_name: driver [$inst getName] ($master) left as it is"
        continue
    }
    dict set resized [$inst getName] $master
    $inst swapMaster [[ord::get_db] findMaster $largest]
    foreach inst_iterm [$inst getITerms] {
        if {[$inst_iterm getNet] ne "NULL" && [[$inst_iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$inst_iterm getNet] getWire]
        }
    }
    puts "limit fault at $pin_name: driver [$inst getName] $master -> $largest"
}
if {[dict size $resized] > 0} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    global_route -start_incremental
    detailed_placement -max_displacement $max_displacement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    repair_trunk_access $block [clock_trunk_nets $block [list $core_clock_port $ring_clock_port]] $route_args
    mend_left_violations $report_dir/eco_drc.rpt
    check_antennas -report_file $report_dir/eco_antennas.rpt

    write_def $build_dir/$design.eco_output.def
    extract_corners $build_dir/$design.eco_output.def $build_dir/$design.eco
    file delete $build_dir/$design.eco_output.def
    read_spef -corner slow $build_dir/$design.eco.slow.spef
    read_spef -corner fast $build_dir/$design.eco.fast.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
puts "limit faults: [dict size $resized] drivers resized, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] faults left"

# SETUP ON THE ROUTED REPAIR
# The buffers that the slew repair put in at the start of this stage are timed on estimates of
# their new wires. Routed, they can come out longer: with the tracker gate copies on the compact
# outline, three of them on a request gate copy's enable took setup from +0.343 ns to -0.184 ns.
# A functional setup failure left after the rounds above is repaired once more by sizes alone on
# the extracted wires, and the changed nets are routed again. The kept routes are given up for it,
# since the failing path is among them.
set routed_setup [sta::worst_slack -max]
if {$routed_setup < 0} {
    if {[dict size $kept_nets] > 0} {
        unset_dont_touch [dict keys $kept_nets]
        set kept_nets {}
    }
    # Cells are sized while they are free to move (the repair leaves locked cells as they are), and
    # only those that changed are then legalized.
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    global_route -start_incremental
    set_case_analysis 0 [get_ports $mode_port]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning {*}$repair_options
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set sized 0
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            incr sized
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "routed setup repair: $sized cells sized"
    global_connect
    global_route -end_incremental
    detailed_route {*}$route_args
    repair_trunk_access $block [clock_trunk_nets $block [list $core_clock_port $ring_clock_port]] $route_args
    mend_left_violations $report_dir/eco_drc.rpt
    check_antennas -report_file $report_dir/eco_antennas.rpt

    write_def $build_dir/$design.eco_output.def
    extract_corners $build_dir/$design.eco_output.def $build_dir/$design.eco
    file delete $build_dir/$design.eco_output.def
    read_spef -corner slow $build_dir/$design.eco.slow.spef
    read_spef -corner fast $build_dir/$design.eco.fast.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    puts [format "routed setup repair: %.3f -> %.3f ns, %d slew or capacitance faults" $routed_setup \
        [sta::worst_slack -max] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
puts [format "eco setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" $before_setup [sta::worst_slack -max] \
    $before_hold [sta::worst_slack -min]]

if {[dict size $kept_nets] > 0} {
    unset_dont_touch [dict keys $kept_nets]
}
write_db $build_dir/11_eco.odb
