source flow/settings.tcl

# CORNERS
# Setup is judged at the slow corner and hold at the fast one. The SRAM has a typical view only,
# which stands in at both.
define_corners ss ff
read_liberty -corner ss $cell_lib
read_liberty -corner ss $sram_lib
read_liberty -corner ff $cell_lib_fast
read_liberty -corner ff $sram_lib
read_db $build_dir/7_place.odb
read_sdc $sdc_file
source flow/timing.tcl
set_clock_transition $leaf_clock_slew [all_clocks]
estimate_parasitics -placement

# REPORTS
set mode [file rootname [file tail $sdc_file]]   ;# grade and mode, such as barbtail_dir_85.func
set report_file $report_dir/place_timing_$mode.rpt
set summary [format "%s: setup %.3f ns, tns %.2f ns at ss; hold %.3f ns, tns %.2f ns at ff" $mode \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
    [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
set file [open $report_file w]
puts $file $summary
close $file
report_check_types -max_slew -max_capacitance -max_fanout -corner ss -violators >> $report_file
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $report_file
report_checks -path_delay min -corner ff -group_path_count 3 -sort_by_slack >> $report_file

set file [open $report_file]
set violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts "$summary; $violations slew, capacitance or fanout violations at ss"
