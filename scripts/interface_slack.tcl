source flow/settings.tcl

set step $::env(INTERFACE_STEP)
set out_file $::env(INTERFACE_OUT)

# SUMMARY
# One table for each SDC from the sessions' files, setup at the slow corner and hold at the fast
# one, and the clock insertion delay of each mode and corner as its late model carries it.
if {$step eq "summary"} {
    set slack_dir $::env(INTERFACE_DIR)
    set setup_corner ss_100C_1v60
    set hold_corner ff_n40C_1v95
    set report {}

    foreach table $::env(INTERFACE_TABLES) {
        set rows {}
        set periods {}
        foreach {corner kept} [list $setup_corner setup $hold_corner hold] {
            set path $slack_dir/$table-$corner.tsv
            if {![file exists $path]} {
                puts "FAIL interface slack: no table $path"
                exit 1
            }
            set file [open $path]
            gets $file
            while {[gets $file line] >= 0} {
                lassign [split $line "\t"] interface direction check slack budget clock period start end
                if {$check ne $kept} {
                    continue
                }
                set port [expr {$direction eq "input" ? $start : $end}]
                dict set rows $interface $direction $check [list $slack $budget $port]
                dict set periods $clock $period
            }
            close $file
        }
        set clocks [join [lmap {clock period} $periods {format "%s %s ns" $clock $period}] ", "]
        lappend report "$table: worst slack at each interface (ns), setup at $setup_corner, hold at $hold_corner ($clocks)"
        lappend report [format "%-10s %-14s %-30s %-30s %-11s %s" interface "budget in/out" "input setup" "output setup" "input hold" "output hold"]
        dict for {interface directions} $rows {
            set budgets {}
            set cells {}
            foreach {direction check} {input setup output setup input hold output hold} {
                if {![dict exists $directions $direction $check]} {
                    lappend cells -
                    continue
                }
                lassign [dict get $directions $direction $check] slack budget port
                if {$check eq "setup"} {
                    lappend budgets $budget
                    lappend cells "$slack ($port)"
                } else {
                    lappend cells $slack
                }
            }
            lappend report [format "%-10s %-14s %-30s %-30s %-11s %s" $interface [join $budgets /] {*}$cells]
        }
        lappend report ""
    }

    # CLOCK INSERTION
    # The earliest and latest clock tree path of the rising edge at each clock port. A grade's mode
    # (func_85) is compared with the mode it is a grade of (func), since both come from one layout.
    set insertion {}
    set corners {}
    foreach entry $::env(INTERFACE_MODELS) {
        lassign [split $entry :] mode corner path
        if {![file exists $path]} {
            puts "FAIL interface slack: no model $path"
            exit 1
        }
        if {$corner ni $corners} {
            lappend corners $corner
        }
        set file [open $path]
        set pin ""
        set kind ""
        set table ""
        set found 0
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set kind ""
            } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {
            } elseif {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> table]} {
            } elseif {$table eq "cell_rise" && [regexp {^\s*(min|max)_clock_tree_path$} $kind -> side]
                    && [regexp {^\s*values\("\s*([-0-9.eE]+)\s*"\)} $line -> value]} {
                dict set insertion $pin $mode $corner $side $value
                incr found
            }
        }
        close $file
        if {!$found} {
            puts "FAIL interface slack: no clock tree path in $path"
            exit 1
        }
    }
    if {![dict size $insertion]} {
        puts "FAIL interface slack: no model to read the insertion delay from"
        exit 1
    }
    lappend report "clock insertion delay of the rising edge, earliest to latest (ns), from the late models"
    lappend report [format "%-10s %-9s %s" clock mode [join [lmap corner $corners {format "%-16s" $corner}] " "]]
    set differences {}
    dict for {clock modes} $insertion {
        dict for {mode figures} $modes {
            set cells {}
            foreach corner $corners {
                if {![dict exists $figures $corner min] || ![dict exists $figures $corner max]} {
                    lappend cells [format "%-16s" -]
                    continue
                }
                set early [dict get $figures $corner min]
                set late [dict get $figures $corner max]
                lappend cells [format "%-16s" [format "%.3f to %.3f" $early $late]]
                if {[regexp {^([a-z]+)_\d+$} $mode -> base] && [dict exists $modes $base $corner]} {
                    foreach side {min max} {
                        dict lappend differences "$mode against $base" \
                            [expr {abs([dict get $figures $corner $side] - [dict get $modes $base $corner $side])}]
                    }
                }
            }
            lappend report [format "%-10s %-9s %s" $clock $mode [join $cells " "]]
        }
    }
    dict for {pair values} $differences {
        lappend report [format "%s: %d figures, largest difference %.3f ns" $pair [llength $values] [tcl::mathfunc::max {*}$values]]
    }

    set out [open $out_file w]
    puts $out [join $report "\n"]
    close $out
    puts [join $report "\n"]
    exit
}

