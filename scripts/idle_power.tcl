source flow/settings.tcl

set def_file $::env(POWER_DEF)
set report_dir $::env(POWER_REPORT_DIR)
file mkdir $report_dir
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

proc finish {} {
    global passed failed
    puts "idle power: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# DESIGN AT THE TYPICAL CORNER
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(POWER_LIBERTY)
read_liberty $sram_lib
read_def $def_file

# With this variable set, the constraints propagate the clocks and take the port delays from the
# mean latency of the tree, so it is set only for a design that has one.
set clock_tree $::env(POWER_CLOCK_TREE)
set ::clock_tree_built $clock_tree
read_sdc $::env(POWER_SDC)
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed design is extracted with the kit's nominal rules, which belong to the typical corner.
# A placed one has no wires, so its parasitics are estimated from placement, and its figures are
# estimates.
if {$::env(POWER_PARASITICS) eq "extract"} {
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_RULES) $::env(POWER_EXTRACTION_RULES)
    set ::env(EXTRACT_SPEF) $report_dir/parasitics.spef
    if {[catch {exec openroad -no_init -exit -threads 1 flow/extract.tcl >& $report_dir/extract.log}] \
            || ![file exists $report_dir/parasitics.spef]} {
        result 0 "parasitics" "extraction failed, see $report_dir/extract.log"
        finish
    }
    read_spef $report_dir/parasitics.spef
    file delete $report_dir/parasitics.spef
} elseif {$::env(POWER_PARASITICS) eq "estimate"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    result 0 "parasitics" "unknown source '$::env(POWER_PARASITICS)'"
    finish
}

# CLOCKS AND GATES
# The clock with the most registers must run at its constraint period within 1%, and no clock
# may run faster than its own by more than 1%.
set main_clock ""
set main_registers -1
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [llength [all_registers -clock $clock]]
    if {$registers > $main_registers} {
        set main_clock $name
        set main_registers $registers
    }
    set clock_period($name) [get_property $clock period]
    set clock_source($name) [get_full_name [lindex [get_property $clock sources] 0]]
}
set gate_outputs {}
foreach pin [get_pins -hierarchical */GCLK] {
    lappend gate_outputs [get_full_name $pin]
}
set gate_outputs [lsort $gate_outputs]
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend register_clocks [get_full_name $pin]
}
set closed_patterns $::env(POWER_IDLE_CLOSED_GATES)

# ACTIVITY OF EACH RUN
# The reader's debug output gives the transitions of every annotated pin, which is the only way
# to read a single pin's activity back. A pin that is not in it keeps no annotation of this run.
proc read_activity {run} {
    global report_dir transitions density annotated
    set log $report_dir/$run.activity.txt
    sta::set_debug read_vcd 1
    tee -quiet -file $log [list read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD_[string toupper $run])]
    sta::set_debug read_vcd 0
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated($run)]} {
        result 0 "$run activity" "no annotation count in $log"
        finish
    }
    set transitions($run) [dict create]
    set density($run) [dict create]
    set lines 0
    foreach {match pin count activity} [regexp -all -inline -line {^read_vcd: (\S+) transitions ([0-9.]+) activity ([0-9.]+) } $text] {
        dict set transitions($run) $pin $count
        dict set density($run) $pin $activity
        incr lines
    }
    if {$lines != $annotated($run)} {
        result 0 "$run activity" "$lines pin lines for $annotated($run) annotated pins in $log"
        finish
    }
}

proc pin_transitions {run pin} {
    global transitions
    if {[dict exists $transitions($run) $pin]} {
        return [dict get $transitions($run) $pin]
    }
    return ""
}

