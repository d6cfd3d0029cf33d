# SHARED BY EVERY CONFIGURATION
# The full outline is signed off twice, as the 78 MHz product (barbtail_dir) and as the 85 MHz
# grade (barbtail_dir_85), and the compact outline once, as barbtail_dir_compact at 78 MHz. Each
# configuration's file includes its locked limits, its layout's supply feed points and this file,
# and names its design description, its functional constraints and its layout's folder.
[files]
synth = "build/synth/barbtail_dir.v"
def = "$layout_dir/barbtail_dir.final.def"
gds = "$layout_dir/barbtail_dir.gds"

# The layout is made with a run-time copy of the kit's LEF that gives each input an antenna gate
# area, since the kit's has none.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

# The functional mode comes first, since the first is the main one. Its constraints are the
# grade's own (func_sdc in the grade's [vars]).
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barbtail_dir.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORTS BEYOND THE LOCKED BUDGETS
# The chip's clock tree drives both clock ports, in every mode, with a clock buffer of at most
# drive 8, so they are held to that driver and not to the data ports' buf_2.
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# Clocks, resets, test ports and scan in functional mode, and every port in shift mode, where the
# chains and the ring domain run on clk at 25 MHz.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.program_request", "u_ring.u_bridge.program_ack", "u_ring.u_bridge.counts_request", "u_ring.u_bridge.counts_ack"]
reason = "request and acknowledge toggles of the two ring handshakes, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_link.link_rst_n", "u_ring.u_ring_link.q", "u_ring.u_ring_counts_link.link_rst_n", "u_ring.u_core_counts_link.q"]
reason = "link reset of each handshake's receiving end, passed to the sending end's clock, and the sending end's reset passed back, each through a two-stage synchronizer without reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.held_slot", "u_ring.u_bridge.held_enable", "u_ring.u_bridge.held_command", "u_ring.u_bridge.held_mode", "u_ring.u_bridge.held_bit"]
reason = "the program bundle has no reset and loads only when a transfer starts, so it holds from its request toggle until the acknowledge returns; the core copy loads through a gate enabled by the synchronized toggle, whose two ends clear on one core edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.counts_data"]
reason = "the counter bundle has no reset and loads only when a transfer starts, so it holds from its request toggle until the acknowledge returns; the ring copy loads on the synchronized toggle, whose two ends clear on one ring edge"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice strap, tied to a constant on the chip and changed only while both resets are low, read by the request decode in the core domain and the node address compare in the ring domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_core_reset.u_sync.u_stage1"]
modes = ["func"]
reason = "each reset reaches only two-stage synchronizers of the clock whose registers it clears: the ring node's frame logic and the core domain take it at once, the programmed registers, the counter copies and the handshake ends on an edge of their own clock, and every one is released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers to the ports, and both resets stay high while the chains shift"

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell drives; the pins are held to the constraints' own limit of 0.75 ns"
