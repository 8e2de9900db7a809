# Sizing keeps each cell's threshold voltage, so SLVT stays where synthesis and the policy put it.
set_opt_config -keep_sizing_vt 1

# The connection state array and the issue ports are the densest wiring of the block. Their cells
# keep a free site on each side, so the array spreads over more rows and tracks.
set_placement_padding -instances [get_cells -quiet {u_conn_state.* u_issue.*}] -left 1 -right 1