foreach run {workload idle} {
    read_activity $run
    tee -quiet -variable annotation report_activity_annotation
    if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]
        || ![regexp {vcd\s+(\d+)} $annotation -> annotated_total]} {
        result 0 "$run activity" "unreadable annotation report"
        finish
    }
    set pins [expr {$annotated_total + $unannotated}]
    set coverage($run) [expr {double($annotated($run)) / $pins}]
    set main_source $clock_source($main_clock)
    set main_count [pin_transitions $run $main_source]
    set main_density [expr {[dict exists $density($run) $main_source] ? [dict get $density($run) $main_source] : 0}]
    if {$main_count eq "" || $main_density <= 0} {
        result 0 "$run clock $main_clock" "no transitions at $main_source"
        finish
    }
    set window_ns($run) [expr {1e9 * $main_count / $main_density}]
    result [expr {$coverage($run) >= $::env(POWER_MIN_COVERAGE)}] "$run activity coverage" \
        [format "%d of %d pins (%.2f%%), window %.1f ns" $annotated($run) $pins \
             [expr {100.0 * $coverage($run)}] $window_ns($run)]

    foreach name [lsort [array names clock_period]] {
        set count [pin_transitions $run $clock_source($name)]
        if {$count eq "" || $count == 0} {
            result 0 "$run clock $name" "no transitions at $clock_source($name)"
            continue
        }
        set period [expr {2.0e9 / [dict get $density($run) $clock_source($name)]}]
        set error [expr {($period - $clock_period($name)) / $clock_period($name)}]
        set ok [expr {$error >= -0.01 && ($name ne $main_clock || $error <= 0.01)}]
        result $ok "$run clock $name" [format "%.3f ns simulated, %.3f ns constrained" $period $clock_period($name)]
    }

    # Every gate output must carry its own activity, so that a closed gate counts as closed and
    # not at the full clock rate that the constraints would give it.
    set missing {}
    set open 0
    foreach pin $gate_outputs {
        set count [pin_transitions $run $pin]
        if {$count eq ""} {
            lappend missing $pin
        } elseif {$count > 0} {
            incr open
        }
    }
    set gates_open($run) $open
    result [expr {[llength $missing] == 0 && [llength $gate_outputs] > 0}] "$run clock gate activity" \
        "[llength $gate_outputs] gates, $open open, [llength $missing] without activity [lrange $missing 0 4]"
    set clocked 0
    foreach pin $register_clocks {
        set count [pin_transitions $run $pin]
        if {$count ne "" && $count > 0} {
            incr clocked
        }
    }
    set registers_clocked($run) $clocked

    if {$run eq "idle"} {
        foreach pattern $closed_patterns {
            set matched [lsearch -all -inline -glob $gate_outputs $pattern]
            set toggling {}
            foreach pin $matched {
                set count [pin_transitions $run $pin]
                if {$count ne "" && $count > 0} {
                    lappend toggling "$pin ([expr {int($count)}] transitions)"
                }
            }
            set ok [expr {[llength $matched] > 0 && [llength $toggling] == 0}]
            result $ok "idle clock gates $pattern" \
                [expr {[llength $matched] == 0 ? "no gate matches" : $ok ? "closed for the whole window" : "open: $toggling"}]
        }
    }

    # Standard cells are everything but the macros and pads. The list runs total, sequential,
    # combinational, clock, macro, pad, each as internal, switching, leakage and total.
    report_power > $report_dir/$run.power.rpt
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    set cells($run) [expr {$total - $macro - $pad}]
    set clock_group($run) [lindex $groups 15]
    set leakage($run) [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
    puts [format "%s: standard cells %.3f mW (clock network %.3f mW, leakage %.4f mW), macros %.3f mW" \
              $run [expr {1e3 * $cells($run)}] [expr {1e3 * $clock_group($run)}] [expr {1e3 * $leakage($run)}] \
              [expr {1e3 * $macro}]]
}

# The second file must annotate exactly the pins of the first, or stale activity would remain.
result [expr {$annotated(idle) == $annotated(workload) && $annotated_total == $annotated(idle)}] \
    "activity pin sets" "$annotated(workload) workload, $annotated(idle) idle, $annotated_total together"

# RESULT
set ratio [expr {$cells(workload) > 0 ? $cells(idle) / $cells(workload) : 1e9}]
result [expr {$ratio <= $::env(POWER_LIMIT)}] "idle power ratio" \
    [format "%.2f%% of the workload's standard-cell power, limit %.0f%%" [expr {100.0 * $ratio}] \
         [expr {100.0 * $::env(POWER_LIMIT)}]]

set file [open $report_dir/idle_power.rpt w]
puts $file "design      $def_file"
puts $file "parasitics  $::env(POWER_PARASITICS)"
puts $file "clock tree  [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $file [format "%-22s %12s %12s" "" workload idle]
puts $file [format "%-22s %12.3f %12.3f" "standard cells (mW)" [expr {1e3 * $cells(workload)}] [expr {1e3 * $cells(idle)}]]
puts $file [format "%-22s %12.3f %12.3f" "clock network (mW)" [expr {1e3 * $clock_group(workload)}] [expr {1e3 * $clock_group(idle)}]]
puts $file [format "%-22s %12.4f %12.4f" "leakage (mW)" [expr {1e3 * $leakage(workload)}] [expr {1e3 * $leakage(idle)}]]
puts $file [format "%-22s %12.1f %12.1f" "window (ns)" $window_ns(workload) $window_ns(idle)]
puts $file [format "%-22s %11.2f%% %11.2f%%" "pins annotated" [expr {100.0 * $coverage(workload)}] [expr {100.0 * $coverage(idle)}]]
puts $file [format "%-22s %12d %12d" "gates open" $gates_open(workload) $gates_open(idle)]
puts $file [format "%-22s %12d %12d" "registers clocked" $registers_clocked(workload) $registers_clocked(idle)]
puts $file [format "%-22s %12d" "gates" [llength $gate_outputs]]
puts $file [format "%-22s %12d" "registers" [llength $register_clocks]]
puts $file [format "ratio %.2f%%, limit %.0f%%" [expr {100.0 * $ratio}] [expr {100.0 * $::env(POWER_LIMIT)}]]
close $file
finish
