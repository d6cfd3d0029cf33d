source flow/settings.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$design.place.def"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build_dir/$design.floorplan.def"}]
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {ok name figure} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $figure"
    } else {
        incr failed
        puts "FAIL $name: $figure"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc some {items} {
    set shown [lrange $items 0 5]
    if {[llength $items] > 6} {
        lappend shown "and [expr {[llength $items] - 6}] more"
    }
    return [join $shown ", "]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}

# OUTLINE
# The die and core must be the frozen figures of the settings to the database unit.
proc outline_text {box} {
    return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach {name box frozen} [list die $die $die_outline core $core $core_outline] {
    set wanted [lmap value $frozen {expr {round($value * $dbu)}}]
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    result [expr {$found eq $wanted}] "$name outline" \
        "[outline_text $box], [format "%.2f x %.2f um" [um [$box dx]] [um [$box dy]]] (frozen [join $frozen " "])"
}

set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] "core aspect ratio" \
    [format "%.3f (target %.2f)" $aspect $aspect_ratio]

# The floorplan's own DEF gives the cells as synthesized, before taps, scan and repair. With the
# outline frozen, the utilization that this netlist gives is reported against the plan's figure.
set floorplan_cells 0.0
set unknown {}
set in_components 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend unknown $master_name
        } elseif {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set floorplan_cells [expr {$floorplan_cells + [area_um2 $master]}]
        }
    }
}
close $file
if {$floorplan_cells <= 0 || $unknown ne {}} {
    result 0 "utilization at floorplan" \
        [expr {$unknown ne {} ? "unknown masters [some [lsort -unique $unknown]]" : "no cells in $floorplan_def"}]
}
set floorplan_utilization [expr {($floorplan_cells + $macro_area) / $core_area}]
puts [format "REPORT utilization at floorplan: %.2f %% of %.0f um2 with %.0f um2 of cells (plan %.0f %%)" \
    [expr {100 * $floorplan_utilization}] $core_area $floorplan_cells [expr {100 * $target_utilization}]]

set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$placed_utilization >= $floorplan_utilization && $placed_utilization <= $max_placed_utilization}] \
    "utilization as placed" \
    [format "%.2f %% (at most %.0f %%)" [expr {100 * $placed_utilization}] [expr {100 * $max_placed_utilization}]]

# MACROS
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
result [expr {[llength $srams] == 8 && [llength $macros] == 8}] "macros" \
    "[llength $srams] of $sram_master, [llength $macros] blocks in all"

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
result [expr {$wrong eq {}}] "macro orientation" [expr {$wrong eq {} ? "all in the R90 family" : [some $wrong]}]

# Sides of the macro that carry signal pins.
proc pin_sides {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { lappend sides W }
        if {[$pin xMax] == [$box xMax]} { lappend sides E }
        if {[$pin yMin] == [$box yMin]} { lappend sides S }
        if {[$pin yMax] == [$box yMax]} { lappend sides N }
    }
    return [lsort -unique $sides]
}

set tight {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach side [pin_sides $inst] {
        switch $side {
            W { set gap [um [expr {[$box xMin] - [$core xMin]}]] }
            E { set gap [um [expr {[$core xMax] - [$box xMax]}]] }
            S { set gap [um [expr {[$box yMin] - [$core yMin]}]] }
            N { set gap [um [expr {[$core yMax] - [$box yMax]}]] }
        }
        if {$gap < $edge_channel} {
            lappend tight [format "%s %s face %.2f um" [$inst getName] $side $gap]
        }
    }
}
result [expr {$tight eq {}}] "pin faces off the core edge" \
    [expr {$tight eq {} ? "every pin face at least $edge_channel um inside" : [some $tight]}]

