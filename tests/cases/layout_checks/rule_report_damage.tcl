source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set expect [open $::env(CASE_EXPECT) w]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# The lines of the rule report that each damage must produce.
proc expect_box {prefix x0 y0 x1 y1 {suffix ""}} {
    set line "$prefix ([um $x0] [um $y0]) ([um $x1] [um $y1])$suffix"
    puts $::expect $line
    puts "added $line"
}

proc add_segment {net layer_name x0 y0 x1 y1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
    return [$layer getWidth]
}

set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set clock_net [[$block findBTerm $core_clock_port] getNet]

# MET2 ON THE CLOCK TRUNK
# A 20 um met2 segment of the clock port net over the middle of a macro, far from its pins.
set box [$macro getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2 / 460 * 460 + 230}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set half [expr {[add_segment $clock_net met2 $x $y $x [expr {$y + 20 * $dbu}]] / 2}]
expect_box "[$clock_net getName] met2" [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + 20 * $dbu + $half}]

# CELL BESIDE A PADDED CELL
# A small unpadded cell is moved against the right edge of a scan flip-flop, which has five
# signal pins, and any fill under its new place is removed.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *__sdfxtp_1 $name]} {
        set anchor $inst
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_1"} {
        set mover $inst
        break
    }
}
set anchor_box [$anchor getBBox]
$mover setOrient [$anchor getOrient]
$mover setLocation [$anchor_box xMax] [$anchor_box yMin]
$mover setPlacementStatus PLACED
set mover_box [$mover getBBox]
foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$other yMin] == [$mover_box yMin]
            && [$other xMin] < [$mover_box xMax] && [$other xMax] > [$mover_box xMin]} {
        odb::dbInst_destroy $inst
    }
}
puts $expect "[$anchor getName] right side, [$mover getName] at 0.000 um"
puts "moved [$mover getName] against [$anchor getName] ([[$anchor getMaster] getName])"

# MET4 ON A RESERVED TRACK
# A 10 um met4 segment of the clock port net on the reserved track nearest the die centre,
# in the centre band between the macro groups.
set layer [$tech findLayer $reserved_layer]
set track_x [[$block findTrackGrid $layer] getGridX]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set best ""
for {set index $reserved_phase} {$index < [llength $track_x]} {incr index $reserved_every} {
    set x [lindex $track_x $index]
    if {$best eq "" || abs($x - $centre_x) < abs($best - $centre_x)} {
        set best $x
    }
}
set half [expr {[add_segment $clock_net $reserved_layer $best $centre_y $best [expr {$centre_y + 10 * $dbu}]] / 2}]
expect_box "net [$clock_net getName]" [expr {$best - $half}] [expr {$centre_y - $half}] \
    [expr {$best + $half}] [expr {$centre_y + 10 * $dbu + $half}] ", track at x [um $best]"

close $expect
write_def $::env(CASE_DEF_OUT)
