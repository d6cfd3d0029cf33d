set late $::env(CHIP_LATE)
set early $::env(CHIP_EARLY)
set work $::env(CHIP_WORK)
set output_pin $::env(CHIP_OUTPUT_PIN)
set input_pin $::env(CHIP_INPUT_PIN)

foreach file [list $late $early $work/chip.v $work/chip.sdc] {
    if {![file exists $file]} {
        puts "FAIL chip model reading: missing input '$file'"
        exit 1
    }
}

# CHIP
# The late model for max analysis and the early one for min, as a chip reads them.
read_liberty -max $late
read_liberty -min $early
read_verilog $work/chip.v
link_design chip
read_sdc $work/chip.sdc

set out [open $work/chip_timing.tsv w]
puts $out "derates\tfigure\ttransition\tvalue_ns\tload_pf"

proc report_figures {out derates} {
    global output_pin input_pin
    set pin [get_pins $output_pin]
    foreach transition {rise fall} {
        foreach {side figure} {max setup min hold} {
            set ends [find_timing_paths -${transition}_to [get_pins $input_pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1} {
                puts "FAIL chip model reading: no $figure path to $input_pin ($transition)"
                exit 1
            }
            puts $out [format "%s\t%s\t%s\t%.6f\t0" $derates $figure $transition [expr {[[lindex $ends 0] margin] * 1e9}]]
        }
        # The timer crashed on an arrival property asked before any search, so the checks come first.
        # The property is in ns already.
        foreach side {max min} {
            set arrival [get_property $pin arrival_${side}_$transition]
            puts $out [format "%s\tarrival_%s\t%s\t%.6f\t0" $derates $side $transition $arrival]
        }
    }
    with_output_to_variable report [list report_net -digits 6 [get_full_name [get_nets -of_objects $pin]]]
    if {![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
        puts "FAIL chip model reading: no load found on the net of $output_pin"
        exit 1
    }
    puts $out [format "%s\tload\t-\t0\t%s" $derates $load]
}

# With the chip's derates of the SDC, then without
report_figures $out derated
unset_timing_derate
report_figures $out plain
close $out
puts "chip model reading: figures written"
