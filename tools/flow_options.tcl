# Options of laypnr's own, read by flow/settings.tcl through FLOW_TOOL_OPTIONS.

# The tree builder trades skew for slack unless the skew is bounded. It aims the leaves at the
# plan's slew and builds the levels above them from one cell.
set cts_options [list -max_skew $skew_limit -max_slew $leaf_slew_aim -tree_buf $clock_tree_buffer]

# No closer tracks on upper layers, which would land on the reserved met4 tracks.
set global_route_options {-keep_to_tracks}

# Clock trunks keep to their layers net by net; the ways into pins may leave them.
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Nets named here are routed in detail before the rest and give way last.
proc route_first_options {nets} {
    return [list -first_nets $nets]
}

# The resets' bound in shift is repaired at high effort with area priced low, since the repair
# only buffers the reset nets and the core has room. At normal effort the repair stopped short on
# the second 85 MHz layout (80 ends at -0.867 ns, RSZ-9933), at the default price and at 20; at
# high effort it reached +0.016 ns on the same database.
# An outline whose reset_bound_effort is normal repairs at the router's defaults.
proc reset_bound_repair_begin {} {
    if {$::reset_bound_effort eq "high"} {
        set_opt_config -area_per_period 20 -effort high
    }
}

proc reset_bound_repair_end {} {
    if {$::reset_bound_effort eq "high"} {
        reset_opt_config -area_per_period -effort
    }
}

# Violations left by a route are mended on the routed design, which returns the count left.
proc mend_routing {} {
    return [finish_route]
}