set narrow {}
set smallest 1e9
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} {
            continue
        }
        set b [$second getBBox]
        set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        if {$x_gap < 0 && $y_gap < 0} {
            lappend narrow "[$first getName] overlaps [$second getName]"
            continue
        }
        # Only macros that face each other across a channel are compared.
        if {$x_gap >= 0 && $y_gap < 0 || $y_gap >= 0 && $x_gap < 0} {
            set gap [um [expr {max($x_gap, $y_gap)}]]
            set smallest [expr {min($smallest, $gap)}]
            if {$gap < $macro_channel} {
                lappend narrow [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
            }
        }
    }
}
result [expr {$narrow eq {}}] "macro channels" \
    [expr {$narrow eq {} ? [format "narrowest %.2f um (at least %.0f um)" $smallest $macro_channel] : [some $narrow]}]

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin]
            && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "macro keep-outs" "$intruders cells inside a macro"

set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set away {}
foreach inst $srams {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match $sram_read_pins [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr count
        }
    }
    set read_x [expr {$sum / $count}]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($read_x - $macro_x) * ($centre_x - $macro_x) <= 0} {
        lappend away [$inst getName]
    }
}
result [expr {$away eq {}}] "read faces toward the centre" \
    [expr {$away eq {} ? "$sram_read_pins faces the centre band on all [llength $srams]" : [some $away]}]

# RESERVED TRACKS
set layer [$tech findLayer $reserved_layer]
set track_x [[$block findTrackGrid $layer] getGridX]
set reserved_x {}
for {set index $reserved_phase} {$index < [llength $track_x]} {incr index $reserved_every} {
    lappend reserved_x [lindex $track_x $index]
}
set track_period [expr {[lindex $reserved_x 1] - [lindex $reserved_x 0]}]
set needed [expr {round($reserved_width * $dbu / 2) + [$layer getSpacing]}]

proc nearest_track_gap {x0 x1} {
    global reserved_x track_period
    set first [lindex $reserved_x 0]
    set k [expr {int(floor(double($x0 - $first) / $track_period))}]
    set gap 1e12
    foreach track [list [expr {$first + $k * $track_period}] [expr {$first + ($k + 1) * $track_period}]] {
        if {$track >= $x0 && $track <= $x1} {
            return 0
        }
        set gap [expr {min($gap, abs($track - $x0), abs($track - $x1))}]
    }
    return $gap
}

set blocked {}
set closest 1e12
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $reserved_layer} {
                    continue
                }
                set pin [$iterm getBBox]
                set gap [nearest_track_gap [$pin xMin] [$pin xMax]]
                set closest [expr {min($closest, $gap)}]
                if {$gap < $needed} {
                    lappend blocked "[$inst getName]/[$mterm getName]"
                }
            }
        }
    }
}
result [expr {$blocked eq {}}] "macro $reserved_layer pins clear of reserved tracks" \
    [expr {$blocked eq {} ? [format "closest pin edge %.3f um from a track centre (at least %.3f um)" [um $closest] [um $needed]] : [some $blocked]}]

set on_track {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $reserved_layer} {
                continue
            }
            set inside_macro 0
            foreach macro $macros {
                set keep [$macro getBBox]
                if {[$shape xMin] >= [$keep xMin] && [$shape xMax] <= [$keep xMax]
                    && [$shape yMin] >= [$keep yMin] && [$shape yMax] <= [$keep yMax]} {
                    set inside_macro 1
                }
            }
            if {!$inside_macro && [nearest_track_gap [$shape xMin] [$shape xMax]] < $needed} {
                lappend on_track [format "%s %s at x %.3f um" [$net getName] $reserved_layer [um [$shape xMin]]]
            }
        }
    }
}
result [expr {$on_track eq {}}] "grid clear of reserved tracks" \
    [expr {$on_track eq {} ? "no supply shape within spacing of a reserved track" : [some $on_track]}]

