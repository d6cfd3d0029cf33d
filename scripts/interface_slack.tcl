source flow/settings.tcl

set netlist $::env(INTERFACE_NETLIST)
set spef $::env(INTERFACE_SPEF)
set sdc $::env(INTERFACE_SDC)
set corner $::env(INTERFACE_CORNER)
set out_file $::env(INTERFACE_OUT)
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
set out [open $out_file w]
puts $out "interface\tdirection\tcheck\tslack_ns\tport\tendpoint"
foreach {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {$ports eq ""} {
            continue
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
                    set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
                }
            }
            if {$worst eq {}} {
                puts "FAIL interface slack: no timed $check path at the ${direction}s of $interface"
                exit 1
            }
            lassign $worst slack start end
            puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%s" $interface $direction $check [expr {$slack * 1e9}] $start $end]
        }
    }
}
close $out
puts "interface slack: [llength [dict keys $interfaces]] interfaces at $corner, wrote $out_file"
