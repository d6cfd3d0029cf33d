source flow/settings.tcl

set netlist $::env(PORT_TIMING_NETLIST)
set spef $::env(PORT_TIMING_SPEF)
set sdc $::env(PORT_TIMING_SDC)
set corner $::env(PORT_TIMING_CORNER)
set ports_file $::env(PORT_TIMING_PORTS)
set out_file $::env(PORT_TIMING_OUT)
set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach file [list $netlist $spef $sdc $corner_lib $sram_lib $ports_file] {
    if {![file exists $file]} {
        puts "FAIL block port timing: missing input '$file'"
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

set out [open $out_file w]
puts $out "figure\tport\tclock\tvalue_ns\tload_pf"

# Clock of a launching or capturing path, and the time of its edge, from the path's tag.
proc edge_time {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} {
        return {}
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    list $clock [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
}

proc port_of {name} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts "FAIL block port timing: no port $name in the netlist"
        exit 1
    }
    return $port
}

set ports [open $ports_file]
set sampled [split [string trim [read $ports]] "\n"]
close $ports
set measured 0

# INPUTS
# Setup of an input is the latest arrival at the port, counted from the clock edge at the clock
# port, by which the data still meets every register check behind it; hold the earliest. Both
# are timed with the SDC's derates, as sign-off times the block.
foreach line $sampled {
    lassign $line direction name
    if {$direction ne "input"} {
        continue
    }
    set port [port_of $name]
    set figures {}
    foreach {side figure} {max setup min hold} {
        foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
            if {[$path_end is_unconstrained] || [$path_end is_path_delay] || [$path_end target_clk] eq "NULL"} {
                continue
            }
            set path [$path_end path]
            set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            if {$side eq "max"} {
                set value [expr {$delay - $latency + [$path_end margin]}]
            } else {
                set value [expr {$latency - $delay + [$path_end margin]}]
            }
            set key [list $figure [get_name [$path_end target_clk]]]
            if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                dict set figures $key $value
            }
        }
    }
    dict for {key value} $figures {
        puts $out [format "%s\t%s\t%s\t%.6f\t0" [lindex $key 0] $name [lindex $key 1] [expr {$value * 1e9}]]
    }
    incr measured
}

# OUTPUTS
# Clock to output is the latest arrival at the output for a clock edge at the clock port and the
# earliest, rise and fall apart. The chip derates these arcs, so they are timed without derates.
unset_timing_derate
foreach line $sampled {
    lassign $line direction name
    if {$direction ne "output"} {
        continue
    }
    set port [port_of $name]
    set figures {}
    foreach transition {rise fall} {
        foreach {side figure} {max latest min earliest} {
            foreach path_end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 50 -endpoint_path_count 8] {
                set launch [edge_time [[$path_end path] start_path]]
                if {[$path_end is_unconstrained] || ![llength $launch]} {
                    continue
                }
                set value [expr {[$path_end data_arrival_time] - [lindex $launch 1]}]
                set key [list ${figure}_$transition [lindex $launch 0]]
                if {![dict exists $figures $key] || ($side eq "max") == ($value > [dict get $figures $key])} {
                    dict set figures $key $value
                }
            }
        }
    }
    with_output_to_variable report [list report_net -digits 6 $name]
    # A net whose pins differ by edge gives a range, and its upper end is taken.
    if {![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
        puts "FAIL block port timing: no load found for $name"
        exit 1
    }
    dict for {key value} $figures {
        puts $out [format "%s\t%s\t%s\t%.6f\t%s" [lindex $key 0] $name [lindex $key 1] [expr {$value * 1e9}] $load]
    }
    incr measured
}

# CLOCK INSERTION
# The latest and earliest arrival of the rising edge at the register and macro clock pins that
# the clock reaches in this mode, without derates, as the models carry it.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {$name ni [get_name [get_property $pin clocks]]} {
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late]} {
        puts $out [format "insertion_max\t%s\t%s\t%.6f\t0" $name $name [tcl::mathfunc::max {*}$late]]
        puts $out [format "insertion_min\t%s\t%s\t%.6f\t0" $name $name [tcl::mathfunc::min {*}$early]]
    }
}
close $out
puts "block port timing: $measured ports at $corner"
