# Sizing keeps each cell's threshold voltage, so SLVT stays where synthesis and the policy put it.
set_opt_config -keep_sizing_vt 1

# The loop target keeps the worst slack negative until the routed layout's threshold policy, and repair that
# misses its worst end leaves every other end where it is. So repair closes the ends within reach as well.
set_opt_config -close_reachable 1

# The connection state array and the issue ports are the densest wiring of the block. Their cells
# keep a free site on each side, so the array spreads over more rows and tracks.
set_placement_padding -instances [get_cells -quiet {u_conn_state.* u_issue.*}] -left 1 -right 1
