proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    if {$names eq {}} {
        error "no port matches $patterns"
    }
    return $names
}

set die_box [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die_box dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set die_height [expr {double([$die_box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

# CORE CHANNELS
# Each core gets a third of its edge, or a third of the centre band between the macro groups,
# core 0 and core 3 at the west end.
if {$core_pin_windows eq "thirds"} {
    set span_low 0.0
    set span_high $die_width
} elseif {$core_pin_windows eq "band"} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span_low 0.0
    set span_high $die_width
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] + [$box xMax] < [$die_box xMax]} {
            set span_low [expr {max($span_low, double([$box xMax]) / $dbu)}]
        } else {
            set span_high [expr {min($span_high, double([$box xMin]) / $dbu)}]
        }
    }
    puts [format "pins: core windows over the centre band %.2f to %.2f um" $span_low $span_high]
} else {
    error "core_pin_windows is $core_pin_windows, not thirds or band"
}
set third [expr {($span_high - $span_low) / 3}]
set constrained {}
foreach edge {top bottom} groups [list $pins_north $pins_south] {
    foreach patterns $groups index {0 1 2} {
        set low [expr {max($pin_corner_keepout, $span_low + $index * $third)}]
        set high [expr {min($die_width - $pin_corner_keepout, $span_low + ($index + 1) * $third)}]
        set names [port_names $patterns]
        set_io_pin_constraint -pin_names $names -region $edge:$low-$high
        lappend constrained {*}$names
    }
}

# WEST AND EAST
# L2, clocks, resets and the ring enter in a window around the middle channels of the macro
# groups. Scan, test and static strap pins may use the whole west edge.
set window_low [expr {($die_height - $west_east_pin_span) / 2}]
set window_high [expr {($die_height + $west_east_pin_span) / 2}]
set names [port_names $pins_east]
set_io_pin_constraint -pin_names $names -region right:$window_low-$window_high
lappend constrained {*}$names
set names [port_names $pins_west_middle]
set_io_pin_constraint -pin_names $names -region left:$window_low-$window_high
lappend constrained {*}$names
set names [port_names $pins_west]
set_io_pin_constraint -pin_names $names \
    -region left:$pin_corner_keepout-[expr {$die_height - $pin_corner_keepout}]
lappend constrained {*}$names

set loose {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $constrained} {
        lappend loose [$bterm getName]
    }
}
if {$loose ne {}} {
    error "ports without a pin side: $loose"
}

# FIXED PIN POSITIONS
# With a pin position file the pins keep the places of the released layout that it was written
# from, so that a release that changes no port keeps the chip's pins; the side regions above then
# serve only the check that every port has a side. Without the file, the pins are placed from
# the placement. An outline whose pin_positions_from is placement places its pins in the windows
# for the first placement, as the layout that the file was written from did, and takes the file
# from the detailed placement on.
set pins_from_file [expr {$pin_positions_file ne "" && ($pin_step eq "placement" || $pin_positions_from eq "floorplan")}]
if {!$pins_from_file} {
    place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns \
        -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks
} else {
    source $pin_positions_file
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set placed 0
    foreach row $pin_positions {
        lassign $row name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$pin_positions_file: no port $name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            lappend unplaced [$bterm getName]
        }
    }
    if {$unplaced ne {} || $placed != [llength $constrained]} {
        error "$pin_positions_file places $placed pins of [llength $constrained]; without a place: $unplaced"
    }
    puts "pins: $placed placed from $pin_positions_file"
}
