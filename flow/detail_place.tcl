source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/6_stitch.odb
file delete $build_dir/$design.place.def $build_dir/$design.place.v

set failures {}

# CONSTRAINTS
# Any message from the constraints fails the stage, because a name that matches nothing
# leaves a path untimed without any other sign.
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_messages]
if {$sdc_warnings > 0} {
    lappend failures "$sdc_warnings messages while reading $sdc_file"
}
source flow/timing.tcl

# IDEAL CLOCKS
# Until the tree is built, every register would see the slew of one unbuffered clock net, about
# 1.6 ns, which also follows the clock port's driver. The registers get the leaf slew instead.
set_clock_transition $leaf_clock_slew [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [[odb::dbStringProperty_find $block padded_masters] getValue] \
    -left $pad_sites -right $pad_sites

# PINS AND PLACEMENT
# The scan pins now have loads, so every pin is placed again from the first placement.
set pin_step placement
source flow/pins.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

source flow/reset_tree.tcl

# REPAIR AND LEGALIZATION
# Case analysis holds the test ports in every mode, and repair leaves the net of a held port
# with all its loads. The ports are freed while repair builds their buffer trees, and the
# constraints are read again before timing.
unset_case_analysis [get_ports $test_ports]

# In shift mode the ring clock port is not a clock, and its net from the west pin to the ring
# clock mux is timed as data. A clock buffer beside the pin drives that net.
set ring_pin [$block findBTerm $ring_clock_port]
set pin_box [[lindex [$ring_pin getBPins] 0] getBBox]
set buffer_x [expr {double([$pin_box xMax]) / $dbu + $port_buffer_inset}]
set buffer_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
insert_buffer -net $ring_clock_port -buffer_cell $port_clock_buffer -location [list $buffer_x $buffer_y] \
    -buffer_name ${ring_clock_port}_port_buffer -net_name ${ring_clock_port}_port
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
improve_placement

# Legalization and the wire-length passes stretch some repaired nets again, so the repair
# runs once more on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

# SPARE CELLS
# They go in after the last legalization, into free sites, so that the placement of the
# logic does not depend on them.
source flow/spares.tcl
global_connect
check_placement -verbose -report_file_name $report_dir/placement_faults.rpt

# TEST PORT TREES
estimate_parasitics -placement
tee -quiet -variable free_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits_file [open $report_dir/test_port_limits.rpt w]
puts $limits_file "slew, capacitance and fanout with $test_ports switching"
puts -nonewline $limits_file $free_limits
close $limits_file
set free_violations [regexp -all {\(VIOLATED\)} $free_limits]
if {$free_violations > 0} {
    lappend failures "$free_violations slew, capacitance or fanout violations with $test_ports switching"
}
read_sdc $sdc_file
set_clock_transition $leaf_clock_slew [all_clocks]

# MACROS
set macro_boxes {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        lappend failures "macro $name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macro_boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$open_supplies < 20} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins are not on their net"
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt} message]} {
        lappend failures "power grid $net: $message"
    }
}

# CONSTRAINT CHECKS
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set setup_file [open $report_dir/check_setup.rpt w]
puts -nonewline $setup_file $setup_messages
close $setup_file

# The spare flip-flops have their clock pins tied low on purpose, and the timer lists them as
# unclocked. A register whose clock pin holds a constant is therefore left out of that warning,
# and the warning fails only for the others.
set warnings {}
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: (.*)$} $line -> what]} {
        lappend warnings [list $what {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $warnings ne {}} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
    } elseif {[regexp {^\S} $line]} {
        lappend failures "check_setup: unread line: $line"
    }
}
foreach warning $warnings {
    lassign $warning what pins
    if {[string match "*unclocked register/latch pins*" $what]} {
        set loose [lmap pin $pins {expr {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1} ? [continue] : $pin}}]
        puts "unclocked register clock pins: [llength $pins], [expr {[llength $pins] - [llength $loose]}] of them tied"
        if {$loose eq {}} {
            continue
        }
        set what "[llength $loose] unclocked register/latch pins not tied: [lrange $loose 0 4]"
    }
    lappend failures "check_setup: $what"
}

# TIMING
estimate_parasitics -placement
set timing_file $report_dir/place_timing.rpt
report_worst_slack -max > $timing_file
report_tns >> $timing_file
report_design_area >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $timing_file
report_checks -path_delay min -group_path_count 3 >> $timing_file
set worst [sta::worst_slack -max]
puts [format "placed worst setup slack %.3f ns (target %.2f ns)" $worst $wns_limit]

# OUTPUTS
# A placement that fails its checks is kept for inspection under another name only.
if {$failures ne {}} {
    write_def $build_dir/$design.place.failed.def
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "placement checks failed: [llength $failures]"
}
write_def $build_dir/$design.place.def
write_verilog -remove_cells [list $tap_master] $build_dir/$design.place.v
write_db $build_dir/7_place.odb
