source flow/settings.tcl

set def_file [expr {[info exists ::env(RULE_DEF)] ? $::env(RULE_DEF) : "$build_dir/$design.final.def"}]
set report_file [expr {[info exists ::env(RULE_REPORT)] ? $::env(RULE_REPORT) : "build/signoff-own/rule_report.txt"}]

if {![file exists $def_file]} {
    puts "FAIL rule report: no layout at $def_file"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $def_file

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set passed 0
set failed 0

proc say {line} {
    puts $line
    puts $::report $line
}

proc result {ok name figure} {
    global passed failed
    if {$ok} {
        incr passed
        say "PASS $name: $figure"
    } else {
        incr failed
        say "FAIL $name: $figure"
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# The report file lists every offender, the console the first twenty.
proc detail {lines} {
    foreach line $lines {
        puts $::report "    $line"
    }
    foreach line [lrange $lines 0 19] {
        puts "    $line"
    }
    if {[llength $lines] > 20} {
        puts "    and [expr {[llength $lines] - 20}] more in $::report_file"
    }
}

say "layout $def_file"

# WIRE SHAPES
# Segments and vias come from the path iterator. It skips the RECT patches of the router, and
# the decoder cannot hand their boxes to Tcl, so the patches are read from the DEF itself. Every
# shape is {layer x0 y0 x1 y1}.
set patches {}
set unread_patches {}
set in_nets 0
set net_name ""
set file [open $def_file]
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        }
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net_name $name
    }
    if {[string first RECT $line] < 0} {
        continue
    }
    if {[regexp {(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
            $line -> layer_name x y dx0 dy0 dx1 dy1]} {
        dict lappend patches $net_name [list $layer_name [expr {$x + $dx0}] [expr {$y + $dy0}] \
            [expr {$x + $dx1}] [expr {$y + $dy1}]]
    } else {
        lappend unread_patches "$net_name: [string trim $line]"
    }
}
close $file
dict for {name boxes} $patches {
    if {[$block findNet $name] eq "NULL"} {
        lappend unread_patches "$name: no such net in the database"
    }
}
if {[llength $unread_patches] > 0} {
    result 0 "DEF patches read" "[llength $unread_patches] RECT patches in NETS not understood"
    detail $unread_patches
}

set via_boxes {}

# Wire vias are dbShape and special vias dbSBox, which name a block via differently.
proc via_shapes {shape} {
    global via_boxes
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
    }
    if {![dict exists $via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set via_boxes $via $boxes
    }
    lassign [$shape getViaXY] x y
    set shapes {}
    foreach box [dict get $via_boxes $via] {
        lassign $box name x0 y0 x1 y1
        lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return $shapes
}

set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_shapes {net {only ""}} {
    global path_iterator wire_path path_shape patches
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    foreach box [via_shapes $shape] {
                        if {$only eq "" || [lindex $box 0] eq $only} {
                            lappend shapes $box
                        }
                    }
                } else {
                    set name [[$shape getTechLayer] getName]
                    if {$only eq "" || $name eq $only} {
                        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach box [dict get $patches [$net getName]] {
            if {$only eq "" || [lindex $box 0] eq $only} {
                lappend shapes $box
            }
        }
    }
    return $shapes
}

proc special_shapes {net {only ""}} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [via_shapes $sbox] {
                    if {$only eq "" || [lindex $box 0] eq $only} {
                        lappend shapes $box
                    }
                }
            } else {
                set name [[$sbox getTechLayer] getName]
                if {$only eq "" || $name eq $only} {
                    lappend shapes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $shapes
}

# CLOCK NETWORK
# The network is traced from the clock ports through every cell that has a combinational arc
# from the clock pin (buffers, inverters, clock gates, the clock mux). It stops at pins with a
# clock-to-output arc (flip-flops, latches, macro clock pins). A trunk net is a port net or a
# net that drives at least one cell of the first kind. A net that drives only stopping pins is
# a leaf net and may use any signal layer.
set pin_roles {}

proc pin_role {master mterm} {
    global pin_roles
    set key "[$master getName]/[$mterm getName]"
    if {[dict exists $pin_roles $key]} {
        return [dict get $pin_roles $key]
    }
    set role other
    set outputs {}
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne ""} {
        foreach arcs [$cell timing_arc_sets] {
            if {[[$arcs from] name] ne [$mterm getName]} {
                continue
            }
            if {[$arcs role] eq "combinational"} {
                set role drive
                lappend outputs [[$arcs to] name]
            } elseif {$role ne "drive" && [$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set role sink
            }
        }
    }
    dict set pin_roles $key [list $role [lsort -unique $outputs]]
    return [dict get $pin_roles $key]
}

set trunk_nets {}
set leaf_nets {}
set sinks 0
set other_loads {}
set queue {}
foreach port [list $core_clock_port $ring_clock_port] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "clock trunks" "no net on the clock port $port"
        continue
    }
    lappend queue [$bterm getNet]
    dict set trunk_nets [[$bterm getNet] getName] [$bterm getNet]
}

set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set drives 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        lassign [pin_role [$inst getMaster] [$iterm getMTerm]] role outputs
        switch $role {
            drive {
                set drives 1
                foreach output $outputs {
                    set next [[$inst findITerm $output] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                }
            }
            sink {
                incr sinks
            }
            default {
                lappend other_loads "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$drives} {
        dict set trunk_nets [$net getName] $net
    } elseif {![dict exists $trunk_nets [$net getName]]} {
        dict set leaf_nets [$net getName] $net
    }
}

# CLOCK TRUNK LAYERS
lassign [split $clock_trunk_layers -] trunk_low trunk_high
set low_level [[$tech findLayer $trunk_low] getRoutingLevel]
set high_level [[$tech findLayer $trunk_high] getRoutingLevel]
set reach [expr {round($clock_pin_access_reach * $dbu)}]

set offending {}
set unrouted {}
set access_shapes 0
set trunk_shapes 0
dict for {name net} $trunk_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shapes [concat [special_shapes $net] [wire_shapes $net]]
    if {[llength $shapes] == 0} {
        lappend unrouted $name
        continue
    }
    foreach shape $shapes {
        incr trunk_shapes
        lassign $shape layer_name x0 y0 x1 y1
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        if {$level >= $low_level && $level <= $high_level} {
            continue
        }
        # The overhang of a shape is how far it reaches beyond the nearest pin of its net.
        set overhang ""
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            set beyond [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
            if {$overhang eq "" || $beyond < $overhang} {
                set overhang $beyond
            }
        }
        set inside [expr {$overhang ne "" && $overhang <= $reach}]
        if {$inside} {
            incr access_shapes
        } else {
            lappend offending "$name $layer_name [box_um [lrange $shape 1 end]],\
[expr {$overhang eq "" ? "no pin" : "[um $overhang] um beyond a pin"}]"
        }
    }
}

say "clock network from $core_clock_port and $ring_clock_port: [dict size $trunk_nets] trunk nets,\
[dict size $leaf_nets] leaf nets, $sinks register and macro clock pins"
say "  trunk: a port net or a net that drives a buffer, inverter, clock gate or mux; leaf: drives only clock pins of registers and macros"
say "  pin access: a shape outside $clock_trunk_layers within $clock_pin_access_reach um of a pin of its net"
if {[llength $other_loads] > 0} {
    say "  clock reaches [llength $other_loads] pins that neither pass nor capture it (not judged here):"
    detail $other_loads
}
result [expr {[llength $offending] == 0 && [llength $unrouted] == 0 && [dict size $trunk_nets] > 0}] \
    "clock trunks on $clock_trunk_layers" \
    "[llength $offending] shapes outside $clock_trunk_layers beyond pin access, [llength $unrouted] unrouted trunk nets\
(of [dict size $trunk_nets] trunk nets, $trunk_shapes shapes, $access_shapes pin access shapes)"
detail $offending
if {[llength $unrouted] > 0} {
    say "  unrouted trunk nets:"
    detail $unrouted
}

# PADDING
# The padded masters are found from the LEF as the placement rules find them. A site counts as
# empty when nothing stands on it or only a spacer cell without signal pins (the fill cells,
# which draw rails and wells only). Taps, decaps and diodes hold devices and do not count as empty. Two padded
# cells may share the one empty site between them. The end of a row counts as empty.
set padded {}
set empty {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $pad_min_signal_pins} {
            dict set padded [$master getName] 1
        }
        if {[$master getType] eq "CORE_SPACER" && $signal_pins == 0} {
            dict set empty [$master getName] 1
        }
    }
}
dict set padded $tie_master 1

