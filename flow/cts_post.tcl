set flow_dir [file dirname [info script]]

# SRAM CLOCKS
source $flow_dir/sram_clocks.tcl
source $flow_dir/sram_taps.tcl
detailed_placement

# CONSTRAINTS BEHIND THE TREE
source $flow_dir/constraints.tcl
source $flow_dir/loop_target.tcl
source $flow_dir/macro_hold.tcl
estimate_parasitics -placement

# CLOCK BALANCE
# The leaves are balanced to 45 ps at SS, which leaves routing 15 ps of the 60 ps limit.
source $flow_dir/clock_balance.tcl
balance_clock_tree $::env(RESULTS_DIR)/clock_balance placement 45 4 "clock balance"
estimate_parasitics -placement
source $flow_dir/clamp_target.tcl

# SETUP REPAIR
repair_timing_helper -setup
detailed_placement

# HOLD REPAIR
# Both corners are loaded, so hold is repaired at SS and FF in one pass, to HOLD_SLACK_MARGIN.
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement

# THRESHOLD VOLTAGES
source $flow_dir/vt_policy.tcl
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
