# Cells of the final layout inside and outside the centre band, and each planned reset tree's
# buffers with their distance from the centre of the pins they drive. A report for the run
# record, not a check.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [expr {[info exists ::env(BAND_DEF)] ? $::env(BAND_DEF) : "$build_dir/$design.final.def"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CENTRE BAND
set band_low 0
set band_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] + [$box xMax] < [[$block getDieArea] xMax]} {
            set band_low [expr {max($band_low, [$box xMax])}]
        } else {
            set band_high [expr {min($band_high, [$box xMin])}]
        }
    }
}
set inside 0.0
set outside 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]
        || [string match *decap* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {([$box xMin] + [$box xMax]) / 2 >= $band_low && ([$box xMin] + [$box xMax]) / 2 <= $band_high} {
        set inside [expr {$inside + $area}]
    } else {
        set outside [expr {$outside + $area}]
    }
}
puts [format "band: x %.2f to %.2f um; cells %.0f um2 inside, %.0f um2 outside (%.1f %%)" \
    [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] $inside $outside \
    [expr {100 * $outside / ($inside + $outside)}]]

# RESET TREES
set count 0
set worst 0.0
set sum 0.0
foreach inst [$block getInsts] {
    if {![string match reset_tree_* [$inst getName]]} {
        continue
    }
    incr count
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set worst [expr {max($worst, $distance)}]
    set sum [expr {$sum + $distance}]
}
if {$count == 0} {
    puts "reset trees: none"
} else {
    puts [format "reset trees: %d buffers, from the centre of their loads %.1f um on average, %.1f um at most" \
        $count [expr {$sum / $count}] $worst]
}