set rows {}
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box yMax]]
    set site_width [[$row getSite] getWidth]
}
set pad_gap [expr {$pad_sites * $site_width}]

set by_row {}
set padded_count 0
set off_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $empty $name]} {
        continue
    }
    set box [$inst getBBox]
    set is_padded [dict exists $padded $name]
    set entry [list [$box xMin] [$box xMax] [$inst getName] $is_padded]
    if {[$master isBlock]} {
        dict for {row_y row_top} $rows {
            if {$row_y < [$box yMax] && [lindex $row_top 0] > [$box yMin]} {
                dict lappend by_row $row_y $entry
            }
        }
        continue
    }
    if {$is_padded} {
        incr padded_count
    }
    if {![dict exists $rows [$box yMin]]} {
        if {$is_padded} {
            lappend off_row "[$inst getName] off the rows at ([um [$box xMin]] [um [$box yMin]])"
        }
        continue
    }
    dict lappend by_row [$box yMin] $entry
}

set crowded {}
dict for {row_y entries} $by_row {
    set entries [lsort -integer -index 0 $entries]
    set previous {}
    foreach entry $entries {
        if {$previous ne {}} {
            set gap [expr {[lindex $entry 0] - [lindex $previous 1]}]
            if {$gap < $pad_gap} {
                set edge "([um [lindex $previous 1]] [um $row_y])"
                if {[lindex $previous 3]} {
                    lappend crowded "[lindex $previous 2] right side, [lindex $entry 2] at [um $gap] um, edge at $edge"
                }
                if {[lindex $entry 3]} {
                    lappend crowded "[lindex $entry 2] left side, [lindex $previous 2] at [um $gap] um, edge at $edge"
                }
            }
        }
        set previous $entry
    }
}
say "padding: [dict size $padded] padded masters, [dict size $empty] masters count as empty ([join [lsort [dict keys $empty]] {, }])"
result [expr {[llength $crowded] == 0 && [llength $off_row] == 0 && $padded_count > 0}] \
    "empty site beside padded cells" \
    "[llength $crowded] sides without $pad_sites empty site, [llength $off_row] padded cells off the rows\
(of $padded_count padded cells)"
detail [concat $crowded $off_row]

