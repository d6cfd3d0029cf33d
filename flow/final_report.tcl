source flow/settings.tcl

# CORNERS
# Setup at the slow corner with the maximum-RC extraction, hold at the fast one with the minimum.
# One session holds both, which on this layout gave the same figures as one session a corner.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $sram_lib
read_db $build_dir/12_final.odb
# The parasitics come before the constraints, which pick the port budgets' reference pins from
# the clock arrivals on the extracted wires.
read_spef -corner slow $build_dir/$design.final.slow.spef
read_spef -corner fast $build_dir/$design.final.fast.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/timing.tcl

# REPORTS
set mode [file rootname [file tail $sdc_file]]   ;# grade and mode, such as barbtail_dir_85.func
set report_file $report_dir/final_timing_$mode.rpt
set summary [format "%s: setup %.3f ns, tns %.2f ns at ss; hold %.3f ns, tns %.2f ns at ff" $mode \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
set file [open $report_file w]
puts $file $summary
close $file
report_check_types -max_slew -max_capacitance -max_fanout -corner slow -violators >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $report_file
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack >> $report_file

set file [open $report_file]
set violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts "$summary; $violations violations listed"
