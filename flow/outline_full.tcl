# FULL OUTLINE
# The product and the 85 MHz grade.

# FLOORPLAN
# The outline was frozen at RTL freeze and no longer follows the netlist. The core is 6198
# sites by 749 rows, sized for 45 % at 1.4:1 with the cells of that netlist, and the die adds
# 10 um on each side, rounded up to 22 sites and 4 rows.
set die_outline {0 0 2871.32 2059.04}
set core_outline {10.12 10.88 2861.20 2048.16}
set target_utilization 0.45      ;# (cells at floorplan + macros) / core, reference only

# PINS
# Each core's pins get a third of the north or south edge. The pins of release 1.0 are kept, so
# that a release that changes no port keeps the chip's pins (empty: place them from the placement).
set core_pin_windows thirds
set pin_positions_file flow/pin_positions.tcl
set pin_positions_from floorplan

# PLACEMENT
# The clock tree and repair add 7 to 10 points after placement, and about 68 % is the most
# that routes clean on met1 to met4, so placement may end at 58 %.
set max_placed_utilization 0.58
set place_density 0.45          ;# 0.50 crowded the centre band at the east channel mouth
set place_options {}

# CLOCK TREE
set sink_cluster_diameter 350    ;# um, registers under one leaf
# The tracker's entry and request gates, whose enables end the pick path (the worst endpoints at
# 85 MHz before copies). Copies of every register-only gate (660) cost 4.3 mW of clock power.
set gate_copy_patterns {u_tracker.g_entry*.u_entry.u_gate.u_cell u_tracker.g_entry*.u_entry.u_request_gate.u_cell}

# RESET TREES
# The resets' buffers are left to the repair.
set reset_tree_leaf 0

# ECO
# The resets' 10 ns bound in shift needed the repair's high effort on this outline.
set reset_bound_effort high
