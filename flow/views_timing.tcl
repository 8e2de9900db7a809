# Hand-off timing report of the final layout at one corner (TIMING_CORNER) in one mode (SIGNOFF_MODE),
# on the parasitics of the view at that corner. At SS it also writes the mode's constraints as applied
# (HANDOFF_SDC), with the port budgets resolved against this layout's clock tree, so that the hand-off
# SDC reads without the project's own scripts.
set flow_dir [file dirname [info script]]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_DB)
source $flow_dir/layer_rc.tcl
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORT
set report $::env(TIMING_REPORT)
set out [open $report w]
puts $out "mode $::env(SIGNOFF_MODE), corner $corner, parasitics $::env(VIEW_SPEF)"
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {fanout capacitance slew} -digits 1 >> $report

# STANDALONE CONSTRAINTS
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
    write_sdc -digits 4 $::env(HANDOFF_SDC)
}