# PINS
proc expected_side {name} {
    global pins_north pins_south pins_east pins_west_middle pins_west pin_layer_ns pin_layer_we
    foreach {patterns side layer} [list \
        [join $pins_north] top $pin_layer_ns [join $pins_south] bottom $pin_layer_ns \
        $pins_east right $pin_layer_we [concat $pins_west_middle $pins_west] left $pin_layer_we] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $side $layer]
            }
        }
    }
    return {}
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr checked
    set name [$bterm getName]
    set wanted [expected_side $name]
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side other
            if {[$box xMin] == [$die xMin]} { set side left }
            if {[$box xMax] == [$die xMax]} { set side right }
            if {[$box yMin] == [$die yMin]} { set side bottom }
            if {[$box yMax] == [$die yMax]} { set side top }
            lappend found [list $side [[$box getTechLayer] getName]]
        }
    }
    if {$wanted eq {} || $found eq {} || [lsort -unique $found] ne [list $wanted]} {
        lappend misplaced "$name [join [lsort -unique $found] /] (wanted [expr {$wanted eq {} ? "none" : $wanted}])"
    }
}
result [expr {$misplaced eq {} && $checked > 0}] "pin sides and layers" \
    [expr {$misplaced eq {} ? "$checked signal pins" : [some $misplaced]}]

# SCAN CHAINS
proc passes_through {master} {
    return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [$master getName]]
}

# From a net, follow buffers and inverters to the scan inputs and ports that it reaches.
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set inversions 0
    set queue [list [list $net 0]]
    set seen [dict create]
    while {$queue ne {}} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend inputs [list $inst $inverted]
            } elseif {[passes_through [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set flip [string match *inv* [[$inst getMaster] getName]]
                        lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    return [list $inputs $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set lengths {}
set chain_faults {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm [format $scan_in_pattern $chain]]
    set end_name [format $scan_out_pattern $chain]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan input"
        lappend lengths 0
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
        lassign [scan_loads $net] inputs ports
        if {[llength $inputs] == 0} {
            if {[lsearch -exact -index 0 $ports $end_name] < 0} {
                lappend chain_faults "chain $chain stops after $length flops without reaching $end_name"
            }
            break
        }
        if {[llength $inputs] > 1} {
            lappend chain_faults "chain $chain forks after $length flops"
            break
        }
        set flop [lindex $inputs 0 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_faults "chain $chain meets [$flop getName] a second time"
            break
        }
        dict set on_chain [$flop getName] $chain
        incr length
        set last $flop
        set output [$flop findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set output [$flop findITerm Q_N]
        }
        set net [$output getNet]
    }
    lappend lengths $length
    if {$last ne ""} {
        foreach pattern $sync_first_stage {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
    }
}
result [expr {$chain_faults eq {}}] "scan chain tracing" \
    [expr {$chain_faults eq {} ? "$scan_chains chains traced from the scan inputs to the scan outputs" : [some $chain_faults]}]

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result [expr {$shortest > 0 && $spread <= $scan_balance}] "scan chain balance" \
    [format "lengths %s, spread %.2f %% (at most %.0f %%)" [join $lengths " "] [expr {100 * $spread}] [expr {100 * $scan_balance}]]
result [expr {[dict size $on_chain] == $scan_flops && $scan_flops > 0}] "scan coverage" \
    "[dict size $on_chain] of $scan_flops scan flops on a chain"

# ROUTING LAYERS
proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] signal_low signal_high
lassign [split $clock_trunk_layers -] clock_low clock_high
set layers_ok [expr {[layer_number $signal_high] < [layer_number $grid_only_layer]
    && [layer_number $clock_low] >= [layer_number met3] && [layer_number $clock_high] <= [layer_number met4]
    && [layer_number $clock_low] >= [layer_number $signal_low] && [layer_number $clock_high] <= [layer_number $signal_high]}]
result $layers_ok "routing layer settings" \
    "signals $signal_layers, clock trunks $clock_trunk_layers, $grid_only_layer for the grid"

set above {}
set in_nets 0
set file [open $placed_def]
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp "\\m$grid_only_layer\\M" $line]} {
        lappend above [string trim $line]
    }
}
close $file
set supply_above {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $grid_only_layer} {
                    lappend supply_above [$net getName]
                }
            }
        }
    }
}
result [expr {$above eq {} && $supply_above eq {}}] "$grid_only_layer for the grid only" \
    [expr {$above eq {} && $supply_above eq {} ? "no signal wire on $grid_only_layer" : [some [concat $above $supply_above]]}]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
