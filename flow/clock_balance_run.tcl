# Clock leaf balance on one corner, as the clock-tree check times the tree: SS Liberty alone, the SDC read
# around the parasitics, propagated clocks. The flow's own sessions load both corners and time the tree
# differently, so they run this as a session of its own. BALANCE_DB is the layout, BALANCE_PARASITICS
# placement or a SPEF file, BALANCE_TARGET and BALANCE_ROUNDS the target in ps and the rounds, and
# BALANCE_OUT receives the leaf buffers' new masters, which the calling stage applies.
set flow_dir [file dirname [info script]]
set ::env(TIMING_CORNER) SS
source $flow_dir/corner_libs.tcl
read_db $::env(BALANCE_DB)
read_sdc $::env(RDS_SDC_FILE)
source $flow_dir/layer_rc.tcl
if {$::env(BALANCE_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(BALANCE_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC_FILE)
set_propagated_clock [all_clocks]

source $flow_dir/clock_balance.tcl
set resized [balance_clock_leaves $::env(BALANCE_TARGET) $::env(BALANCE_ROUNDS) $::env(BALANCE_LABEL)]
set out [open $::env(BALANCE_OUT) w]
foreach {name master} $resized {
    puts $out [list $name $master]
}
close $out
