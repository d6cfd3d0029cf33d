# CLOCK NETS
# The clock networks are traced from their ports through every cell with a combinational arc
# from the pin that the clock enters (buffers, inverters, clock gates, the clock mux), and stop
# at pins with a clock-to-output arc (registers, latches, the macros' clock pins). A trunk net is
# a port net or a net that drives at least one cell of the first kind; set_routing_layers -clock
# covers only nets that reach no register, which leaves out every trunk net that also clocks a
# few registers.

proc clock_pin_outputs {master mterm} {
    global clock_pin_outputs_cache
    set key "[$master getName]/[$mterm getName]"
    if {[info exists clock_pin_outputs_cache($key)]} {
        return $clock_pin_outputs_cache($key)
    }
    set outputs {}
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne ""} {
        foreach arcs [$cell timing_arc_sets] {
            if {[[$arcs from] name] eq [$mterm getName] && [$arcs role] eq "combinational"} {
                lappend outputs [[$arcs to] name]
            }
        }
    }
    set clock_pin_outputs_cache($key) [lsort -unique $outputs]
    return $clock_pin_outputs_cache($key)
}

proc clock_trunk_nets {block ports} {
    set trunk {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend queue [$bterm getNet]
        dict set trunk [[$bterm getNet] getName] 1
    }
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            foreach output [clock_pin_outputs [$inst getMaster] [$iterm getMTerm]] {
                dict set trunk [$net getName] 1
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $trunk]
}
