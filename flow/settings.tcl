# DESIGN AND INPUTS
set design barbtail_dir
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/${design}_85.func.sdc"}]   ;# the layout closes at the 85 MHz grade
set kit_views [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/kit"}]
set report_dir $build_dir/reports

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $kit_views/sky130_fd_sc_hd_merged.lef         ;# copy with the cells' hidden mcon cuts in their pins
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib_fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $kit_views/$sram_master.lef                 ;# copy with input gate areas
set sram_lib $kit_views/${sram_master}_TT_1p8V_25C.lib   ;# copy without the 0.04 ns pin slew limit
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# and2_0 broke npc.2 twice beside buf_1 in the first sign-off of the routed design.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__and2_0
}

# FLOORPLAN
# The outline and what follows from it are set per outline: flow/outline_full.tcl for the
# product and the 85 MHz grade, flow/outline_compact.tcl for the compact derivative.
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "full"}]
source flow/outline_$outline.tcl
set aspect_ratio 1.4             ;# core width / height
set macro_channel 60.0           ;# least channel between macros and at pin faces
set edge_channel 60.0            ;# core edge to the outer pin face of each group
set tap_distance 14
set sram_read_pins dout1*
set sram_read_select csb1        ;# faces the middle channel of its group
set macro_gcell_offset 0.8       ;# lower macro edge above a 6.9 um gcell line
set gcell_size 6.9               ;# global routing cell, counted from the die origin
set macro_face_sliver 0.9        ;# um of a routing cell beside a band face, free or covered

# PINS
set pin_layer_ns met2
set pin_layer_we met3
set pins_north {core0_* core1_* core2_*}
set pins_south {core3_* core4_* core5_*}
set pins_east {l2_*}
set pins_west_middle {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
set pins_west {scan_in* scan_out* scan_en test_mode slice_id}
set west_east_pin_span 240.0     ;# pins of the middle window, centred on the core
set pin_corner_keepout 120.0

# MANUFACTURING RULES
set reserved_layer met4
set reserved_every 4             ;# one track in four
set reserved_phase 0             ;# index mod 4 of the reserved tracks, counted from the die edge
set reserved_width 0.30          ;# a minimum-width wire of the chip's own routing
set pad_min_signal_pins 5
set pad_sites 1
set clock_trunk_layers met3-met4
# A trunk shape below met3 is pin access when it lies within this reach of a pin of its net. The
# li1 pin is left through mcon, met1 and via1, and a met2 stub (vertical) runs to a via2 on a met3
# track (horizontal, 0.68 um pitch). From a pin edge halfway between two tracks the third track
# lies 0.34 + 2 x 0.68 = 1.70 um away, and met2 ends 0.185 um beyond the via2 centre (half the
# 0.2 um cut and the 0.085 um end enclosure), 1.885 um in all, rounded up. The stub may thus pass
# the two nearest tracks, which a wire on one of them and the wide spacing of the upper trunk
# levels can both take.
set clock_pin_access_reach 2.0
set signal_layers met1-met4
set grid_only_layer met5

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_period 14         ;# in reserved-track periods
set met4_strap_gap 7             ;# VDD to VSS, in reserved-track periods
set met5_strap_width 1.6
set met5_strap_pitch 27.6        ;# four gcells, so every macro row keeps its gcell offset
set sram_ring_vdd_offset 5.63    ;# centre of the lower vccd1 met4 band of an R90 macro
set sram_ring_vss_offset 2.23

# PLACEMENT
set place_seed 1
set max_displacement 300
set port_clock_buffer sky130_fd_sc_hd__clkbuf_8
set port_data_buffer sky130_fd_sc_hd__buf_4
set port_buffer_pattern {*__buf_* *__clkbuf_*}
set port_buffer_inset 20.0      ;# pin to buffer, in um

# SPARE CELLS
set spare_cells 350             ;# about 1 % of the standard cells
set spare_margin 20.0           ;# half side of the free square round each group, in um
set spare_groups {
    {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
     sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4
     sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__dfrtp_2}
    {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
     sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_4
     sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__clkbuf_8}
}

# SCAN
set scan_chains 8
set scan_balance 0.05
set scan_enable_port scan_en
set scan_swap_cells {*__df* *__edf* *__dlclkp*}
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set sync_first_stage {*.u_stage0}   ;# first flop of every synchronizer
set core_clock_port clk
set ring_clock_port ring_clk         ;# drives the ring clock mux
set test_ports {scan_en test_mode}   ;# held by case analysis in every mode
set mode_port test_mode              ;# low in function, high in shift

# TIMING
set wns_limit -0.64
set leaf_clock_slew 0.15         ;# ns, ideal register clock slew before the tree is built

# CLOCK TREE
set clock_buffer_pattern *__clkbuf_*
set clock_buffer_largest sky130_fd_sc_hd__clkbuf_16   ;# a late branch's buffer is upsized to this in the ECO
set clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16    ;# every level above the leaves
set clock_gate_pattern *__sdlclkp_*
set leaf_slew_aim 0.22           ;# ns at ss on the estimate, register clock pins
set leaf_slew_ceiling 0.23       ;# ns at ss on routed wires; above it the ECO upsizes the leaf (0.138 ns at tt)
set sink_cluster_size 48
set gate_copy_size 48            ;# registers behind one copy of a clock gate, as a leaf
set gate_copy_span 350           ;# um, width plus height of the registers behind one copy
set gate_copy_cell sky130_fd_sc_hd__sdlclkp_2
set skew_limit 0.6
set setup_margin 0.6             ;# estimates read up to 0.6 ns better than the maximum-RC extraction
set hold_margin 0.08             ;# ns at ff, for the change from estimated to extracted wires
set eco_setup_margin 0.03        ;# on extracted wires
set eco_hold_margin 0.02
set eco_slew_margin 5            ;# percent of each slew limit kept in hand on routed wires

# ROUTING
set antenna_iterations 5
set antenna_margin 30            ;# percent below the rule's ratio
set route_iterations 64
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set extraction_rules_slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules_fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# TOOL OPTIONS
# Options that only the installed router takes stay with its make include, which names the
# file in FLOW_TOOL_OPTIONS. Without it every stage runs on plain commands.
set cts_options {}
set global_route_options {}
set repair_options {}
# Keeps nets on a range of routing layers. The plain router has no such setting per net, so the
# trunks then follow the signal range, which the rule report fails.
proc keep_nets_on_layers {layers nets} {
    puts "WARNING: no per-net routing layers in this router; [llength $nets] nets keep the signal layers"
}
# Options that put nets ahead of the others in detailed routing. The plain router has none, and
# the nets take their turn.
proc route_first_options {nets} {
    return {}
}
# Mends the violations that a route left and returns the count left. The plain router has no such
# step, and the violations stay for the checks to find.
proc mend_routing {} {
    puts "WARNING: no step that mends a route in this router"
    return unknown
}
# The repair of the resets' bound in shift runs at the repair's own price of area.
proc reset_bound_repair_begin {} {}
proc reset_bound_repair_end {} {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
    source $::env(FLOW_TOOL_OPTIONS)
}
