source flow/settings.tcl

set def_file [expr {[info exists ::env(SKEW_DEF)] ? $::env(SKEW_DEF) : "$build_dir/$design.final.def"}]
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "ss_100C_1v60"}]
set report_dir [expr {[info exists ::env(SKEW_REPORT_DIR)] ? $::env(SKEW_REPORT_DIR) : "build/signoff-own"}]
set skew_limit 0.6
set clocks [list $core_clock_port $ring_clock_port]

# CORNER
# One corner per session. Each corner takes the cell Liberty of its own and the RC rules that
# sign-off pairs with it. The macro has a typical view only, which serves every corner.
set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set rc_rules [dict create ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom]
if {[info exists ::env(SKEW_RULES)]} {
    set rules_file $::env(SKEW_RULES)
} elseif {[dict exists $rc_rules $corner]} {
    set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
} else {
    set rules_file ""
}
set spef_file [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]

foreach file [list $def_file $corner_lib [expr {$spef_file ne "" ? $spef_file : $rules_file}]] {
    if {$file eq "" || ![file exists $file]} {
        puts "FAIL clock skew at $corner: missing input '$file'"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib
read_liberty $sram_lib
read_def $def_file

# PARASITICS
# Extraction alone leaves the timer without parasitics, so they go through a SPEF file.
file mkdir $report_dir
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    # The flow's extraction session gives the cuts the kit's resistance, as sign-off does.
    set extracted $report_dir/$design.$corner.spef
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_RULES) $rules_file
    set ::env(EXTRACT_SPEF) $extracted
    set extract_log $report_dir/extract_$corner.log
    if {[catch {exec openroad -no_init -exit -threads 1 flow/extract.tcl >& $extract_log}] || ![file exists $extracted]} {
        puts "FAIL clock skew at $corner: extraction failed, see $extract_log"
        exit 1
    }
    read_spef $extracted
    file delete $extracted
    set parasitics "extracted with $rules_file and the kit's via resistance"
}

# CONSTRAINTS
# The functional constraints are read as after the clock tree, so that the port delays refer
# to the propagated clocks.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set listing [open $report_dir/clock_latency_$corner.tsv w]
puts $listing "clock\tpin\tkind\tearly_ns\tlate_ns"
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

# A register clock pin is one with a clock-to-output arc and no combinational arc, which
# leaves out the clock gates and the clock mux.
proc is_sink {pin} {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        return 0
    }
    set name [get_name [$pin port]]
    set sink 0
    foreach arcs [$cell timing_arc_sets] {
        if {[[$arcs from] name] ne $name} {
            continue
        }
        if {[$arcs role] eq "combinational"} {
            return 0
        }
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set sink 1
        }
    }
    return $sink
}

puts "layout $def_file at $corner, parasitics $parasitics"

# ANNOTATION
# A driver without parasitics is allowed only off the clock network (unused macro outputs,
# tie cells and the like) or where it drives nothing (the dummy loads of the clock tree).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set unknown {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend unknown $name
    } elseif {[llength [get_property $pin clocks]] > 0} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend bare $name
        }
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated "?"
}
result [expr {[llength $bare] == 0 && [llength $unknown] == 0 && $unannotated ne "?"}] "clock network parasitics at $corner" \
    "[llength $bare] clock drivers without parasitics, $unannotated unannotated drivers in all, [llength $unknown] names not found"
foreach name [lrange [concat $bare $unknown] 0 4] {
    puts "    $name"
}

