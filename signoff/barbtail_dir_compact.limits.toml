kind = "block"
kit = "sky130hd"
cells = 68000                  # twice the planned 34,000

[timing]
max_delay_ns = 10.0            # ring crossings and asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.82              # 78 MHz
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0               # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[limits]
ir_drop_pct = 2.5              # each rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0   # assumed per macro

[[goal]]
figure = "bench_lookup_rate_pct"   # first issues per 100 cycles, sustained workload
min = 99.0

[[goal]]
figure = "macro_area_um2"          # all eight 512x32 macros
min = 2276000

[[goal]]
figure = "die_area_um2"            # derivative slot: compact outline at 55% starting utilization, 1.4:1, with one strap pitch of width to spare
max = 4900000

[[goal]]
figure = "bench_hit_latency_cycles"            # uncontended hit, acceptance to grant
max = 6

[[goal]]
figure = "bench_max_final_ack_grant_worst_cycles"  # worst grant of every run, grants due together included
max = 3
