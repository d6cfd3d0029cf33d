# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# With test_mode high the clock mux drives the ring domain from clk, and every chain shifts on
# one clock. ring_clk is not used.
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] barbtail_dir.common.sdc]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 10.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# CORE AND L2 CHANNELS
set channel_inputs [get_ports -filter "direction == input" {core* l2_*}]
set channel_outputs [get_ports -filter "direction == output" {core* l2_*}]
set_input_delay {*}$core_clock -max 5.8 $channel_inputs
set_input_delay {*}$core_clock -min 0.0 $channel_inputs
set_output_delay {*}$core_clock -max 5.8 $channel_outputs
set_output_delay {*}$core_clock -min 0.0 $channel_outputs

# REGISTER RING
# The ring domain runs from clk in this mode, so its ports are timed against clk.
set ring_inputs [get_ports ring_in*]
set ring_outputs [get_ports ring_out*]
set_input_delay {*}$core_clock -max 20.0 $ring_inputs
set_input_delay {*}$core_clock -min 0.0 $ring_inputs
set_output_delay {*}$core_clock -max 20.0 $ring_outputs
set_output_delay {*}$core_clock -min 0.0 $ring_outputs

# RESETS
# With the synchronizers bypassed, both resets reach the flip-flops straight from the ports.
# They are still asynchronous and are bounded instead of timed. The ring reset also reaches the
# data input of a synchronizer's first stage through the bypass, which is an endpoint only for
# a port with an input delay, so both ports get one of zero, under the bound.
set_input_delay 0.0 -clock clk [get_ports {rst_n ring_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous assertion has no hold relation to the shift clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
