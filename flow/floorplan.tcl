source flow/settings.tcl
file mkdir $build_dir $report_dir

# READ DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend macros [$inst getName]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram_master, found [llength $macros]"
}

foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
lassign $die_outline die_x0 die_y0 die_x1 die_y1
lassign $core_outline core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach {name length pitch} [list "core width" $core_width $site_width "core height" $core_height $row_height \
        "core x" $core_x0 $site_width "core y" $core_y0 $row_height] {
    if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
        error "$name $length um is no whole number of $pitch um"
    }
}

initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
make_tracks

# MACRO ORIENTATION
proc pin_face {inst pattern} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
            lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [dict create \
        W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
        S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

proc choose_orientation {inst read_face select_face} {
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        if {[pin_face $inst $::sram_read_pins] eq $read_face
            && [pin_face $inst $::sram_read_select] eq $select_face} {
            return $orient
        }
    }
    error "no R90-family orientation of [$inst getName] puts $::sram_read_pins $read_face and $::sram_read_select $select_face"
}

# RESERVED TRACK PHASE
# The x of each column is moved by up to one reserved period so that every met4 pin of the
# macro keeps the most room to the reserved tracks on both of its vertical faces.
set met4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $reserved_layer]]
set track_origin [expr {double([lindex [$met4_grid getGridX] $reserved_phase]) / $dbu}]
set track_period [expr {$reserved_every * double([lindex [$met4_grid getGridX] 1] - [lindex [$met4_grid getGridX] 0]) / $dbu}]

proc met4_pin_spans {inst} {
    set spans {}
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq $::reserved_layer} {
                    set pin [$iterm getBBox]
                    lappend spans [expr {[$pin xMin] - [$box xMin]}] [expr {[$pin xMax] - [$box xMin]}]
                }
            }
        }
    }
    return $spans
}

proc track_clearance {x spans} {
    global dbu track_origin track_period reserved_width
    set worst 1e9
    foreach {low high} $spans {
        set low [expr {$x + double($low) / $dbu}]
        set high [expr {$x + double($high) / $dbu}]
        set k [expr {floor(($low - $track_origin) / $track_period)}]
        foreach track [list [expr {$track_origin + $k * $track_period}] [expr {$track_origin + ($k + 1) * $track_period}]] {
            if {$track >= $low && $track <= $high} {
                set gap 0.0
            } else {
                set gap [expr {min(abs($track - $low), abs($track - $high))}]
            }
            set worst [expr {min($worst, $gap - $reserved_width / 2)}]
        }
    }
    return $worst
}

proc best_column_x {nominal direction spans} {
    global track_period
    set best_x $nominal
    set best_gap -1e9
    for {set step 0} {$step * 0.005 < $track_period} {incr step} {
        set x [expr {round(($nominal + $direction * $step * 0.005) * 200) / 200.0}]
        set gap [track_clearance $x $spans]
        if {$gap > $best_gap + 1e-6} {
            set best_gap $gap
            set best_x $x
        }
    }
    return [list $best_x $best_gap]
}

# MACRO PLACEMENT
# Macro b*4+w holds way w of bank b, so the first four names in order are bank 0, which goes
# west, and bank 1 goes east. Each group is two columns of two, with the read face toward the
# core centre and the read select toward the channel between its rows.
set macros [lsort -dictionary $macros]
set sample [$block findInst [lindex $macros 0]]
$sample setOrient R90
set macro_width [expr {double([[$sample getBBox] dx]) / $dbu}]
set macro_height [expr {double([[$sample getBBox] dy]) / $dbu}]
set spans [met4_pin_spans $sample]

# Rows of a group sit on the met5 grid so that the lower met4 supply bands of every macro lie
# under a VSS and VDD strap pair, which is the only way the met5 grid reaches an R90 macro.
set row_pitch [expr {ceil(($macro_height + $macro_channel) / $met5_strap_pitch) * $met5_strap_pitch}]
set row_channel [expr {$row_pitch - $macro_height}]
set group_height [expr {$row_pitch + $macro_height}]
set ideal_y [expr {($core_y0 + $core_y1 - $group_height) / 2}]
set lower_y [expr {$macro_gcell_offset + round(($ideal_y - $macro_gcell_offset) / $met5_strap_pitch) * $met5_strap_pitch}]
set upper_y [expr {$lower_y + $row_pitch}]

