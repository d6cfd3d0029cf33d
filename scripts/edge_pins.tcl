# Reports the east and west pin groups of the final DEF against the middle channels of the macro
# groups that their nets pass: the height of each pin group and of the channel, the pins outside
# the channel's height, the routed length of each port's nets against the Manhattan distance from
# the pin to the logic behind it, and the wires that cross the mouth of each channel. A report,
# not a check.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [expr {[info exists ::env(FINAL_DEF)] ? $::env(FINAL_DEF) : "$build_dir/$design.final.def"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# CHANNELS
# The middle channel of a group lies between the top of its lower row and the bottom of its
# upper row. Its mouth is the outer face of the group's outer column.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach side {west east} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($side eq "west") == ($x < $centre_x)} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2}]
    set low [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 3] < $middle ? [lindex $box 3] : [continue]}}]]
    set high [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 1] > $middle ? [lindex $box 1] : [continue]}}]]
    set mouth [expr {$side eq "west" ? [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] : [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]}]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    dict set channel $side [list $low $high $mouth $bottom $top]
    puts [format "EDGE %s channel: y %.2f to %.2f um, %.2f um high, mouth at x %.2f um" \
        $side [um $low] [um $high] [um [expr {$high - $low}]] [um $mouth]]
}

# NETS BEHIND A PORT
# From the port, buffers and inverters are followed to the logic that the port serves or that
# drives it. Returns the nets passed and the cells reached.
proc passes {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc cone {bterm} {
    set nets {}
    set logic {}
    set queue [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {$input == [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![passes $inst]} {
                dict set logic [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"
                    && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [list [dict values $nets] [dict values $logic]]
}

# A net's routed length is the length of its wire paths, vias left out.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc routed_length {net} {
    global path_iterator wire_path path_shape
    set length 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return $length
}

# PIN GROUPS
# Clocks and ports whose logic is a tree of more than 40 cells (resets, test ports) are counted
# but not measured, since their length is the tree's.
foreach {group patterns side} [list east $pins_east east "west middle" $pins_west_middle west \
        "west scan and test" $pins_west west] {
    lassign [dict get $channel $side] low high mouth group_bottom group_top
    set ys {}
    set outside {}
    set measured {}
    set trees {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || ![matches $name $patterns]} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ys $pin_y
        if {$pin_y < $low || $pin_y > $high} {
            lappend outside [expr {$pin_y < $low ? $low - $pin_y : $pin_y - $high}]
        }
        lassign [cone $bterm] nets logic
        if {$name in [list $core_clock_port $ring_clock_port] || [llength $logic] > 40 || [llength $logic] == 0} {
            lappend trees $name
            continue
        }
        set length 0
        foreach net $nets {
            incr length [routed_length $net]
        }
        set reach 0
        foreach inst $logic {
            set cell [$inst getBBox]
            set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]
            set reach [expr {max($reach, $distance)}]
        }

        # A port goes round its macro group when a cell on its way lies above or below the group.
        set round 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getBBox]
                if {[$cell yMin] >= $group_top || [$cell yMax] <= $group_bottom} {
                    set round 1
                }
            }
        }
        lappend measured [list $name $length $reach $round]
    }
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    puts [format "EDGE %s pins: %d, y %.2f to %.2f um, %.2f um high against a %.2f um channel; %d outside the channel's height, farthest %.2f um" \
        $group [llength $ys] [um $bottom] [um $top] [um [expr {$top - $bottom}]] [um [expr {$high - $low}]] \
        [llength $outside] [um [expr {$outside eq {} ? 0 : [tcl::mathfunc::max {*}$outside]}]]]
    if {$measured eq {}} {
        puts "EDGE $group nets: none measured, trees [join $trees {, }]"
        continue
    }
    set total_length 0
    set total_reach 0
    set worst {}
    set over 0
    set rounds {}
    foreach item $measured {
        lassign $item name length reach round
        if {$round} {
            lappend rounds $name
        }
        incr total_length $length
        incr total_reach $reach
        set ratio [expr {$reach > 0 ? double($length) / $reach : 0}]
        if {$ratio > 1.25} {
            incr over
        }
        if {$worst eq {} || $ratio > [lindex $worst 1]} {
            set worst [list $name $ratio $length $reach]
        }
    }
    puts [format "EDGE %s nets: %d measured, routed %.0f um against %.0f um Manhattan (%.3f), %d over 1.25, worst %s %.2f (%.0f um against %.0f um); trees %s" \
        $group [llength $measured] [um $total_length] [um $total_reach] [expr {double($total_length) / $total_reach}] $over \
        [lindex $worst 0] [lindex $worst 1] [um [lindex $worst 2]] [um [lindex $worst 3]] [join $trees {, }]]
    puts [format "EDGE %s round the group: %d of %d ports have a cell on their way above or below the macro group (%s)" \
        $group [llength $rounds] [llength $measured] [join [lrange $rounds 0 5] {, }]]
}

# CHANNEL MOUTHS
# Wires that cross the mouth of each middle channel, by layer, against the tracks of that layer
# across the channel's height. Horizontal layers only, since vertical wires do not cross it.
foreach side {west east} {
    lassign [dict get $channel $side] low high mouth
    set crossing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [$shape xMin] >= $mouth || [$shape xMax] <= $mouth
                    || [$shape yMax] <= $low || [$shape yMin] >= $high} {
                    continue
                }
                dict set crossing [[$shape getTechLayer] getName] [$net getName] 1
            }
        }
    }
    set parts {}
    foreach layer_name {met1 met3} {
        set layer [$tech findLayer $layer_name]
        set tracks [expr {($high - $low) / [$layer getPitch]}]
        set used [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
        lappend parts [format "%s %d nets of %d tracks" $layer_name $used $tracks]
    }
    puts "EDGE $side channel mouth: [join $parts {, }]"
}
