# Functional mode of both speed grades. The grade's own file (barbtail_dir.func.sdc for the
# 78 MHz product, barbtail_dir_85.func.sdc for the 85 MHz grade) sets the clock period and the
# two channel budgets once, in func_clock_period, core_channel_budget and l2_channel_budget, and
# then reads this file.

# CLOCKS
create_clock -name clk -period $func_clock_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# With test_mode low the clock mux passes ring_clk alone and the reset synchronizers are in use.
# Only one clock reaches the mux output in each mode, and no generated clock is defined there.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] barbtail_dir.common.sdc]

# CORE CHANNELS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$core_clock -max $core_channel_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $core_channel_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# L2 CHANNEL
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_clock -max $l2_channel_budget $l2_inputs
set_input_delay {*}$core_clock -min 0.0 $l2_inputs
set_output_delay {*}$core_clock -max $l2_channel_budget $l2_outputs
set_output_delay {*}$core_clock -min 0.0 $l2_outputs

# SCAN PORTS
# The chains are idle in this mode. A short delay keeps their ends constrained without binding
# where the last flip-flops are placed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 4.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 4.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# REGISTER RING
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in*]
set ring_outputs [get_ports ring_out*]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# CLOCK CROSSINGS
# Ring registers reach the core copy by a toggle handshake, and the data is held until the
# toggle has passed two synchronizer stages. The paths are bounded, not timed to either clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Error counters and the reload request go back to the ring by the same handshake.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between unrelated clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
# Both resets are asserted asynchronously and released through two-stage synchronizers, so the
# ports have no input delay and are bounded instead.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