set netlist $::env(INTERFACE_NETLIST)
set spef $::env(INTERFACE_SPEF)
set sdc $::env(INTERFACE_SDC)
set corner $::env(INTERFACE_CORNER)
set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach file [list $netlist $spef $sdc $corner_lib $sram_lib] {
    if {![file exists $file]} {
        puts "FAIL interface slack: missing input '$file'"
        exit 1
    }
}

# LAYOUT
read_liberty $corner_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

# BUDGETS
# The -max delay that the SDC gives each port, read back from its input and output delay lines.
set budgets {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_(?:input|output)_delay\s.*-max\s+(\S+)\s+\[(get_ports\s[^\]]*)\]\s*$} $line -> value query]} {
        foreach port [uplevel #0 $query] {
            dict set budgets [get_full_name $port] $value
        }
    }
}
close $file

# INTERFACES
# The worst path that starts at an input of the interface or ends at one of its outputs, with
# the hand-off SDC as it is (derates kept). Paths under a maximum delay alone are left out.
set interfaces {
    north {core0_* core1_* core2_*}
    south {core3_* core4_* core5_*}
    l2 {l2_*}
    ring {ring_in_* ring_out_*}
    scan {scan_in* scan_out*}
}
set out [open $out_file.partial w]
puts $out "interface\tdirection\tcheck\tslack_ns\tbudget_ns\tclock\tperiod_ns\tstartpoint\tendpoint"
foreach {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {$ports eq ""} {
            continue
        }
        set port_budgets {}
        foreach port $ports {
            if {[dict exists $budgets [get_full_name $port]]} {
                lappend port_budgets [dict get $budgets [get_full_name $port]]
            }
        }
        set port_budgets [lsort -unique -real $port_budgets]
        if {[llength $port_budgets] == 0} {
            set budget -
        } elseif {[llength $port_budgets] == 1} {
            set budget [lindex $port_budgets 0]
        } else {
            set budget "[lindex $port_budgets 0] to [lindex $port_budgets end]"
        }
        foreach {side check} {max setup min hold} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 20 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 20 -endpoint_path_count 1]
            }
            set worst {}
            foreach path_end $ends {
                if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
                    continue
                }
                set slack [$path_end slack]
                if {$worst eq {} || $slack < [lindex $worst 0]} {
                    set path [$path_end path]
                    set clock [$path_end target_clk]
                    set worst [list $slack [get_name $clock] [expr {[$clock period] * 1e9}] \
                        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
                }
            }
            if {$worst eq {}} {
                puts "FAIL interface slack: no timed $check path at the ${direction}s of $interface"
                exit 1
            }
            lassign $worst slack clock period start end
            puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%s\t%g\t%s\t%s" $interface $direction $check [expr {$slack * 1e9}] $budget \
                $clock $period $start $end]
        }
    }
}
close $out
file rename -force $out_file.partial $out_file
puts "interface slack: [llength [dict keys $interfaces]] interfaces at $corner, wrote $out_file"
