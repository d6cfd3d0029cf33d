source flow/settings.tcl

set step $::env(HANDOFF_STEP)
set def_file $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work/$step
file mkdir $work_dir

# STEP
# abstract, spef-CORNER, sdc-MODE or model-MODE-CORNER. The SDC of a mode is written at the slow corner.
if {![regexp {^(abstract|spef|sdc|model)(?:-([a-z]+(?:_\d+)?))?(?:-(\w+))?$} $step -> view mode corner]} {
    error "unknown hand-off step '$step'"
}
if {$corner eq ""} {
    set corner ss_100C_1v60
}

# A speed grade's mode carries its frequency (func_85). Its constraints and views take the
# grade's configuration name (barbtail_dir_85.func.sdc), while the cell stays barbtail_dir.
set configuration $design
set sdc_mode $mode
if {[regexp {^([a-z]+)_(\d+)$} $mode -> sdc_mode grade]} {
    set configuration ${design}_$grade
}
set view_sdc $configuration.$sdc_mode.sdc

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
if {![dict exists $corners $corner]} {
    error "unknown corner '$corner'"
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
if {$view eq "abstract"} {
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
set spef_file $out_dir/${design}_$corner.spef
if {$view eq "spef"} {
    # The flow's extraction session, which gives the cuts the kit's resistance as sign-off does
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_RULES) $rules_dir/rules.openrcx.sky130A.[dict get $corners $corner].calibre
    set ::env(EXTRACT_SPEF) $spef_file
    file delete $spef_file
    if {[catch {exec openroad -no_init -exit -threads 1 flow/extract.tcl >& $work_dir/extract.log}] || ![file exists $spef_file]} {
        error "extraction at $corner failed, see $work_dir/extract.log"
    }
    read_spef $spef_file

    # CLOCK PORTS
    # The load of each clock port (pins and wire to the root buffer) and the transition that the
    # chip's clock buffer of the constraints gives there, at this corner. The models take the
    # transition in place of the driving cell.
    set drivers 0
    set common [open constraints/$design.common.sdc]
    foreach line [split [read $common] "\n"] {
        if {[regexp {^\s*set_driving_cell\s.*\[get_ports \{?([^\]\}]*)\}?\]\s*$} $line -> names]
                && [llength $names] && [llength [lsearch -all -inline -not -regexp $names "^($core_clock_port|$ring_clock_port)\$"]] == 0} {
            eval $line
            incr drivers
        }
    }
    close $common
    if {$drivers != 1} {
        error "$design.common.sdc: $drivers set_driving_cell lines for the clock ports alone, not one"
    }
    set ports [open $work_dir/clock_ports.tsv.partial w]
    puts $ports "port\tpin_load_pf\twire_load_pf\ttransition_rise_ns\ttransition_fall_ns"
    foreach clock [list $core_clock_port $ring_clock_port] {
        with_output_to_variable net_report [list report_net -digits 5 $clock]
        if {![regexp {Pin capacitance:\s*(\S+)} $net_report -> pin_load] || ![regexp {Wire capacitance:\s*(\S+)} $net_report -> wire_load]} {
            error "no load in the report of net $clock"
        }
        set pin [sta::get_port_pin [get_ports $clock]]
        puts $ports [format "%s\t%s\t%s\t%.5f\t%.5f" $clock $pin_load $wire_load \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
    close $ports
    file rename -force $work_dir/clock_ports.tsv.partial $work_dir/clock_ports.tsv
    puts "spef: $corner with RC [dict get $corners $corner] and the kit's via resistance, [llength [get_nets *]] nets"
    exit
}
read_spef $spef_file

# CONSTRAINTS BY MODE
# The hand-off SDC is the mode's own file with every sourced file inlined, each plain value
# written where it is used and the port budgets' reference pins resolved on this layout, so that
# it needs neither the sign-off helper nor a second file. Comments are kept, since every
# exception carries its reason.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing group_path
}

proc reference_options {options} {
    set words {}
    foreach {flag value} $options {
        if {$flag eq "-reference_pin"} {
            lappend words $flag "\[get_pins {[get_full_name $value]}\]"
        } else {
            lappend words $flag $value
        }
    }
    join $words
}