# LATENCIES
# The latency of a pin is the arrival of the rising clock edge, late and early with the
# derates of the constraints. Skew is taken at one derate, late and early apart, and the
# larger of the two is judged. A register reached by an inverted clock would show half a
# period late and fail the limit.
foreach clock $clocks {
    set latencies {}
    set kinds {}
    set unclocked {}
    set unrouted {}
    set shared {}

    # The register list ignores case analysis, so each pin keeps only the clocks that reach it.
    foreach pin [all_registers -clock $clock -clock_pins] {
        set reaching [get_name [get_property $pin clocks]]
        if {$clock ni $reaching || ![is_sink $pin]} {
            continue
        }
        set name [get_full_name $pin]
        if {[llength $reaching] > 1} {
            lappend shared $name
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
            lappend unclocked $name
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            lappend unrouted $name
        }
        dict incr kinds $kind
        lappend latencies [list $name $kind $early $late]
        puts $listing [format "%s\t%s\t%s\t%.4f\t%.4f" $clock $name $kind $early $late]
    }

    if {[llength $latencies] == 0} {
        result 0 "$clock skew at $corner" "no register clock pin with a propagated clock"
        continue
    }

    # CLOCK PORT
    # The chip's clock buffer (the constraints' driving cell) and the wire from the pin reach the
    # root buffer at this time. The timing models count insertion from the pin, with the
    # transition that this driver gives there, and leave the driver's own delay to the chip.
    # An antenna diode that the router puts on the port net is no load of the tree.
    set port_net [get_nets -quiet $clock]
    set roots {}
    if {$port_net ne ""} {
        foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
            if {![string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend roots $pin
            }
        }
    }
    if {[llength $roots] != 1} {
        result 0 "$clock port at $corner" "[llength $roots] loads on the port net, not one root buffer"
        continue
    }
    with_output_to_variable net_report [list report_net -digits 4 $clock]
    if {![regexp {Pin capacitance:\s*(\S+)} $net_report -> pin_load] || ![regexp {Wire capacitance:\s*(\S+)} $net_report -> wire_load]} {
        result 0 "$clock port at $corner" "no load in the net report"
        continue
    }
    set pin [sta::get_port_pin [get_ports $clock]]
    puts [format "%s port: load %s pF of pins and %s pF of wire, transition at the pin %.4f ns rising and %.4f falling" \
        $clock $pin_load $wire_load [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    puts [format "  driver and wire to the root buffer %s: late %.4f ns, early %.4f ns" [get_full_name $roots] \
        [get_property $roots arrival_max_rise] [get_property $roots arrival_min_rise]]

    set by_late [lsort -real -index 3 $latencies]
    set by_early [lsort -real -index 2 $latencies]
    set late_min [lindex $by_late 0 3]
    set late_max [lindex $by_late end 3]
    set early_min [lindex $by_early 0 2]
    set early_max [lindex $by_early end 2]
    set late_skew [expr {$late_max - $late_min}]
    set early_skew [expr {$early_max - $early_min}]
    set skew [expr {max($late_skew, $early_skew)}]

    puts [format "%s: %d registers, %d macro clock pins, late latency %.3f to %.3f ns, early %.3f to %.3f ns" \
        $clock [expr {[dict exists $kinds register] ? [dict get $kinds register] : 0}] \
        [expr {[dict exists $kinds macro] ? [dict get $kinds macro] : 0}] $late_min $late_max $early_min $early_max]
    puts [format "  latest late minus earliest early, for information: %.3f ns" [expr {$late_max - $early_min}]]
    puts "  earliest (late latency):"
    foreach entry [lrange $by_late 0 4] {
        puts [format "    %.3f ns  %s" [lindex $entry 3] [lindex $entry 0]]
    }
    puts "  latest (late latency):"
    foreach entry [lreverse [lrange $by_late end-4 end]] {
        puts [format "    %.3f ns  %s" [lindex $entry 3] [lindex $entry 0]]
    }
    foreach {label names} [list "without a clock arrival" $unclocked "on an unrouted net" $unrouted \
            "reached by more than one clock" $shared] {
        if {[llength $names] > 0} {
            puts "  [llength $names] clock pins $label, for example [lrange $names 0 4]"
        }
    }
    set faults [expr {[llength $unclocked] + [llength $unrouted] + [llength $shared]}]
    result [expr {$skew <= $skew_limit && $faults == 0}] "$clock skew at $corner" \
        [format "%.3f ns (late %.3f, early %.3f, at most %.1f), %d clock pins that cannot be measured" \
            $skew $late_skew $early_skew $skew_limit $faults]
}
close $listing

puts "clock skew at $corner: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
