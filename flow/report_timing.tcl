# Timing of a stage at one corner, in a session of its own as sign-off times it.
# STAGE_DB, TIMING_CORNER (SS or FF), TIMING_REPORT, TIMING_PARASITICS (placement, global_routing or
# extraction) and, behind the clock tree, CLOCK_REPORT come from flow/flow.mk.
source [file join [file dirname [info script]] corner_libs.tcl]
read_db $::env(STAGE_DB)
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts stderr "report timing: $message"
    exit 1
}
source [file join [file dirname [info script]] layer_rc.tcl]

set parasitics placement
if {[info exists ::env(TIMING_PARASITICS)]} {
    set parasitics $::env(TIMING_PARASITICS)
}
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction     { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
    default        { error "report timing: TIMING_PARASITICS must be placement, global_routing or extraction" }
}

# Behind the tree the SDC is read again with the parasitics in place, since its port budgets count
# from the clock arrival of the built tree.
set tree [info exists ::env(CLOCK_REPORT)]
if {$tree} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# CELLS
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set report $::env(TIMING_REPORT)
set out [open $report w]
puts $out [format "cells %d, SLVT %d (%.1f%%), not counting fill, taps and macros" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
close $out
report_design_area >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$tree} {
    set ::env(CLOCK_NAME) core_clk
    source [file join [file dirname [info script]] clock_report.tcl]
}
