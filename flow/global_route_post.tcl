# FINAL GLOBAL ROUTE
# The incremental routes after each repair can leave a few gcell edges over their adjusted capacity
# with free tracks (GRT-9010), which a full route of the repaired netlist removes. Where a route still
# ends with such an edge, the next one runs longer. Its guides replace the stage's, and the gate reads
# its report.
proc final_global_route {iterations} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    # The router writes the report only when it leaves congestion, so an earlier round's report goes first.
    file delete -force $::env(REPORTS_DIR)/congestion_final.rpt
    global_route -congestion_iterations $iterations -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
    set category [$block findMarkerCategory "Global route"]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
foreach iterations {100 200 400} {
    set congested [final_global_route $iterations]
    puts "final global route: $congested congested places after up to $iterations rounds"
    if {!$congested} break
}
write_guides $::env(RESULTS_DIR)/route.guide

# THRESHOLD VOLTAGES
source [file join [file dirname [info script]] vt_policy.tcl]
