# Options of laypnr's own, read by flow/settings.tcl through FLOW_TOOL_OPTIONS.

# The tree builder trades skew for slack unless the skew is bounded.
set cts_options [list -max_skew $skew_limit]

# No closer tracks on upper layers, which would land on the reserved met4 tracks.
set global_route_options {-keep_to_tracks}
