source flow/settings.tcl

set floorplan_def [expr {[info exists ::env(UTIL_FLOORPLAN_DEF)] ? $::env(UTIL_FLOORPLAN_DEF) : "$build_dir/$design.floorplan.def"}]
set final_def [expr {[info exists ::env(UTIL_FINAL_DEF)] ? $::env(UTIL_FINAL_DEF) : "$build_dir/$design.final.def"}]

# The outline is frozen, so the floorplan figure moves with the netlist. It must stay within a
# point of the target, about 58,000 um2 or 6,000 cells of the present mix. The final limit is
# the most that routes clean on met1 to met4 (see the placement settings).
set floorplan_tolerance 0.01
set final_limit 0.68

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

# Areas of one layout in um2: {core macros cells taps fill}. Cells are the netlist's cells
# (every core master with a signal pin, diodes and tie cells included). Taps are the well
# taps. Fill is every core master without signal pins that is no tap (fill and decap).
# Each layout goes into a database of its own, because one session holds one design.
proc areas {def_file} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::tech_lef
    odb::read_lef $db $::cell_lef
    odb::read_lef $db $::sram_lef
    set block [[odb::read_def [$db getTech] $def_file] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set figures [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] \
        macros 0.0 cells 0.0 taps 0.0 fill 0.0]
    set kind_of {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $kind_of $name]} {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {[$master isBlock]} {
                set kind macros
            } elseif {[$master getType] eq "CORE_WELLTAP"} {
                set kind taps
            } elseif {$signal_pins == 0} {
                set kind fill
            } else {
                set kind cells
            }
            dict set kind_of $name [list $kind [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
        }
        lassign [dict get $kind_of $name] kind area
        dict set figures $kind [expr {[dict get $figures $kind] + $area}]
    }
    odb::dbDatabase_destroy $db
    return $figures
}

foreach file [list $floorplan_def $final_def] {
    if {![file exists $file]} {
        result 0 "utilization" "no layout at $file"
    }
}

# AT FLOORPLAN
# Taps are left out, as in the sizing of the core.
if {[file exists $floorplan_def]} {
    set figures [areas $floorplan_def]
    dict with figures {
        set utilization [expr {($cells + $macros) / $core}]
        puts [format "floorplan %s: core %.0f um2, cells %.0f um2, macros %.0f um2, taps %.0f um2 (not counted)" \
            $floorplan_def $core $cells $macros $taps]
        result [expr {$cells > 0 && abs($utilization - $target_utilization) <= $floorplan_tolerance}] \
            "utilization at floorplan" \
            [format "%.2f %% (cells and macros over the core, %.0f %% +- %.0f)" [expr {100 * $utilization}] \
                [expr {100 * $target_utilization}] [expr {100 * $floorplan_tolerance}]]
    }
}

# FINAL
# Taps are counted, fill and decap cells are not, as in the placement's own utilization.
if {[file exists $final_def]} {
    set figures [areas $final_def]
    dict with figures {
        set utilization [expr {($cells + $taps + $macros) / $core}]
        puts [format "final %s: core %.0f um2, cells %.0f um2, taps %.0f um2, macros %.0f um2, fill and decap %.0f um2 (not counted)" \
            $final_def $core $cells $taps $macros $fill]
        result [expr {$cells > 0 && $utilization <= $final_limit}] "final utilization" \
            [format "%.2f %% (cells, taps and macros over the core, at most %.0f %%)" [expr {100 * $utilization}] \
                [expr {100 * $final_limit}]]
    }
}

puts "utilization: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
