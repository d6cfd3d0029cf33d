source flow/settings.tcl

set step $::env(HANDOFF_STEP)
set def_file $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work/$step
file mkdir $work_dir

# Each corner pairs the cell view with the RC of the same side, as sign-off does.
set corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$step in [dict keys $corners]} {
    set corner $step
} else {
    set corner ss_100C_1v60
}
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEF ABSTRACT
# The met4 obstructions of the DEF are the reserved tracks themselves, kept free for the chip's
# wires. They are taken out here, or the abstract would close every track it reserves. The
# abstract obstructs every layer in full but met4, where it keeps the block's own shapes, and
# met5, where the supply straps are pins.
if {$step eq "abstract"} {
    set met4 [[ord::get_db_tech] findLayer met4]
    set spacing [$met4 getSpacing]
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $met4} {
            lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {![llength $reserved]} {
        error "the DEF has no reserved met4 tracks"
    }
    write_abstract_lef -bloat_occupied_layers $work_dir/occupied.lef
    write_abstract_lef -bloat_factor 0 $work_dir/exact.lef

    set exact [open $work_dir/exact.lef]
    set met4_lines {}
    set in_obs 0
    set layer ""
    while {[gets $exact line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_obs && $layer eq "met4" && [regexp {^\s*RECT\s} $line]} {
            lappend met4_lines $line
        }
    }
    close $exact

    # met5 is obstructed between the supply straps only, so that the straps stay open as pins.
    set occupied [open $work_dir/occupied.lef]
    set lines [split [read $occupied] "\n"]
    close $occupied
    set met5_spacing [[[ord::get_db_tech] findLayer met5] getSpacing]
    set strap_rows {}
    set layer ""
    foreach line $lines {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^\s*OBS\s*$} $line]} break
        if {$layer eq "met5" && [regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> bottom top]} {
            lappend strap_rows [list [expr {round($bottom * $dbu) - $met5_spacing}] [expr {round($top * $dbu) + $met5_spacing}]]
        }
    }
    set die [$block getDieArea]
    set met5_lines {}
    set y [$die yMin]
    foreach row [lsort -integer -index 0 $strap_rows] {
        lassign $row bottom top
        if {$bottom > $y} {
            lappend met5_lines [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double($bottom) / $dbu}]]
        }
        set y [expr {max($y, $top)}]
    }
    if {$y < [$die yMax]} {
        lappend met5_lines [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }

    set abstract [open $out_dir/barbtail_dir.lef.partial w]
    set in_obs 0
    set layer ""
    set replaced {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_obs && $layer in {met4 met5} && [regexp {^\s*RECT\s} $line]} {
            if {$layer ni $replaced} {
                puts $abstract [join [set ${layer}_lines] "\n"]
                lappend replaced $layer
            }
            continue
        }
        puts $abstract $line
    }
    close $abstract
    if {[llength $replaced] != 2 || ![llength $met4_lines] || ![llength $strap_rows]} {
        error "the abstract lacks met4 obstructions or met5 supply straps"
    }

    # Every met4 obstruction must keep the layer's spacing from every reserved wire. The keep-outs
    # are sorted into 10 um bins by x, so that each obstruction meets only its neighbours.
    set bin [expr {10 * $dbu}]
    foreach box $reserved {
        lassign $box x0 y0 x1 y1
        set keep_out [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
        for {set index [expr {($x0 - $spacing) / $bin}]} {$index <= ($x1 + $spacing) / $bin} {incr index} {
            dict lappend keep_outs $index $keep_out
        }
    }
    set clashes 0
    foreach line $met4_lines {
        lassign [lmap value [lrange [regexp -all -inline {\S+} $line] 1 4] { expr {round($value * $dbu)} }] left bottom right top
        set seen {}
        for {set index [expr {$left / $bin}]} {$index <= $right / $bin} {incr index} {
            if {![dict exists $keep_outs $index]} continue
            foreach keep_out [dict get $keep_outs $index] {
                lassign $keep_out kx0 ky0 kx1 ky1
                if {$keep_out in $seen || $left >= $kx1 || $right <= $kx0 || $bottom >= $ky1 || $top <= $ky0} continue
                lappend seen $keep_out
                if {!$clashes} {
                    puts [format "FAIL met4 obstruction (%.3f %.3f %.3f %.3f) within %.2f um of the reserved track at x = %.3f um" \
                        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
                        [expr {double($top) / $dbu}] [expr {double($spacing) / $dbu}] [expr {($kx0 + $kx1) / 2.0 / $dbu}]]
                }
                incr clashes
            }
        }
    }
    if {$clashes} {
        error "$clashes met4 obstructions of the abstract close a reserved track"
    }
    file rename -force $out_dir/barbtail_dir.lef.partial $out_dir/barbtail_dir.lef
    puts [format "abstract: %d met4 obstructions, %d reserved track pieces kept %.2f um clear, %d met5 obstructions between the straps" \
        [llength $met4_lines] [llength $reserved] [expr {double($spacing) / $dbu}] [llength $met5_lines]]
    exit
}

# PARASITICS
set spef_file $out_dir/barbtail_dir_$corner.spef
if {$step eq $corner} {
    define_process_corner -ext_model_index 0 [dict get $corners $corner]
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corners $corner].calibre
    write_spef $spef_file.partial
    file rename -force $spef_file.partial $spef_file
}
read_spef $spef_file

# CONSTRAINTS BY MODE
# The hand-off SDC of each mode is written from the slow corner, with the reference pins of the
# port budgets resolved on this layout, so that it needs neither the sign-off helper nor the
# shared file it sources.
set ::clock_tree_built 1
if {$step in {func shift}} {
    read_sdc constraints/$design.$step.sdc
    read_spef $spef_file
    write_sdc -no_timestamp $out_dir/$design.$step.sdc
    puts "sdc: $step mode written with [llength [all_clocks]] clocks"
    exit
}

# TIMING MODEL
# The model is written from a copy of the functional constraints without the driving cells,
# which would otherwise be counted into every input arc.
foreach name [list $design.func.sdc $design.common.sdc] {
    set source [open constraints/$name]
    set copy [open $work_dir/$name w]
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        if {[regexp {^\s*[^#\s].*set_driving_cell} $line]} {
            error "constraints/$name: a set_driving_cell that is not a line of its own"
        }
        puts $copy $line
    }
    close $source
    close $copy
    puts "$name: $dropped set_driving_cell lines left out"
}
read_sdc $work_dir/$design.func.sdc
read_spef $spef_file
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib.partial
file rename -force $out_dir/${design}_$corner.lib.partial $out_dir/${design}_$corner.lib
puts [format "liberty: %s with RC %s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $corner [dict get $corners $corner] [sta::worst_slack -max] [sta::worst_slack -min]]