set west_outer [best_column_x [expr {$core_x0 + $edge_channel}] 1 $spans]
set west_inner [best_column_x [expr {[lindex $west_outer 0] + $macro_width + $macro_channel}] 1 $spans]
set east_outer [best_column_x [expr {$core_x1 - $edge_channel - $macro_width}] -1 $spans]
set east_inner [best_column_x [expr {[lindex $east_outer 0] - $macro_channel - $macro_width}] -1 $spans]

# A group's face toward the centre band must not leave a narrow strip of a global routing cell
# beside the macro, since the read pins' wires crowd into it: on a compact outline a strip of
# 1.95 um at the east face overflowed in global routing three times. The face must lie within the
# allowed sliver of a routing cell's edge, free or covered, and the outline is chosen for it.
proc face_strip {face side} {
    global gcell_size
    set part [expr {$face - floor($face / $gcell_size + 1e-9) * $gcell_size}]
    set free [expr {$side eq "left" ? $part : $gcell_size - $part}]
    return [expr {min($free, $gcell_size - $free)}]
}

foreach {group face side} [list west [expr {[lindex $west_inner 0] + $macro_width}] right east [lindex $east_inner 0] left] {
    set strip [face_strip $face $side]
    if {$strip > $macro_face_sliver} {
        error [format "the %s group's face toward the band at x = %.2f um leaves %.2f um of a routing cell (at most %.2f)" \
            $group $face $strip $macro_face_sliver]
    }
}

set slots [list \
    [list [lindex $west_outer 0] $lower_y E N] [list [lindex $west_outer 0] $upper_y E S] \
    [list [lindex $west_inner 0] $lower_y E N] [list [lindex $west_inner 0] $upper_y E S] \
    [list [lindex $east_inner 0] $lower_y W N] [list [lindex $east_inner 0] $upper_y W S] \
    [list [lindex $east_outer 0] $lower_y W N] [list [lindex $east_outer 0] $upper_y W S]]

set macro_report [open $report_dir/macros.rpt w]
foreach name $macros slot $slots {
    lassign $slot x y read_face select_face
    set inst [$block findInst $name]
    set orient [choose_orientation $inst $read_face $select_face]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts $macro_report [format "%-50s %9.3f %9.3f %s" $name $x $y $orient]
}
puts $macro_report [format "track clearance %.3f %.3f %.3f %.3f um" \
    [lindex $west_outer 1] [lindex $west_inner 1] [lindex $east_inner 1] [lindex $east_outer 1]]
puts $macro_report [format "row channel %.2f um, group height %.2f um" $row_channel $group_height]
close $macro_report

# CHANNEL BLOCKAGES
# Soft blockages keep the global placer out of the channels. Repair buffers, such as the
# ones on the read data, may still be put there.
proc soft_blockage {x0 y0 x1 y1} {
    global block dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

set group_top [expr {$lower_y + $group_height}]
set west_left [lindex $west_outer 0]
set west_right [expr {[lindex $west_inner 0] + $macro_width}]
set east_left [lindex $east_inner 0]
set east_right [expr {[lindex $east_outer 0] + $macro_width}]
soft_blockage $core_x0 $lower_y $west_left $group_top
soft_blockage [expr {$west_left + $macro_width}] $lower_y [lindex $west_inner 0] $group_top
soft_blockage $west_left [expr {$lower_y + $macro_height}] $west_right $upper_y
soft_blockage $east_right $lower_y $core_x1 $group_top
soft_blockage [expr {$east_left + $macro_width}] $lower_y [lindex $east_outer 0] $group_top
soft_blockage $east_left [expr {$lower_y + $macro_height}] $east_right $upper_y

# ROWS AND TAPS
# Every face of the macro carries pins, so the rows run up to the macros without a halo and
# the read buffers can sit next to dout1.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x 0 -halo_width_y 0

# PINS
set pin_step floorplan
source flow/pins.tcl

# REPORT
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "utilization %.2f %% (plan %.0f %%)" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * $target_utilization}]]
close $report

write_def $build_dir/$design.floorplan.def
write_db $build_dir/1_floorplan.odb
