source flow/settings.tcl

set def_file [expr {[info exists ::env(TREE_DEF)] ? $::env(TREE_DEF) : "$build_dir/$design.final.def"}]
set report_dir [expr {[info exists ::env(TREE_REPORT_DIR)] ? $::env(TREE_REPORT_DIR) : "build/signoff-own"}]
set spef_file [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set buffer_limit [expr {[info exists ::env(TREE_BUFFER_LIMIT)] ? $::env(TREE_BUFFER_LIMIT) : 1500}]
set corner ss_100C_1v60
set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set clocks [list $core_clock_port $ring_clock_port]

# A database of the flow (TREE_DB) is timed on the placement's wire estimate, for judging a
# tree before routing.
set db_file [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : ""}]
if {$db_file ne ""} {
    set def_file $db_file
}
foreach file [list $def_file $corner_lib [expr {$spef_file ne "" ? $spef_file : $rules_file}]] {
    if {$file eq "" || ![file exists $file]} {
        puts "FAIL clock tree: missing input '$file'"
        exit 1
    }
}

read_liberty $corner_lib
read_liberty $sram_lib
file mkdir $report_dir
if {$db_file ne ""} {
    read_db $db_file
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $def_file
}

# PARASITICS
if {$db_file ne ""} {
    set_wire_rc -clock -layer met3
    set_wire_rc -signal -layer met2
    estimate_parasitics -placement
} elseif {$spef_file eq ""} {
    set spef_file $report_dir/$design.tree.spef
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_RULES) $rules_file
    set ::env(EXTRACT_SPEF) $spef_file
    if {[catch {exec openroad -no_init -exit -threads 1 flow/extract.tcl >& $report_dir/extract_tree.log}] \
            || ![file exists $spef_file]} {
        puts "FAIL clock tree: extraction failed, see $report_dir/extract_tree.log"
        exit 1
    }
    read_spef $spef_file
    file delete $spef_file
} else {
    read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# CELL KINDS
# A clock cell is one with a combinational arc from the pin that the clock enters. Buffers and
# inverters are told from the gates and the mux by their Liberty function.
proc combinational_outputs {master mterm} {
    global outputs_cache
    set key "[$master getName]/[$mterm getName]"
    if {![info exists outputs_cache($key)]} {
        set outputs {}
        set cell [sta::find_liberty_cell [$master getName]]
        if {$cell ne "NULL" && $cell ne ""} {
            foreach arcs [$cell timing_arc_sets] {
                if {[[$arcs from] name] eq [$mterm getName] && [$arcs role] eq "combinational"} {
                    lappend outputs [[$arcs to] name]
                }
            }
        }
        set outputs_cache($key) [lsort -unique $outputs]
    }
    return $outputs_cache($key)
}

proc cell_kind {master} {
    global clock_gate_pattern
    set name [$master getName]
    if {[string match $clock_gate_pattern $name]} {
        return gate
    }
    set cell [sta::find_liberty_cell $name]
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return other
}

proc late {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# TRACE
# Each clock cell records its branch, its level (buffers and inverters from the port) and the
# cell that drives it. A gate on the ungated clock opens a branch of its own, which takes every
# cell below it. The ring clock is traced first, so that the ring domain, which clk reaches
# only through the mux in test mode, counts as ring_clk's.
set cells {}
set sinks {}
set branch_gate {}
foreach clock [lreverse $clocks] {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL clock tree: clock port $clock has no net"
        exit 1
    }
    set queue [list [list [$bterm getNet] "$clock trunk" 0 $clock $clock]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net branch level parent owner
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set outputs [combinational_outputs $master [$iterm getMTerm]]
            set name [$inst getName]
            if {[llength $outputs] == 0} {
                set pin $name/[[$iterm getMTerm] getName]
                if {![dict exists $sinks $pin]} {
                    set kind [expr {[$master isBlock] ? "macro" : "register"}]
                    dict set sinks $pin [list $branch $level $kind $iterm $parent $owner]
                }
                continue
            }
            if {[dict exists $cells $name]} {
                continue
            }
            set kind [cell_kind $master]
            set cell_branch $branch
            set cell_level $level
            if {$kind eq "gate" && [string match *trunk $branch]} {
                set cell_branch "gate $name"
                dict set branch_gate $cell_branch $iterm
            } elseif {$kind in {buffer inverter}} {
                incr cell_level
            }
            dict set cells $name [list $cell_branch $cell_level $kind [$master getName] $iterm $parent $owner]
            set cell_owner [expr {$kind eq "gate" ? $name : $owner}]
            foreach output $outputs {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $cell_branch $cell_level $name $cell_owner]
                }
            }
        }
    }
}

