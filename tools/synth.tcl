set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# The first Liberty file sets the units, so the SRAM view comes last.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# CELL CHOICE
# Scan flip-flops, enable flip-flops and clock gates are left to the scan swap and to the RTL
# wrappers, so that every mapped register has a plain scan twin. and2_0 broke npc.2 beside buf_1
# in the routed design.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# REGISTERS
# Every register of the RTL keeps its own flip-flop under its own name and polarity, so that the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) {*}$::env(SYNTH_RTL)
link_design
set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*" *]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_netlist $out/$::env(SYNTH_TOP).v
