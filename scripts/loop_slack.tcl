# Setup slack of the two window loops at one corner, by endpoint group, on a routed stage.
# STAGE_DB, SPEF, TIMING_CORNER, SDC_FILE and PLATFORM_DIR come from the caller; the limit is the 70 ps
# that the ECO's clamp needs.
source [file join [file dirname [info script]] .. flow corner_libs.tcl]
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The loops proper need 70 ps. The 80:1 reads that load their registers an edge earlier only need to
# meet the clock, since the clamp does not lie on them.
set groups {
    debit       70 u_conn_state.debit_current*  u_conn_state.*row_outstanding*
    credit      70 u_conn_state.credit_current* u_conn_state.*row_outstanding*
    debit_read   0 *                            u_conn_state.debit_current*
    credit_read  0 *                            u_conn_state.credit_current*
}

set misses 0
foreach {name limit from to} $groups {
    set ends [get_pins -quiet $to/D]
    if {![llength $ends]} {
        puts "loop slack: group $name matches no register"
        exit 2
    }
    if {$from eq "*"} {
        set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1]
    } else {
        set starts [get_cells -quiet $from]
        if {![llength $starts]} {
            puts "loop slack: group $name has no start register $from"
            exit 2
        }
        set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
    }
    if {![llength $paths]} {
        puts "loop slack: group $name has no timed path"
        exit 2
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    set verdict [expr {$slack >= $limit ? "ok" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr misses
    }
    puts [format "loop slack %-12s %8.1f ps  %s (limit %.0f ps)  %s" $name $slack $verdict $limit \
        [get_full_name [[lindex $paths 0] pin]]]
}
exit [expr {$misses ? 1 : 0}]
