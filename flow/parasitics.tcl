# Extracts a routed layout for the timer in openroad, one session a corner side by side, into
# PREFIX.slow.spef with the maximum RC and PREFIX.fast.spef with the minimum. The router's own
# extraction read 12 % more capacitance on the median net than these sessions and sign-off, so
# the flow's timing on routed wires comes from them alone.
proc extract_corners {def prefix} {
    global build_dir extraction_rules_slow extraction_rules_fast
    set sessions {}
    foreach {corner rules} [list slow $extraction_rules_slow fast $extraction_rules_fast] {
        set log $build_dir/logs/extract_[file tail $prefix]_$corner.log
        file delete $prefix.$corner.spef
        set ::env(EXTRACT_DEF) $def
        set ::env(EXTRACT_RULES) $rules
        set ::env(EXTRACT_SPEF) $prefix.$corner.spef
        lappend sessions $corner $log [open "|openroad -no_init -exit -threads 1 flow/extract.tcl >& $log" w]
    }
    foreach {corner log session} $sessions {
        if {[catch {close $session} message] || ![file exists $prefix.$corner.spef]} {
            error "extraction at the $corner corner failed, see $log"
        }
    }
}