# BRANCHES
# A chain buffer drives exactly one clock buffer or inverter and nothing else: a stage that
# only adds delay or distance.
set report [open $report_dir/clock_tree.txt w]
dict for {name entry} $cells {
    lassign $entry branch level kind master iterm parent owner
    puts $report "cell\t$name\t$kind\t$master\t$branch\t$level\t$owner"
}
set stats {}
set masters {}
set buffers 0
dict for {name entry} $cells {
    lassign $entry branch level kind master iterm parent
    if {$kind ni {buffer inverter}} {
        dict incr stats "$branch|$kind"
        continue
    }
    incr buffers
    dict incr stats "$branch|buffers"
    dict incr masters $master
    dict lappend stats "$branch|levels" $level
    set loads {}
    foreach output [combinational_outputs [[$iterm getInst] getMaster] [$iterm getMTerm]] {
        set output_net [[[$iterm getInst] findITerm $output] getNet]
        if {$output_net eq "NULL"} {
            continue
        }
        foreach load [$output_net getITerms] {
            if {[$load getIoType] ne "OUTPUT"} {
                lappend loads [[$load getInst] getName]
            }
        }
    }
    if {[llength $loads] == 1 && [dict exists $cells [lindex $loads 0]]
            && [lindex [dict get $cells [lindex $loads 0]] 2] in {buffer inverter}} {
        dict incr stats "$branch|chain"
    }
}
dict for {pin entry} $sinks {
    lassign $entry branch level kind iterm parent
    dict incr stats "$branch|$kind"
    set arrival [late $iterm]
    dict lappend stats "$branch|sink_levels" $level
    dict lappend stats "$branch|arrival" $arrival
    puts $report [format "sink\t%s\t%s\t%s\t%d\t%.3f" $pin $kind $branch $level $arrival]
}

proc figure {key {default 0}} {
    global stats
    return [expr {[dict exists $stats $key] ? [dict get $stats $key] : $default}]
}
proc span {values format} {
    if {[llength $values] == 0} {
        return "-"
    }
    set values [lsort -real $values]
    return [format "$format to $format" [lindex $values 0] [lindex $values end]]
}

set branches [lsort -unique [lmap key [dict keys $stats] {lindex [split $key |] 0}]]
puts [format "%-44s %7s %6s %6s %9s %6s %7s %8s %14s %14s" branch buffers chain gates registers macros "gate at" levels "sink levels" "sink late ns"]
foreach branch $branches {
    set gate_arrival "-"
    if {[dict exists $branch_gate $branch]} {
        set gate_arrival [format "%.3f" [late [dict get $branch_gate $branch]]]
    }
    set line [format "%-44s %7d %6d %6d %9d %6d %7s %8s %14s %14s" $branch [figure "$branch|buffers"] \
        [figure "$branch|chain"] [figure "$branch|gate"] [figure "$branch|register"] [figure "$branch|macro"] \
        $gate_arrival [span [figure "$branch|levels" {}] %d] [span [figure "$branch|sink_levels" {}] %d] \
        [span [figure "$branch|arrival" {}] %.3f]]
    puts $line
    puts $report "branch\t$line"
}
foreach master [lsort [dict keys $masters]] {
    puts "  $master: [dict get $masters $master]"
}

# MACRO CLOCK PINS AND GATES
dict for {pin entry} $sinks {
    lassign $entry branch level kind iterm parent
    if {$kind eq "macro"} {
        puts [format "macro pin %-40s level %2d  late %.3f ns  %s" $pin $level [late $iterm] $branch]
    }
}
set gate_arrivals {}
dict for {name entry} $cells {
    lassign $entry branch level kind master iterm parent
    if {$kind eq "gate"} {
        lappend gate_arrivals [late $iterm]
    }
}
puts "clock gates: [llength $gate_arrivals], clock input late [span $gate_arrivals %.3f] ns"

# LEVELS OF THE CORE CLOCK
set by_level {}
dict for {name entry} $cells {
    lassign $entry branch level kind
    if {$kind in {buffer inverter} && ![string match "$ring_clock_port *" $branch]} {
        dict incr by_level $level
    }
}
puts -nonewline "$core_clock_port buffers by level:"
foreach level [lsort -integer [dict keys $by_level]] {
    puts -nonewline " $level:[dict get $by_level $level]"
}
puts ""
close $report

# TARGET
set others [llength [lsearch -all [lmap {name entry} $cells {lindex $entry 2}] other]]
puts [format "clock tree: %d buffers and inverters, %d clock gates, %d other clock cells, %d sinks" \
    $buffers [llength $gate_arrivals] $others [dict size $sinks]]
if {[dict size $sinks] == 0} {
    puts "FAIL clock tree buffers: no clock sink found"
    exit 1
}
if {$buffers <= $buffer_limit} {
    puts "PASS clock tree buffers: $buffers, at most $buffer_limit"
} else {
    puts "FAIL clock tree buffers: $buffers, at most $buffer_limit"
    exit 1
}
