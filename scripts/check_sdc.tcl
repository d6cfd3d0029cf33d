source flow/settings.tcl

set netlist $::env(SDC_NETLIST)
set sdc_path $::env(SDC_FILE)
set label [file tail $sdc_path]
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

foreach file [list $netlist $sdc_path $cell_lib $sram_lib] {
    if {![file exists $file]} {
        puts "FAIL $label: missing input '$file'"
        exit 1
    }
}

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

# STANDALONE
# The SDC must read without any other file, helper procedure or variable of the flow.
set file [open $sdc_path]
set lines [split [read $file] "\n"]
close $file
set outside {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*(source|proc|set|namespace|package)\s} $line] || [regexp {^[^#]*(at_mean_arrival|mean_clock_arrival|clock_arrival::)} $line]} {
        lappend outside "line $number: [string range [string trim $line] 0 60]"
    }
}
result [expr {[llength $outside] == 0}] "$label stands alone" \
    [expr {[llength $outside] ? "[llength $outside] lines need another file or a helper, first [lindex $outside 0]" : "[llength $lines] lines, no source, procedure or variable"}]

# NAMES
# A pattern that matches nothing is not always reported by the timer, so every object query of
# the file is run again on its own.
# A command that fails stops the read there, and the rest of the file is never applied.
sta::redirect_string_begin
set status [catch {read_sdc $sdc_path} error]
set messages [sta::redirect_string_end]
result [expr {!$status}] "$label reads" [expr {$status ? $error : "to its end"}]
set unmatched {}
foreach line [split $messages "\n"] {
    if {[regexp {not found} $line]} {
        lappend unmatched [string trim $line]
    }
}
set queries 0
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    foreach {whole query} [regexp -all -inline {\[((?:get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells)\s[^\[\]]*)\]} $line] {
        incr queries
        if {[catch {llength [uplevel #0 [linsert $query 1 -quiet]]} found] || $found == 0} {
            lappend unmatched "line $number: $query matches nothing"
        }
    }
}
result [expr {[llength $unmatched] == 0}] "$label names" \
    [expr {[llength $unmatched] ? "[llength $unmatched] unmatched, first [lindex $unmatched 0]" : "$queries object queries, each matches"}]

# ENDPOINTS
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained
set listed [lsearch -all -inline -regexp [split $report "\n"] {^\s+\S+$}]
result [expr {$unconstrained == 0 && [llength $listed] == 0 && [llength [all_clocks]] > 0}] "$label endpoints" \
    [expr {$unconstrained ? "$unconstrained unconstrained, first [string trim [lindex $listed 0]]" : "none unconstrained, [llength [all_clocks]] clocks"}]

puts "check_sdc $label: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