# RESERVED MET4 TRACKS
# A band of half the reserved wire plus the layer's spacing for the shape's width is kept
# around each reserved track centre. A shape that enters a band fails unless that part of it
# lies inside a macro. The obstructions that the placement rules put on the tracks are the
# reservation itself and are not shapes of the block.
set reserved [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $reserved]
set track_x [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set pitch [expr {[llength $track_x] > 1 ? [lindex $track_x 1] - [lindex $track_x 0] : 0}]
set regular [expr {$pitch > 0}]
for {set index 1} {$index < [llength $track_x]} {incr index} {
    if {[lindex $track_x $index] - [lindex $track_x [expr {$index - 1}]] != $pitch} {
        set regular 0
    }
}
set first_reserved [lindex $track_x $reserved_phase]
set last_index [expr {$reserved_phase + (([llength $track_x] - 1 - $reserved_phase) / $reserved_every) * $reserved_every}]
set last_reserved [lindex $track_x $last_index]
set period [expr {$pitch * $reserved_every}]
set half_width [expr {round($reserved_width * $dbu / 2)}]
set reserved_count [expr {($last_index - $reserved_phase) / $reserved_every + 1}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set keep_by_width {}

proc keep_distance {width} {
    global keep_by_width reserved half_width
    if {![dict exists $keep_by_width $width]} {
        dict set keep_by_width $width [expr {$half_width + [$reserved getSpacing $width]}]
    }
    return [dict get $keep_by_width $width]
}

set intrusions {}
set checked 0

proc check_reserved {shapes owner} {
    global first_reserved last_reserved period macro_boxes intrusions checked
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        incr checked
        set keep [keep_distance [expr {min($x1 - $x0, $y1 - $y0)}]]
        set low [expr {max(0, int(floor(double($x0 - $keep - $first_reserved) / $period)))}]
        set high [expr {int(ceil(double($x1 + $keep - $first_reserved) / $period))}]
        for {set k $low} {$k <= $high} {incr k} {
            set centre [expr {$first_reserved + $k * $period}]
            if {$centre > $last_reserved || $x1 <= $centre - $keep || $x0 >= $centre + $keep} {
                continue
            }
            set px0 [expr {max($x0, $centre - $keep)}]
            set px1 [expr {min($x1, $centre + $keep)}]
            set covered 0
            foreach macro $macro_boxes {
                lassign $macro mx0 my0 mx1 my1
                if {$px0 >= $mx0 && $px1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend intrusions "$owner [box_um [lrange $shape 1 end]], track at x [um $centre]"
            }
        }
    }
}

# dbTransform does not take a Rect from Tcl, so the orientation is applied here.
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set corners {}
    foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0 { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
            MX { lappend corners [expr {$x + $u}] [expr {$y + $height - $v}] }
            MY { lappend corners [expr {$x + $width - $u}] [expr {$y + $v}] }
            R180 { lappend corners [expr {$x + $width - $u}] [expr {$y + $height - $v}] }
            R90 { lappend corners [expr {$x + $height - $v}] [expr {$y + $u}] }
            R270 { lappend corners [expr {$x + $v}] [expr {$y + $width - $u}] }
            MXR90 { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
            MYR90 { lappend corners [expr {$x + $height - $v}] [expr {$y + $width - $u}] }
        }
    }
    lassign $corners x0 y0 x1 y1
    return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

if {$regular && $reserved_count > 0} {
    set layer_name [$reserved getName]
    foreach net [$block getNets] {
        check_reserved [wire_shapes $net $layer_name] "net [$net getName]"
        check_reserved [special_shapes $net $layer_name] "net [$net getName]"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $reserved} {
                    check_reserved [list [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \
                        "pin [$bterm getName]"
                }
            }
        }
    }

    # Cell geometry on the layer, pins and obstructions, for every master that has any.
    set master_boxes {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                continue
            }
            set boxes {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $reserved} {
                            lappend boxes $box
                        }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $reserved} {
                    lappend boxes $box
                }
            }
            if {[llength $boxes] > 0} {
                dict set master_boxes [$master getName] $boxes
            }
        }
    }
    say "cell masters with $reserved_layer shapes: [expr {[dict size $master_boxes] ? [join [dict keys $master_boxes] {, }] : {none}}]"
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $master_boxes $name]} {
            continue
        }
        foreach box [dict get $master_boxes $name] {
            check_reserved [list [concat $layer_name [placed_box $inst $box]]] "cell [$inst getName]"
        }
    }
}

