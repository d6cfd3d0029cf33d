# SPARE CELLS
# The spare and tie cells and the tie nets are fixed and marked dont_touch once legalized, so
# that no later stage moves, resizes, buffers or removes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LOGIC AREA
# The core less the macros and the soft blockages of the macro channels.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_box {x0 y0 x1 y1} {
    global keep_out core
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Logic area from a 10 um raster, for the report.
set step [expr {10 * $dbu}]
set free_squares 0
for {set x [$core xMin]} {$x + $step <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y + $step <= [$core yMax]} {incr y $step} {
        incr free_squares [free_box $x $y [expr {$x + $step}] [expr {$y + $step}]]
    }
}
set logic_area [expr {$free_squares * 100.0}]

# GRID
# The points lie on a grid of columns and rows spread evenly over the core. A point counts when
# a square of twice spare_margin round it lies in the logic area. Of the grids whose pitches
# differ by at most a fifth, the one whose count of points comes nearest to the wanted count of
# groups is taken, and of those the squarest.
set groups_wanted [expr {round(double($spare_cells) / [llength [lindex $spare_groups 0]])}]
set margin [expr {round($spare_margin * $dbu)}]

proc grid_points {columns rows} {
    global core margin
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
            if {[free_box [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set best {}
for {set columns 2} {$columns <= 40} {incr columns} {
    for {set rows 2} {$rows <= 40} {incr rows} {
        set x_pitch [expr {double([$core dx]) / $columns / $dbu}]
        set y_pitch [expr {double([$core dy]) / $rows / $dbu}]
        set skew [expr {max($x_pitch, $y_pitch) / min($x_pitch, $y_pitch)}]
        if {$skew > 1.2} {
            continue
        }
        set points [grid_points $columns $rows]
        set miss [expr {abs([llength $points] - $groups_wanted)}]
        if {$best eq {} || $miss < [lindex $best 0] || $miss == [lindex $best 0] && $skew < [lindex $best 1]} {
            set best [list $miss $skew $x_pitch $y_pitch $points]
        }
    }
}
lassign $best miss skew x_pitch y_pitch points
if {[llength $points] == 0} {
    error "no point of the spare cell grid lies in the logic area"
}

# CELLS
# The groups take the mixes of spare_groups in turn. The cells of a group start in one row
# from the left of the point, and the legalizer puts them on free sites nearby. Spare
# flip-flops have their clock tied low, so they are no sinks of the tree.
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares {}
set group 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $group]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set counts {}
    foreach master_name [lindex $spare_groups [expr {$group % [llength $spare_groups]}]] {
        set kind [regsub {^sky130_fd_sc_hd__} $master_name {}]
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend cells $inst
    }
    set left [expr {$x - $margin / 2}]
    foreach inst $cells {
        $inst setLocation $left [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
    lappend spares [list $group $x $y $tie $low [lrange $cells 1 end]]
    incr group
}
detailed_placement -max_displacement $max_displacement

foreach spare $spares {
    lassign $spare group x y tie low cells
    $low setDoNotTouch 1
    foreach inst [concat [list $tie] $cells] {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}

# REPORT
set report [open $report_dir/spares.rpt w]
set by_type {}
set count 0
foreach spare $spares {
    foreach inst [lindex $spare 5] {
        dict incr by_type [[$inst getMaster] getName]
        incr count
    }
}
puts $report [format "spare cells %d in %d groups, grid pitch %.1f um by %.1f um over %.2f mm2 of logic area, tie cells %d" \
    $count [llength $spares] $x_pitch $y_pitch [expr {$logic_area / 1e6}] [llength $spares]]
dict for {name number} $by_type {
    puts $report [format "  %-28s %4d" $name $number]
}
puts $report "group  point (um)           cells"
foreach spare $spares {
    lassign $spare group x y tie low cells
    set places {}
    foreach inst [concat [list $tie] $cells] {
        set box [$inst getBBox]
        lappend places [format "%s (%.2f, %.2f)" [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    puts $report [format "%5d  (%8.2f, %8.2f)  %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $places ", "]]
}
close $report
puts "spare cells: $count in [llength $spares] groups"
