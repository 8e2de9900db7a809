# The stock place stage repairs only slew, load and fanout. Setup is repaired here on the placement
# estimate, and the threshold-voltage policy follows each repair. The policy sets SLVT cells that
# a repair left outside the allowed cones back to LVT, so a second round wins back what that costs.
set flow_dir [file dirname [info script]]
source $flow_dir/loop_target.tcl
estimate_parasitics -placement
source $flow_dir/clamp_target.tcl
source $flow_dir/vt_policy.tcl

# SETUP REPAIR
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_timing_helper -setup
    source $flow_dir/vt_policy.tcl
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
