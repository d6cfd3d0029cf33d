set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set netlist $::env(TIMING_NETLIST)
set sdc $::env(TIMING_SDC)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $netlist
link_design barbtail_dir
read_sdc $sdc

# BUFFERING
# Synthesis leaves high-fanout nets to the layout. They are buffered here without placement,
# so wires stay ideal and the figures say nothing about distance.
initialize_floorplan -utilization 45 -aspect_ratio 0.714 -core_space 10 -site unithd
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd1_1}
set_max_fanout 16 [current_design]
repair_design

# SETUP AT SS
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3
report_checks -path_delay max -group_path_count 40 -format end -digits 3
