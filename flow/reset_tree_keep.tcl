# KEEPING THE RESET TREES
# The timing repairs after the clock tree size every cell for slack and area and take out and
# rebuild the buffering of nets whose paths have slack to spare. In function the reset trees
# (flow/reset_tree.tcl) have such slack, and on route-c-j the repair after the clock tree took
# their buffers apart and strung them in series: the core reset then reached a snoop queue
# register through 38 buffers after the clock tree and 61 after global routing, and the shift
# bound failed by 2.861 ns. The tree buffers, the buffers that the slew repair put below them and
# the nets that they drive are therefore kept out of the timing repairs. The slew repair still
# buffers and sizes them, and the ECO's repair of the shift bound still works on them.

# Instances and nets of the reset trees: each tree buffer and every buffer below one, down to
# the reset and set pins, and the nets that they drive.
proc reset_tree_kept {block} {
    set insts {}
    set nets {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match reset_tree_* [$inst getName]]} {
            lappend queue $inst
        }
    }
    while {$queue ne {}} {
        set queue [lassign $queue inst]
        if {[dict exists $insts [$inst getName]]} {
            continue
        }
        dict set insts [$inst getName] 1
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [reset_tree_is_buffer [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            }
        }
    }
    return [list [dict keys $insts] [dict keys $nets]]
}

proc reset_tree_is_buffer {inst} {
    foreach pattern $::reset_tree_rebuilt {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc keep_reset_trees {block} {
    global reset_tree_kept_names
    lassign [reset_tree_kept $block] insts nets
    set reset_tree_kept_names [list $insts $nets]
    if {$insts ne {}} {
        set_dont_touch [get_cells $insts]
        set_dont_touch [get_nets $nets]
    }
    puts "reset trees kept out of the timing repair: [llength $insts] buffers, [llength $nets] nets"
}

proc free_reset_trees {} {
    global reset_tree_kept_names
    lassign $reset_tree_kept_names insts nets
    if {$insts ne {}} {
        unset_dont_touch [get_cells $insts]
        unset_dont_touch [get_nets $nets]
    }
}
