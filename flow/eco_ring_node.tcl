source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_OUT)
set report [open $out_dir/eco_edit.rpt w]

proc um {value} {
    global dbu
    return [format "%.2f" [expr {double($value) / $dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ADDRESS COMPARE
# The node address moves from 8'h20 to 8'h30, so the compare must take bit 4 as one where it
# took it as zero. The gate input of the compare that bit 4 reaches in true polarity gets a spare
# inverter in front of it.
set address_port {ring_in_data[4]}
set compare_register {u_ring.u_node.addressed*}
set compare_depth 3

# Cells that pass one input to one output, and whether they invert.
proc repeater_polarity {inst} {
    set master [[$inst getMaster] getName]
    if {[string match {*__inv_*} $master] || [string match {*__clkinv_*} $master]} {
        return 1
    }
    foreach pattern {*__buf_* *__clkbuf_* *__bufbuf_* *__dlygate* *__dlymetal*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return {}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every gate input that the port reaches through repeaters, with the polarity it sees there.
set port [$block findBTerm $address_port]
if {$port eq "NULL"} {
    error "no port $address_port"
}
set reached {}
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier item]
    lassign $item net polarity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inverts [repeater_polarity $inst]
        if {$inverts eq {}} {
            dict set reached [pin_name $iterm] [list $iterm $polarity]
        } else {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend frontier [list $next [expr {$polarity ^ $inverts}]]
            }
        }
    }
}

# The gate inputs within a few levels in front of the register.
set registers {}
foreach inst [$block getInsts] {
    if {[string match $compare_register [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 1} {
    error "expected one register $compare_register, found [llength $registers]"
}
set register [lindex $registers 0]
set cone {}
set level_nets [list [[$register findITerm D] getNet]]
for {set level 0} {$level < $compare_depth} {incr level} {
    set next_nets {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[[$driver getMaster] isSequential]} {
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    dict set cone [pin_name $input] $input
                    lappend next_nets [$input getNet]
                }
            }
        }
    }
    set level_nets $next_nets
}

set matches {}
dict for {name item} $reached {
    if {[dict exists $cone $name]} {
        lappend matches $item
    }
}
if {[llength $matches] != 1} {
    error "expected one input of the compare on $address_port, found [llength $matches]"
}
lassign [lindex $matches 0] gate_pin polarity
if {$polarity != 0} {
    error "[pin_name $gate_pin] sees $address_port inverted, so the change needs no inverter there"
}
set gate [$gate_pin getInst]
set old_net [$gate_pin getNet]
lassign [$gate getLocation] gate_x gate_y
puts $report "compare register [$register getName] ([[$register getMaster] getName])"
puts $report "compare input [pin_name $gate_pin] ([[$gate getMaster] getName] at [um $gate_x] [um $gate_y] um), net [$old_net getName], $address_port in true polarity"

# SPARE INVERTER
# The nearest spare inverter whose input is still on its group's tie net.
set spare_pattern {spare_*_inv_*}
set tie_net_pattern {spare_*_low}
set candidates {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || ![string match $tie_net_pattern [$input_net getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $inst]
}
if {[llength $candidates] == 0} {
    error "no free spare inverter"
}
set candidates [lsort -integer -index 0 $candidates]
foreach candidate [lrange $candidates 0 2] {
    lassign $candidate distance inst
    lassign [$inst getLocation] x y
    puts $report [format "spare candidate %-22s at %s %s um, %s um from the gate" [$inst getName] [um $x] [um $y] [um $distance]]
}
set spare [lindex $candidates 0 1]
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm Y]
set tie_net [$spare_input getNet]

# NETLIST EDIT
# The spare and its tie net are dont_touch, which odb enforces on reconnection.
set new_net_name eco1_ring_node_address_4_n
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_input disconnect
$gate_pin disconnect
set new_net [odb::dbNet_create $block $new_net_name]
$new_net setSigType SIGNAL
$gate_pin connect $new_net
$spare_output connect $new_net
puts $report "spare used [$spare getName] ([[$spare getMaster] getName]), input from [$tie_net getName] to [$old_net getName], output on $new_net_name"

# OLD NET
# The old net keeps its wires on every layer but those that touch the gate pin, which go. Where
# it only passed over the pin, the ends of the cut wires are joined again, and the spare's input
# joins it too, by one new route. That route is made here as a net of its own, from pins at the
# cut ends, and becomes part of the old net in the final DEF.
set gate_box [$gate_pin getBBox]
proc on_gate_pin {x0 y0 x1 y1} {
    global gate_box
    return [expr {$x0 < [$gate_box xMax] && $x1 > [$gate_box xMin] && $y0 < [$gate_box yMax] && $y1 > [$gate_box yMin]}]
}

proc wire_shapes {net} {
    set shapes {}
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
            } else {
                lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $path_itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

set edits [open $out_dir/eco_edits.tsv w]
set old_shapes [wire_shapes $old_net]
set join_points {}
set cut_count 0
foreach shape $old_shapes {
    if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        set box [$via getBBox]
        if {[[$via getBottomLayer] getName] eq "li1"
            && [on_gate_pin [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
            puts $edits "cut_via\t[$old_net getName]\t[$via getName]\t$x\t$y"
            incr cut_count
        }
    } else {
        lassign $shape kind layer x0 y0 x1 y1
        if {![on_gate_pin $x0 $y0 $x1 $y1]} {
            continue
        }
        if {[$layer getName] eq "li1"} {
            error "[$old_net getName] reaches the gate pin on li1, which the ECO does not cut"
        }
        # Centre line of the segment, whose ends extend by half its width.
        set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y1 - $half}]]
        puts $edits "cut_segment\t[$old_net getName]\t[$layer getName]\t[join $ends \t]"
        incr cut_count
        foreach {x y} $ends {
            if {![on_gate_pin $x $y $x $y]} {
                lappend join_points [list $layer $x $y $half]
            }
        }
    }
}
if {$cut_count == 0} {
    error "[$old_net getName] has no wire on the gate pin"
}
puts $report "cut from [$old_net getName]: $cut_count shapes on the gate pin, [llength $join_points] cut ends to join"

set join_net [odb::dbNet_create $block eco1_join]
$join_net setSigType SIGNAL
$spare_input connect $join_net
set index 0
foreach point $join_points {
    lassign $point layer x y half
    set bterm [odb::dbBTerm_create $join_net eco1_join_$index]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    puts $report "cut end [$layer getName] [um $x] [um $y] um joins [pin_name $spare_input]"
    incr index
}

puts $edits "disconnect\t[$old_net getName]\t[$gate getName]\t[[$gate_pin getMTerm] getName]"
puts $edits "connect\t[$old_net getName]\t[$spare getName]\t[[$spare_input getMTerm] getName]"
puts $edits "branch\t[$old_net getName]\t[$join_net getName]"
puts $edits "reroute\t[$tie_net getName]"
puts $edits "reroute\t$new_net_name"
close $edits

# TOUCHED NETS
# The tie net and the new net are routed again from nothing. Every other net becomes special,
# with its wires as special shapes, so that the router keeps them exactly as they are.
set routed [list $tie_net $new_net $join_net]
set routed_names {}
foreach net $routed {
    lappend routed_names [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "nets rerouted [$tie_net getName], $new_net_name; net [$old_net getName] cut at the gate and joined"

proc at_join_point {layer x0 y0 x1 y1} {
    global join_points
    foreach point $join_points {
        lassign $point join_layer x y
        if {$layer eq $join_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The old net's shapes on the gate pin are left out. A via at a cut end keeps its shapes on the
# other layers, and the pin of the join stands on the cut end's layer in its place.
proc hold_wire {net is_old} {
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            set box [$via getBBox]
            set x0 [expr {$x + [$box xMin]}]
            set y0 [expr {$y + [$box yMin]}]
            set x1 [expr {$x + [$box xMax]}]
            set y1 [expr {$y + [$box yMax]}]
            if {$is_old && [[$via getBottomLayer] getName] eq "li1" && [on_gate_pin $x0 $y0 $x1 $y1]} {
                continue
            }
            set split 0
            if {$is_old} {
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    if {[at_join_point $layer $x0 $y0 $x1 $y1]} {
                        set split 1
                    }
                }
            }
            if {$split} {
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {![at_join_point $layer $x0 $y0 $x1 $y1]} {
                        odb::dbSBox_create $swire $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] NONE
                    }
                }
            } else {
                odb::dbSBox_create $swire $via $x $y NONE
            }
        } else {
            lassign $shape kind layer x0 y0 x1 y1
            if {$is_old && [on_gate_pin $x0 $y0 $x1 $y1]} {
                continue
            }
            if {$is_old && [at_join_point $layer $x0 $y0 $x1 $y1]} {
                error "[$net getName] goes on from a cut end on [$layer getName], which the ECO does not join"
            }
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
        incr count
    }
    odb::dbWire_destroy [$net getWire]
    return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_names [$net getName]] >= 0} {
        continue
    }
    $net setSpecial
    if {[$net getWire] ne "NULL"} {
        incr held_shapes [hold_wire $net [expr {$net eq $old_net}]]
    }
    incr held_nets
}
puts $report "nets held as special wiring $held_nets, shapes $held_shapes"
flush $report

# ROUTING
# met1 and met2 are enough for the short connections of a spare beside the gate.
set eco_route_layers met1-met2
lassign [split $eco_route_layers -] eco_bottom_layer eco_top_layer
set_routing_layers -signal $eco_route_layers
global_route -verbose
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer -verbose 1

# The held nets' own shapes break rules here that they keep in the layout, where they are
# ordinary wires joined to their pins, so only violations with a routed net among their sources
# count.
set violations 0
set held_violations 0
if {[file exists $out_dir/eco_route_drc.rpt]} {
    set text [read [open $out_dir/eco_route_drc.rpt]]
    foreach item [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
        set ours 0
        foreach name $routed_names {
            if {[string first "net:$name" $item] >= 0} {
                set ours 1
            }
        }
        if {$ours} {
            incr violations
            puts $report "violation[string trimright $item]"
        } else {
            incr held_violations
        }
    }
}
puts $report "violations among held nets only $held_violations"
foreach net $routed {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $report "routed [$net getName] [um $length] um"
}
puts $report "router violations $violations"
close $report
write_def $out_dir/eco_route.def
puts "eco route violations $violations"
if {$violations > 0} {
    error "the ECO route left $violations violations"
}
