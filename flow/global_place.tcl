source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/4_power.odb
read_sdc $sdc_file
source flow/timing.tcl

# IDEAL CLOCKS
# Until the tree is built, every register would see the slew of one unbuffered clock net, about
# 1.6 ns, which also follows the clock port's driver. The registers get the leaf slew instead.
set_clock_transition $leaf_clock_slew [all_clocks]

set block [ord::get_db_block]
set_placement_padding -masters [[odb::dbStringProperty_find $block padded_masters] getValue] \
    -left $pad_sites -right $pad_sites

# FIRST PLACEMENT
# The queues of each core are guided only by its pins on the north or south edge. Regions
# that held their registers in the bands beside the macros crowded the band edges and cost
# about 3 ns of slack once the nets were routed globally. Scan inputs are still open here,
# and the chains are stitched from these places.
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place_timing.rpt
report_tns >> $report_dir/global_place_timing.rpt

write_db $build_dir/5_global.odb
