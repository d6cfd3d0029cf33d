# CLOCK NETS
# The clock networks are traced from their ports through every cell with a combinational arc
# from the pin that the clock enters (buffers, inverters, clock gates, the clock mux), and stop
# at pins with a clock-to-output arc (registers, latches, the macros' clock pins). A trunk net is
# a port net or a net that drives at least one cell of the first kind; set_routing_layers -clock
# covers only nets that reach no register, which leaves out every trunk net that also clocks a
# few registers.

proc clock_pin_outputs {master mterm} {
    global clock_pin_outputs_cache
    set key "[$master getName]/[$mterm getName]"
    if {[info exists clock_pin_outputs_cache($key)]} {
        return $clock_pin_outputs_cache($key)
    }
    set outputs {}
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne ""} {
        foreach arcs [$cell timing_arc_sets] {
            if {[[$arcs from] name] eq [$mterm getName] && [$arcs role] eq "combinational"} {
                lappend outputs [[$arcs to] name]
            }
        }
    }
    set clock_pin_outputs_cache($key) [lsort -unique $outputs]
    return $clock_pin_outputs_cache($key)
}

proc clock_trunk_nets {block ports} {
    set trunk {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend queue [$bterm getNet]
        dict set trunk [[$bterm getNet] getName] 1
    }
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            foreach output [clock_pin_outputs [$inst getMaster] [$iterm getMTerm]] {
                dict set trunk [$net getName] 1
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $trunk]
}

# TRUNK PIN ACCESS
# A trunk net may leave its layers only to reach a pin, within clock_pin_access_reach of it. The
# router can run farther on met2 when the met3 tracks over the pin are taken, by the cell's own
# output, a neighbouring trunk or passing signals, and the wide spacing of the upper trunk levels
# keeps its via2 off the tracks beside them. Such pins are found on the routed wires, the wires on
# met2 to met4 around them are taken up with the trunk's, and the caller routes the trunk first.

# Routing shapes of a net's wire as {level x0 y0 x1 y1}, a via as its metal boxes.
proc net_wire_shapes {net} {
    global wire_path_iterator wire_path wire_path_shape wire_via_boxes
    if {![info exists wire_path_iterator]} {
        set wire_path_iterator [odb::dbWirePathItr]
        set wire_path [odb::dbWirePath]
        set wire_path_shape [odb::dbWirePathShape]
    }
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    $wire_path_iterator begin $wire
    while {[$wire_path_iterator getNextPath $wire_path]} {
        while {[$wire_path_iterator getNextShape $wire_path_shape]} {
            set shape [$wire_path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getRoutingLevel] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {![info exists wire_via_boxes($via)]} {
                set wire_via_boxes($via) {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        lappend wire_via_boxes($via) [list [$layer getRoutingLevel] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            lassign [$shape getViaXY] x y
            foreach box $wire_via_boxes($via) {
                lassign $box level x0 y0 x1 y1
                lappend shapes [list $level [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
    return $shapes
}

# Pins that a trunk net reaches beyond the reach, as {net {x0 y0 x1 y1}}, the pin being the one
# nearest to the shape.
proc trunk_access_faults {block nets layers reach} {
    lassign [split $layers -] low high
    set low [[[ord::get_db_tech] findLayer $low] getRoutingLevel]
    set high [[[ord::get_db_tech] findLayer $high] getRoutingLevel]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set faults {}
    foreach name $nets {
        set net [$block findNet $name]
        set pins {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape [net_wire_shapes $net] {
            lassign $shape level x0 y0 x1 y1
            if {$level >= $low && $level <= $high} {
                continue
            }
            set overhang {}
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                set beyond [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
                if {$overhang eq {} || $beyond < $overhang} {
                    set overhang $beyond
                    set nearest $pin
                }
            }
            if {$overhang ne {} && $overhang > $reach} {
                lappend faults [list $name $nearest]
            }
        }
    }
    return [lsort -unique $faults]
}

# Takes up the wires and guides of the faulty trunk nets and of every net with a shape on met2 to
# met4 within the reach and one more micron of such a pin. Returns the names of those nets.
proc clear_trunk_access {block faults reach} {
    set margin [expr {round(($reach + 1.0) * [$block getDbUnitsPerMicron])}]
    set windows {}
    set cleared {}
    foreach fault $faults {
        lassign [lindex $fault 1] x0 y0 x1 y1
        lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        dict set cleared [lindex $fault 0] 1
    }
    set met2 [[[ord::get_db_tech] findLayer met2] getRoutingLevel]
    set met4 [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $cleared [$net getName]]} {
            continue
        }
        # A wire seldom strays far from the box of its pins, which spares reading most wires.
        set term [$net getTermBBox]
        set near 0
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {[$term xMin] - $margin < $wx1 && [$term xMax] + $margin > $wx0
                && [$term yMin] - $margin < $wy1 && [$term yMax] + $margin > $wy0} {
                set near 1
            }
        }
        if {!$near} {
            continue
        }
        foreach shape [net_wire_shapes $net] {
            lassign $shape level x0 y0 x1 y1
            if {$level < $met2 || $level > $met4} {
                continue
            }
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
                    dict set cleared [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $cleared] {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
    }
    return [dict keys $cleared]
}

# Finds the faulty pins, clears round them and routes again with the given detailed_route
# arguments, at most three times. Returns the faults that are left.
proc repair_trunk_access {block nets route_args} {
    global clock_trunk_layers clock_pin_access_reach
    for {set round 1} {$round <= 3} {incr round} {
        set faults [trunk_access_faults $block $nets $clock_trunk_layers $clock_pin_access_reach]
        if {$faults eq {}} {
            break
        }
        set first [lsort -unique [lmap fault $faults {lindex $fault 0}]]
        set cleared [clear_trunk_access $block $faults $clock_pin_access_reach]
        puts "trunk pin access, round $round: [llength $faults] pins of [llength $first] nets beyond\
$clock_pin_access_reach um, [llength $cleared] nets routed again"
        detailed_route {*}$route_args {*}[route_first_options $first]
    }
    set faults [trunk_access_faults $block $nets $clock_trunk_layers $clock_pin_access_reach]
    puts "trunk pin access: [llength $faults] pins beyond $clock_pin_access_reach um"
    return $faults
}
