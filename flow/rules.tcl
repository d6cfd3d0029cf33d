source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $report_dir/rules.rpt w]

# RESERVED MET4 TRACKS
# One track in four carries an obstruction of the chip's own minimum-width wire from the die's
# bottom to its top, broken only where a macro stands. Router and grid then keep their
# spacing to it.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set tracks [$block findTrackGrid $layer]
set track_x [$tracks getGridX]
set half_width [expr {round($reserved_width * $dbu / 2)}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set reserved 0
set pieces 0
for {set index $reserved_phase} {$index < [llength $track_x]} {incr index $reserved_every} {
    set x [lindex $track_x $index]
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set cuts {}
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1} {
            lappend cuts [list $by0 $by1]
        }
    }
    set y [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $y} {
            odb::dbObstruction_create $block $layer $x0 $y $x1 $cut_low
            incr pieces
        }
        set y [expr {max($y, $cut_high)}]
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]
        incr pieces
    }
    incr reserved
}
puts $report [format "reserved %s tracks: %d (index %d mod %d, x0 %.3f um, period %.3f um), %d obstructions" \
    $reserved_layer $reserved $reserved_phase $reserved_every \
    [expr {double([lindex $track_x $reserved_phase]) / $dbu}] \
    [expr {double([lindex $track_x $reserved_every] - [lindex $track_x 0]) / $dbu}] $pieces]

# PADDING
# The list is taken from the kit's LEF and holds every core cell with five or more signal pins.
# The tie cell is added because conb_1 beside some cells breaks npc.2.
set padded {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $pad_min_signal_pins} {
            lappend padded [$master getName]
        }
    }
}
lappend padded $tie_master
set padded [lsort -unique $padded]
odb::dbStringProperty_create $block padded_masters $padded
set_placement_padding -masters $padded -left $pad_sites -right $pad_sites

set padded_instances 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $padded} {
        incr padded_instances
    }
}
puts $report "padded masters: [llength $padded], instances now: $padded_instances, $pad_sites site each side"
puts $report "  [join $padded "\n  "]"

# ROUTING LAYERS
puts $report "signal layers $signal_layers, clock trunk layers $clock_trunk_layers"
close $report

write_db $build_dir/3_rules.odb
