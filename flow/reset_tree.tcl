# RESET TREES
# In shift mode both resets run from their ports to every reset and set pin under the 10 ns
# bound. Each net that drives at least reset_tree_min_sinks such pins gets a buffer tree planned
# from the placement: the pins are split in four by the median of x and then of y until a group
# has at most reset_tree_leaf pins, each group gets a buffer at its centre, and each buffer above
# drives the four below it from the centre of their pins. Other loads stay on the root net.

proc reset_tree_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc reset_tree_halves {sinks index} {
    set sorted [lsort -real -index $index $sinks]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Places a buffer at the centre of the sinks, hangs the sinks on its output and returns its input.
proc reset_tree_buffer {sinks master} {
    global block dbu reset_tree_count
    lassign [reset_tree_centre $sinks] x y
    set name reset_tree_$reset_tree_count
    incr reset_tree_count
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    return [list [$inst findITerm A] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc reset_tree_build {sinks master} {
    if {[llength $sinks] <= $::reset_tree_leaf} {
        return [reset_tree_buffer $sinks $master]
    }
    set groups {}
    foreach half [reset_tree_halves $sinks 1] {
        foreach quarter [reset_tree_halves $half 2] {
            if {$quarter ne {}} {
                lappend groups $quarter
            }
        }
    }
    set inputs [lmap group $groups {reset_tree_build $group $master}]
    return [reset_tree_buffer $inputs $master]
}

source flow/reset_tree_keep.tcl   ;# reset_tree_is_buffer

# Loads of a net and of the buffers below it, and those buffers. Timing-driven placement has
# already buffered the large nets.
proc reset_tree_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[reset_tree_is_buffer $inst]} {
            lassign [reset_tree_loads [[$inst findITerm X] getNet]] below below_buffers
            lappend loads {*}$below
            lappend buffers $inst {*}$below_buffers
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

set reset_tree_count 0
if {$reset_tree_leaf > 0} {
    set reset_master [[ord::get_db] findMaster $reset_tree_buffer_cell]
    set reset_nets {}
    foreach net [$block getNets] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [reset_tree_is_buffer $driver]} {
            continue
        }
        lassign [reset_tree_loads $net] loads buffers
        set pins [lmap iterm $loads {expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? $iterm : [continue]}}]
        if {[llength $pins] >= $reset_tree_min_sinks} {
            lappend reset_nets [list $net $loads $buffers]
        }
    }
    if {$reset_nets eq {}} {
        error "reset tree: no net drives $reset_tree_min_sinks reset or set pins"
    }
    foreach entry $reset_nets {
        lassign $entry net loads buffers
        foreach inst $buffers {
            set out [[$inst findITerm X] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
            if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }
        set sinks {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                set box [[$iterm getInst] getBBox]
                lappend sinks [list $iterm [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
            } else {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
        }
        set first $reset_tree_count
        set top [lindex [reset_tree_build $sinks $reset_master] 0]
        $top connect $net
        set placed [expr {$reset_tree_count - $first}]
        puts "reset tree: [$net getName], [llength $sinks] reset and set pins, [llength $buffers] buffers removed, $placed placed"
    }
}
