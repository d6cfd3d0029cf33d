source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/5_global.odb

set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $output]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

# CLOCK DOMAINS
# The flops of each domain are found by following its clock from the port through buffers,
# inverters and clock gates. The ring domain starts at the cell that the ring clock port drives
# (the clock mux), and the core domain search stops there.
proc clock_sinks {net stop} {
    set sinks {}
    set nets [list $net]
    set seen [dict create [$net getId] 1]
    while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] in $stop} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    dict set sinks [$inst getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
                    dict set seen [$next getId] 1
                    lappend nets $next
                }
            }
        }
    }
    return $sinks
}

set ring_sources {}
foreach iterm [[[$block findBTerm $ring_clock_port] getNet] getITerms] {
    lappend ring_sources [[$iterm getInst] getName]
}
set ring_flops [clock_sinks [[$block findBTerm $ring_clock_port] getNet] {}]
set core_flops [clock_sinks [[$block findBTerm $core_clock_port] getNet] $ring_sources]
if {[dict size $ring_flops] == 0 || [dict size $core_flops] == 0} {
    error "clock tracing found [dict size $core_flops] core and [dict size $ring_flops] ring domain flops"
}

# A chain ends on a core domain flop that is not the first stage of a synchronizer. A ring
# domain flop at scan_out would cross into the core clock unsynchronized, and a first stage
# would pass its unsettled value to the port.
proc may_end_chain {inst} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return [dict exists $::core_flops [$inst getName]]
}

# CHAIN ORDER
# The flops are cut into horizontal bands of equal count, one chain each. A chain runs east
# along the upper half of its band and back west along the lower half, so that both of its
# ends lie near the scan pins on the west edge.
set by_y [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $by_y $first $last]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [concat $upper $lower]

    # The last flop changes places with the nearest one before it that may end a chain.
    if {![may_end_chain [lindex $order end 0]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {[may_end_chain [lindex $order $index 0]]} {
                set swap [lindex $order $index]
                lset order $index [lindex $order end]
                lset order end $swap
                break
            }
        }
    }
    if {![may_end_chain [lindex $order end 0]]} {
        error "chain $chain has no core domain flop that may end it"
    }

    # A chain also begins on a core domain flop. The scan input is timed from the core clock's
    # mean arrival, and into a ring domain flop that path would fall under the crossing bound,
    # which leaves out the latency of the flop's clock but not that of the port's delay.
    if {![dict exists $core_flops [[lindex $order 0 0] getName]]} {
        for {set index 1} {$index < [llength $order] - 1} {incr index} {
            if {[dict exists $core_flops [[lindex $order $index 0] getName]]} {
                set swap [lindex $order $index]
                lset order $index [lindex $order 0]
                lset order 0 $swap
                break
            }
        }
    }
    if {![dict exists $core_flops [[lindex $order 0 0] getName]]} {
        error "chain $chain has no core domain flop that may begin it"
    }
    lappend chains $order
}

# STITCH
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. Once a port has left its net, the cells that then
# drive nothing are removed, back to the tie cell.
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } else {
                lappend inputs $other
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input [lsort -unique $inputs] {
                remove_dead $input
            }
        }
    }
}

proc free_output_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead $old
    }
    return $bterm
}

set report [open $report_dir/scan_chains.rpt w]
set dbu [$block getDbUnitsPerMicron]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net [format $scan_in_pattern $chain]]
    foreach flop $order {
        [[lindex $flop 0] findITerm SCD] connect $previous
        set previous [output_net [lindex $flop 3]]
    }
    [free_output_port [format $scan_out_pattern $chain]] connect $previous
    lappend lengths [llength $order]
    set head [lindex $order 0]
    set tail [lindex $order end]
    puts $report [format "chain %d length %d first %s at (%.1f, %.1f) last %s at (%.1f, %.1f)" \
        $chain [llength $order] \
        [[lindex $head 0] getName] [expr {double([lindex $head 1]) / $dbu}] [expr {double([lindex $head 2]) / $dbu}] \
        [[lindex $tail 0] getName] [expr {double([lindex $tail 1]) / $dbu}] [expr {double([lindex $tail 2]) / $dbu}]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "core domain flops %d, ring domain flops %d" [dict size $core_flops] [dict size $ring_flops]]
puts $report [format "flops %d, chains %d, longest %d, shortest %d, spread %.2f %%" \
    $count $scan_chains $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $report "chain $chain"
    foreach flop [lindex $chains $chain] {
        puts $report "  [[lindex $flop 0] getName]"
    }
}
close $report
if {$longest - $shortest > $scan_balance * $longest} {
    error "scan chains differ by more than [expr {100 * $scan_balance}] %"
}

write_db $build_dir/6_stitch.odb
