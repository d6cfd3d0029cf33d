# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK PORTS
# A clock buffer of the chip's tree drives clk and ring_clk, not a data driver, so this line
# takes the place of the buf_2 above on both ports in every mode.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SLEW LIMIT
# The SRAM address and mask pins carry a Liberty limit of 0.04 ns that no cell can drive. OpenSTA takes
# a slew limit for the whole design only, so these pins are held to this value instead (half the
# cells' own 1.5 ns), and sign-off lists them as macro pin exceptions.
set_max_transition 0.75 [current_design]

# SLICE STRAP
# slice_id is tied to a constant on the chip and may change only while both resets are low, so it
# has no timing relation to either clock. Like the resets it is bounded instead of timed.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports slice_id]
# A strap that holds while the logic runs has no hold relation to either clock.
set_false_path -hold -from [get_ports slice_id]
