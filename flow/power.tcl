source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/3_rules.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# STRAP POSITIONS
# met4 straps stand halfway between two reserved tracks. Each met5 pair lies over the vssd1 and
# vccd1 met4 bands along the lower edge of a macro row. Note that the offset of add_pdn_stripe
# places the centre of the first strap, not its edge.
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $reserved_layer]]
set track_x [$tracks getGridX]
set track_period [expr {$reserved_every * double([lindex $track_x 1] - [lindex $track_x 0]) / $dbu}]
set first_track [expr {double([lindex $track_x $reserved_phase]) / $dbu}]
set met4_pitch [expr {$met4_strap_period * $track_period}]
set met4_centre [expr {$first_track + $track_period / 2}]
set met4_offset [expr {fmod($met4_centre - $core_x0, $met4_pitch)}]
if {$met4_offset < 0} {
    set met4_offset [expr {$met4_offset + $met4_pitch}]
}
set met4_spacing [expr {$met4_strap_gap * $track_period - $met4_strap_width}]

set vss_centre [expr {$macro_gcell_offset + $sram_ring_vss_offset}]
set met5_offset [expr {fmod($vss_centre - $core_y0, $met5_strap_pitch)}]
if {$met5_offset < 0} {
    set met5_offset [expr {$met5_offset + $met5_strap_pitch}]
}
set met5_spacing [expr {$sram_ring_vdd_offset - $sram_ring_vss_offset - $met5_strap_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_pitch \
    -offset $met4_offset -spacing $met4_spacing -starts_with POWER
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset $met5_offset -spacing $met5_spacing -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -failed_via_report $report_dir/power_failed_vias.rpt

# RAILS AT MACRO EDGES
# The rail on the row boundary above a macro row overlaps the macros' top edges by 0.38 um, and
# the grid may start it inside a macro's outline, too close to the macro's own met1. Each rail
# end inside a macro is cut back to the macro's side.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rail_layer [[ord::get_db_tech] findLayer met1]
set trimmed 0
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $rail_layer} {
                continue
            }
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
                    continue
                }
                set left [$shape xMin]
                set right [$shape xMax]
                if {$left >= $x0 && $right > $x1} {
                    set left $x1
                } elseif {$right <= $x1 && $left < $x0} {
                    set right $x0
                } else {
                    error "a $net rail crosses macro outline $box"
                }
                odb::dbSBox_create $swire $rail_layer $left [$shape yMin] $right [$shape yMax] [$shape getWireShapeType]
                odb::dbSBox_destroy $shape
                incr trimmed
                break
            }
        }
    }
}
puts "rail ends cut back at macro outlines: $trimmed"

# CHECKS
check_power_grid -net $power_net -floorplanning -error_file $report_dir/power_${power_net}.rpt
check_power_grid -net $ground_net -floorplanning -error_file $report_dir/power_${ground_net}.rpt

set report [open $report_dir/power.rpt w]
puts $report [format "met4 straps %.2f um wide, pitch %.2f um, first VDD centre %.3f um" \
    $met4_strap_width $met4_pitch [expr {$core_x0 + $met4_offset}]]
puts $report [format "met5 straps %.2f um wide, pitch %.2f um, first VSS centre %.3f um" \
    $met5_strap_width $met5_strap_pitch [expr {$core_y0 + $met5_offset}]]
close $report

# FEED POINTS
# The chip reaches the grid only at the ends of the met5 straps on the west and east edges, so
# sign-off feeds it there, one point per strap end. The fragment is committed beside the
# sign-off configuration and must equal this one.
set die [$block getDieArea]
set sources [open $build_dir/$design.power.toml w]
puts $sources "# Written by flow/power.tcl: the met5 strap ends on the west and east die edges."
puts $sources "\[power\]"
foreach net [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $grid_only_layer} {
                continue
            }
            set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$shape xMin] == $edge || [$shape xMax] == $edge} {
                    lappend points [list [expr {double($edge) / $dbu}] $y]
                }
            }
        }
    }
    if {$points eq {}} {
        error "no $grid_only_layer strap of $net reaches the die edge"
    }
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
    puts $sources "sources.$net = \["
    foreach point $points {
        puts $sources [format {    ["%s", %.3f, %.3f],} $grid_only_layer {*}$point]
    }
    puts $sources "\]"
}
close $sources

write_db $build_dir/4_power.odb
