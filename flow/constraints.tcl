# Constraints behind the clock tree. Port budgets count from the mean clock arrival of the built
# tree, so the SDC is read again once the tree stands. RDS_SDC_FILE names it, because the flow
# unsets SDC_FILE after the floorplan.
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC_FILE)
set_propagated_clock [all_clocks]