# A variable is set once. A plain value named in overrides is replaced by the value given there.
proc standalone_lines {path} {
    global sdc_commands resolved overrides overridden
    set file [open $path]
    set lines {}
    foreach line [split [string trimright [read $file] "\n"] "\n"] {
        if {[regexp {^\s*(#.*)?$} $line]} {
            lappend lines $line
            continue
        }
        if {[regexp {^\s*source\s+(.+?)\s*$} $line -> target]} {
            if {[string match */signoff/sdc.tcl $target]} {
                uplevel #0 [list source $target]
                lappend lines "# The clock tree is built: clocks are propagated, and each budget counts from a register clock pin"
                lappend lines "# at the mean arrival of its clock."
                lappend lines "set_propagated_clock \[all_clocks\]"
            } else {
                lappend lines {*}[standalone_lines [subst [string map [list {[info script]} [list $path]] $target]]]
            }
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+(.*?)\s*$} $line -> name value]} {
            if {[info exists resolved($name)]} {
                error "$path: '$line' sets \$$name a second time"
            }
            if {[regexp {^\[(.*)\]$} $value -> body]} {
                if {[regexp {^at_mean_arrival\s+(\S+)$} $body -> clock]} {
                    set resolved($name) [reference_options [::at_mean_arrival $clock]]
                    lappend ::references $resolved($name)
                } else {
                    set resolved($name) "\[$body\]"
                }
            } elseif {[regexp {^[\w.+-]+$} $value]} {
                if {[dict exists $overrides $name]} {
                    set value [dict get $overrides $name]
                    lappend overridden $name
                }
                set resolved($name) $value
            } else {
                error "$path: '$line' sets \$$name to neither a plain value nor a command"
            }
            continue
        }
        set expanded ""
        set next 0
        foreach {whole name} [regexp -all -inline -indices {(?:\{\*\})?\$(\w+)} $line] {
            set name [string range $line {*}$name]
            if {![info exists resolved($name)]} {
                error "$path: '$line' uses \$$name, which no plain set defines"
            }
            append expanded [string range $line $next [expr {[lindex $whole 0] - 1}]] $resolved($name)
            set next [expr {[lindex $whole 1] + 1}]
        }
        set line [append expanded [string range $line $next end]]
        if {![regexp {^\s*(\S+)} $line -> command] || $command ni $sdc_commands} {
            error "$path: '$line' is not a plain SDC command"
        }
        lappend lines $line
    }
    close $file
    return $lines
}

set ::clock_tree_built 1
set references {}
set overrides {}
set overridden {}
if {$view eq "sdc"} {
    read_sdc constraints/$view_sdc
    set sdc [open $out_dir/$view_sdc.partial w]
    puts $sdc [join [standalone_lines constraints/$view_sdc] "\n"]
    close $sdc
    file rename -force $out_dir/$view_sdc.partial $out_dir/$view_sdc
    puts "sdc: $mode written with [llength [all_clocks]] clocks, port budgets counted from [llength $references] reference pins"
    if {$configuration eq $design} {
        exit
    }

    # GRADE AT THE PRODUCT'S BUDGETS
    # A chip that keeps the product's channel budgets times the grade with them. This copy of the
    # grade's SDC takes every *_budget value from the product's file. It feeds the interface slack
    # report and is no hand-off view.
    set product [open constraints/$design.$sdc_mode.sdc]
    foreach line [split [read $product] "\n"] {
        if {[regexp {^\s*set\s+(\w+_budget)\s+([\w.+-]+)\s*$} $line -> name value]} {
            dict set overrides $name $value
        }
    }
    close $product
    array unset resolved
    set references {}
    set lines [standalone_lines constraints/$view_sdc]
    set missing {}
    foreach name [dict keys $overrides] {
        if {$name ni $overridden} {
            lappend missing $name
        }
    }
    if {![dict size $overrides]} {
        error "$design.$sdc_mode.sdc sets no *_budget value"
    }
    if {[llength $missing]} {
        error "$view_sdc never sets [join $missing {, }], which $design.$sdc_mode.sdc sets"
    }
    set budget_sdc $work_dir/$configuration.$sdc_mode.product_budgets.sdc
    set sdc [open $budget_sdc.partial w]
    puts $sdc "# $view_sdc with the channel budgets of $design.$sdc_mode.sdc, for the interface slack report only"
    puts $sdc [join $lines "\n"]
    close $sdc
    file rename -force $budget_sdc.partial $budget_sdc
    puts "sdc: $mode at the product's budgets ([join [lmap {name value} $overrides {list $name $value}] {, }]) in $budget_sdc"
    exit
}

# TIMING MODELS
# The models are written from the hand-off SDC without its driving cells, which would otherwise be
# counted into every input arc and the clock insertion delay. A set_input_transition stays, and the
# clock ports get the transition of their driver (below).
set source [open $out_dir/$view_sdc]
set copy [open $work_dir/$view_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    if {[regexp {^\s*[^#\s].*set_driving_cell} $line]} {
        error "$view_sdc: a set_driving_cell that is not a line of its own"
    }
    puts $copy $line
}
close $source
# The clock ports keep the transition of the chip's clock buffer, measured in this corner's SPEF
# session, so that insertion counts from the pin as the chip's tree drives it.
set clock_ports [open $out_dir/work/spef-$corner/clock_ports.tsv]
gets $clock_ports
set transitions 0
puts $copy "\n# CLOCK PORT TRANSITION\n# The transition that the constraints' clock buffer gives at each clock pin at $corner, in place of\n# its driving cell, which the models leave out."
while {[gets $clock_ports line] >= 0} {
    lassign [split $line "\t"] port pin_load wire_load rise fall
    puts $copy [format "set_input_transition -rise %.5f \[get_ports {%s}\]" $rise $port]
    puts $copy [format "set_input_transition -fall %.5f \[get_ports {%s}\]" $fall $port]
    incr transitions
}
close $clock_ports
close $copy
if {$transitions != 2} {
    error "clock_ports.tsv at $corner gives $transitions clock ports, not two"
}
read_sdc $work_dir/$view_sdc

# The writer sets the derates aside and gives each output the latest path alone. Its model is the
# starting point of both models, and the figures below are what the rewrite puts into them.
write_timing_model -library_name ${configuration}_${sdc_mode}_$corner -cell_name $design $work_dir/writer.lib

set figures [open $work_dir/port_timing.tsv.partial w]
puts $figures "figure\tport\tclock\tedge\ttransition\tvalue_ns"

# Clock and edge (rise or fall) of a path's launching or capturing clock, from the path's tag
proc launch_clock {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} {
        return {}
    }
    list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

# SETUP AND HOLD
# Timed with the SDC's derates in force, as sign-off times the block: setup from the latest data
# against the earliest capture clock, hold from the earliest data against the latest. No
# cell-delay derate at the chip reaches a check arc, so the block's own derate has to be in it.
# Paths under a maximum delay (resets, slice_id) count as the writer counts them. Up to 1000
# endpoints are looked at, since the worst slack need not give the largest figure of a clock.
set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set checked 0
foreach name $inputs {
    set port [get_ports $name]
    set found 0
    foreach transition {rise fall} {
        foreach {side figure} {max setup min hold} {
            set values {}
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} {
                    continue
                }
                set path [$path_end path]
                set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                if {$side eq "max"} {
                    set value [expr {$delay - $latency + [$path_end margin]}]
                } else {
                    set value [expr {$latency - $delay + [$path_end margin]}]
                }
                set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set key [list [get_name [$path_end target_clk]] $edge]
                if {![dict exists $values $key] || $value > [dict get $values $key]} {
                    dict set values $key $value
                }
            }
            dict for {key value} $values {
                puts $figures [format "%s\t%s\t%s\t%s\t%s\t%.6f" $figure $name {*}$key $transition [expr {$value * 1e9}]]
                set found 1
            }
        }
    }
    incr checked $found
}

# CLOCK TO OUTPUT
# The latest and earliest arrival at each output for a clock edge at the clock port, rise and fall
# apart, and the port's slew in the late and the early analysis, all without derates, since the
# chip derates these arcs as any cell's.
unset_timing_derate
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set timed 0
foreach name $outputs {
    set port [get_ports $name]
    set values {}
    foreach transition {rise fall} {
        foreach {side figure} {max latest min earliest} {
            foreach path_end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 50 -endpoint_path_count 8] {
                set launch [launch_clock [[$path_end path] start_path]]
                if {[$path_end is_unconstrained] || ![llength $launch]} {
                    continue
                }
                lassign $launch clock edge
                set waveform [[lindex [get_clocks $clock] 0] waveform]
                set value [expr {[$path_end data_arrival_time] - [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]}]
                set key [list $figure $clock $edge $transition]
                if {![dict exists $values $key] || ($side eq "max") == ($value > [dict get $values $key])} {
                    dict set values $key $value
                }
            }
        }
    }
    dict for {key value} $values {
        lassign $key figure clock edge transition
        puts $figures [format "%s\t%s\t%s\t%s\t%s\t%.6f" $figure $name $clock $edge $transition [expr {$value * 1e9}]]
    }
    if {[dict size $values]} {
        incr timed
        # The port's slew of the early (min) and late (max) analysis, in ns already
        foreach transition {rise fall} {
            foreach {side figure} {max latest_slew min earliest_slew} {
                puts $figures [format "%s\t%s\t-\t-\t%s\t%.6f" $figure $name $transition [get_property $port slew_${side}_$transition]]
            }
        }
    }
}
close $figures
file rename -force $work_dir/port_timing.tsv.partial $work_dir/port_timing.tsv
puts [format "liberty: %s at %s with RC %s, %d set_driving_cell lines left out, %d of %d inputs checked, %d of %d outputs timed" \
    $mode $corner [dict get $corners $corner] $dropped $checked [llength $inputs] $timed [llength $outputs]]