say "reserved $reserved_layer tracks: $reserved_count (index $reserved_phase mod $reserved_every, period [um $period] um),\
band [um [keep_distance [$reserved getWidth]]] um each side of the centre for a minimum-width shape"
result [expr {$regular && $reserved_count > 0 && [llength $intrusions] == 0}] \
    "no shapes on reserved $reserved_layer tracks outside the macros" \
    [expr {$regular ? "[llength $intrusions] shapes in a reserved band ($checked $reserved_layer shapes checked)" \
        : "no regular $reserved_layer track grid in the layout"}]
detail $intrusions

say "rule report: $passed passed, $failed failed"
close $report

# HAND-OFF DOCUMENT
# The same results as a document for the chip team: each rule with what was checked, the counts
# and every exception with its location. It is written on a failing layout too.
if {[info exists ::env(RULE_DOCUMENT)]} {
    set run [expr {[info exists ::env(RULE_RUN)] ? $::env(RULE_RUN) : "not given"}]
    set layout_sum [expr {[info exists ::env(RULE_LAYOUT_SHA256)] ? $::env(RULE_LAYOUT_SHA256) : "not given"}]
    set doc [open $::env(RULE_DOCUMENT).partial w]
    proc heading {doc text mark} {
        puts $doc $text
        puts $doc [string repeat $mark [string length $text]]
        puts $doc ""
    }
    proc items {doc lines} {
        if {[llength $lines] == 0} {
            puts $doc "None."
        } else {
            foreach line $lines {
                puts $doc "- ``$line``"
            }
        }
        puts $doc ""
    }
    heading $doc "$design manufacturability rule report" =
    puts $doc "Written by ``scripts/rule_report.tcl`` (``make rule-report``) from the final layout; do not edit."
    puts $doc ""
    puts $doc "- Run: $run"
    puts $doc "- Layout: ``[file tail $def_file]``, SHA-256 ``$layout_sum``"
    puts $doc "- Rules: the three manufacturability rules of the specification, section Manufacturing rules and their cost"
    puts $doc "- Result: $passed passed, $failed failed"
    puts $doc ""
    if {[llength $unread_patches] > 0} {
        puts $doc "The report could not read [llength $unread_patches] wire patches of the layout, so it is incomplete:"
        puts $doc ""
        items $doc $unread_patches
    }

    heading $doc "1. Clock trunks on $clock_trunk_layers" -
    puts $doc "Checked: the clock network is traced from ``$core_clock_port`` and ``$ring_clock_port`` through every\
cell with a combinational arc from its clock pin. A trunk net is a clock port net or a net that drives such a cell; a leaf\
net drives only register and macro clock pins and may use any signal layer. Every wire, via and special shape of every\
trunk net must lie on $clock_trunk_layers, except pin access: a shape whose reach beyond the nearest pin of its net is at\
most $clock_pin_access_reach um. A trunk net without wires fails too."
    puts $doc ""
    puts $doc "- Trunk nets: [dict size $trunk_nets]; leaf nets: [dict size $leaf_nets]; register and macro clock pins: $sinks"
    puts $doc "- Trunk shapes checked: $trunk_shapes, of which pin access: $access_shapes"
    puts $doc "- Shapes outside $clock_trunk_layers beyond pin access: [llength $offending]; unrouted trunk nets: [llength $unrouted]"
    set by_master {}
    foreach load $other_loads {
        set inst [$block findInst [lindex [split $load /] 0]]
        dict incr by_master [expr {$inst eq "NULL" ? "unknown" : [[$inst getMaster] getName]}]
    }
    puts $doc "- Clock net loads that neither pass nor capture the clock, not judged: [expr {[llength $other_loads] ?\
[join [lmap {master count} $by_master {expr {"$count $master"}}] {, }] : {none}}]"
    puts $doc "- Result: [expr {[llength $offending] == 0 && [llength $unrouted] == 0 && [dict size $trunk_nets] > 0 ? {PASS} : {FAIL}}]"
    puts $doc ""
    puts $doc "Exceptions (net, layer, shape in um, reach beyond the nearest pin):"
    puts $doc ""
    items $doc [concat $offending [lmap name $unrouted {expr {"$name unrouted"}}]]

    heading $doc "2. An empty site beside every padded cell" -
    puts $doc "Checked: every cell with five or more signal pins, and the tie cell, needs $pad_sites empty site\
([um $pad_gap] um) on each side in its row. A site is empty when no cell or only a filler cell without devices\
([join [lsort [dict keys $empty]] {, }]) stands on it; two padded cells may share one empty site, and a row end counts as\
empty. Macros count as cells in every row that they cross."
    puts $doc ""
    puts $doc "- Padded masters: [dict size $padded]; padded cells: $padded_count"
    puts $doc "- Sides without an empty site: [llength $crowded]; padded cells off the rows: [llength $off_row]"
    puts $doc "- Result: [expr {[llength $crowded] == 0 && [llength $off_row] == 0 && $padded_count > 0 ? {PASS} : {FAIL}}]"
    puts $doc ""
    puts $doc "Exceptions (padded cell and side, neighbour, gap, cell edge in um):"
    puts $doc ""
    items $doc [concat $crowded $off_row]

    heading $doc "3. No shape on a reserved $reserved_layer track outside the macros" -
    if {$regular && $reserved_count > 0} {
        puts $doc "Checked: the reserved tracks are the $reserved_layer tracks of index $reserved_phase mod $reserved_every from\
the die edge, $reserved_count tracks from x = [um $first_reserved] um to x = [um $last_reserved] um, [um $period] um apart.\
Each keeps a band of half a $reserved_width um wire plus the layer's spacing for the shape's width each side of its\
centre ([um [keep_distance [$reserved getWidth]]] um for a minimum-width shape). Every $reserved_layer wire, via and\
special shape of every net, every pin shape and every $reserved_layer shape of a placed cell must stay out of the bands,\
except inside a macro."
    } else {
        puts $doc "Checked: nothing; the layout has no regular $reserved_layer track grid."
    }
    puts $doc ""
    puts $doc "- $reserved_layer shapes checked: $checked; cell masters with $reserved_layer shapes:\
[expr {[info exists master_boxes] && [dict size $master_boxes] ? [join [dict keys $master_boxes] {, }] : {none}}]"
    puts $doc "- Shapes in a reserved band: [llength $intrusions]"
    puts $doc "- Result: [expr {$regular && $reserved_count > 0 && [llength $intrusions] == 0 ? {PASS} : {FAIL}}]"
    puts $doc ""
    puts $doc "Exceptions (owner, shape in um, track):"
    puts $doc ""
    items $doc $intrusions
    close $doc
    file rename -force $::env(RULE_DOCUMENT).partial $::env(RULE_DOCUMENT)
    puts "rule report document: $::env(RULE_DOCUMENT)"
}
if {$failed > 0} {
    exit 1
}
