# COMPACT OUTLINE
# The derivative for a slot of at most 4,900,000 um2, signed off at 78 MHz.

# FLOORPLAN
# The core at 55 % and 1.4:1 with the frozen cell area of the full outline's derivation is 5607
# sites by 678 rows. Its east group's face toward the band lies 3.79 um into a routing cell, and
# the slot's full width 1.95 um, which the floorplan refuses. At 5611 sites the east group sits
# on the next clean position, 0.57 um past a cell edge, with a centre band of 669.06 um. The die
# adds 10 um on each side, rounded up to 22 sites and 4 rows, and comes to 4,853,817 um2.
set die_outline {0 0 2601.30 1865.92}
set core_outline {10.12 10.88 2591.18 1855.04}
set target_utilization 0.55      ;# (cells at floorplan + macros) / core, reference only

# PINS
# Each core's pins get a third of the centre band between the macro groups, so that its queues
# sit in the band and not in the narrow bands beside the groups. The pins are placed in those
# windows for the first placement and then kept where the layout route-c-d has them.
set core_pin_windows band
set pin_positions_file flow/pin_positions_compact.tcl
set pin_positions_from placement

# PLACEMENT
# The start is about 61 % as placed with this netlist, and routing allows about 68 % at the end.
# With routability-driven placement the trial's hottest spot fell from 144 % to 124 % and the
# share of the die above 100 % from 16.0 % to 14.5 %. At a density of 0.45 the routed design
# still overflowed the east mouth in global routing, and with strips kept free in front of the
# mouths it left 3,527 faults in the band's centre after detailed routing. At 0.40 the band's
# cells spread into the north and south bands, and the design routed clean.
set max_placed_utilization 0.64
set place_density 0.40
set place_options {-routability_driven}

# CLOCK TREE
set sink_cluster_diameter 350    ;# um, registers under one leaf
# The tracker's 48 entry and request gates get copies, as on the full outline. Without them each
# entry gate drove its own tree over registers that the band spreads out, and release 1.5's
# layout had 1,666 clock buffers and 0.792 ns of skew at ss (route-c-j). With them the tree's
# delay lies above the copies: 1,254 buffers on route-c-l. The earlier trial of copies on this
# outline (route-c-f) failed in an ECO that still buffered in its functional repair.
set gate_copy_patterns {u_tracker.g_entry*.u_entry.u_gate.u_cell u_tracker.g_entry*.u_entry.u_request_gate.u_cell}

# RESET TREES
# Normal-effort repair left the shift bound at -0.757 ns on this outline, so the resets get trees
# planned from the placement (flow/reset_tree.tcl).
set reset_tree_leaf 24            ;# reset and set pins under one leaf buffer
set reset_tree_min_sinks 50
set reset_tree_buffer_cell sky130_fd_sc_hd__buf_8
set reset_tree_rebuilt {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}   ;# the repair's buffers, replaced

# ECO
set reset_bound_effort normal
