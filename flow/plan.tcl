# Column plan of the core, west to east: ingress, sub-command pair, connection state, four staging
# pairs, drain with the counter RAM column at the east edge. The width left beside the macro
# columns goes to the three logic columns in proportion to the cell area of their units, so the
# plan follows the netlist. The pin script makes the plan and keeps it in the database, where the
# macro script reads it back.

namespace eval plan {
    variable channel 12.0               ;# shared logic channel of a face-to-face macro pair
    variable pa_gap 12.0                ;# logic between the sub-command pair and the address RAM
    variable least 10.0                 ;# narrowest logic column

    # Logic columns, their budgets in um where no unit is found, and the units they hold.
    variable columns {
        ingress {35.0 {u_pdu_ingress.* u_crc32c_header.* u_crc32c_data.* u_aligner.*}}
        conn    {40.0 {u_conn_state.* u_issue.* u_regs.* u_conn_abort.*}}
        drain   {17.6 {u_drain.*}}
    }
}

proc plan::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: no master $name"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Cell area of each logic column, with plain flops counted at the size of their scan twins so that
# the plan is the same before and after the scan swap.
proc plan::column_areas {} {
    variable columns
    set db [ord::get_db]
    set areas {}
    dict for {column entry} $columns {
        dict set areas $column 0.0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
            set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
        set name [string map {\\ ""} [$inst getName]]
        dict for {column entry} $columns {
            foreach pattern [lindex $entry 1] {
                if {[string match $pattern $name]} {
                    dict set areas $column [expr {[dict get $areas $column] + [um [$master getWidth]] * [um [$master getHeight]]}]
                    break
                }
            }
        }
    }
    return $areas
}

proc plan::columns {} {
    variable columns
    variable channel
    variable least

    set block [ord::get_db_block]
    set kept [odb::dbStringProperty_find $block floorplan_columns]
    if {$kept ne "NULL"} {
        return [$kept getValue]
    }

    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set width [expr {[um [$core xMax]] - $x0}]
    set height [expr {[um [$core yMax]] - $y0}]
    lassign [master_size fakeregfile_128x64] rf_width rf_height
    set pair [expr {2 * $rf_width + $channel}]
    set free [expr {$width - 5 * $pair - $rf_width}]

    set areas [column_areas]
    set total [tcl::mathop::+ {*}[dict values $areas]]
    set weights {}
    dict for {column entry} $columns {
        dict set weights $column [expr {$total > 0 ? [dict get $areas $column] : [lindex $entry 0]}]
    }
    set sum [tcl::mathop::+ {*}[dict values $weights]]
    set widths {}
    dict for {column weight} $weights {
        dict set widths $column [expr {max($least, $free * $weight / $sum)}]
    }
    set over [expr {[tcl::mathop::+ {*}[dict values $widths]] - $free}]
    if {$over > 1e-6} {
        error [format "plan: the core is %.1f um too narrow for the logic columns" $over]
    }

    dict set plan core [list $x0 $y0 $width $height]
    dict set plan pair $pair
    dict set plan widths $widths
    dict set plan areas $areas
    dict set plan subcmd [expr {$x0 + [dict get $widths ingress]}]
    dict set plan conn [expr {[dict get $plan subcmd] + $pair}]
    dict set plan staging [expr {[dict get $plan conn] + [dict get $widths conn]}]
    dict set plan drain [expr {[dict get $plan staging] + 4 * $pair}]
    odb::dbStringProperty_create $block floorplan_columns $plan

    set report [open $::env(REPORTS_DIR)/2_columns.txt w]
    puts $report [format "%-8s %10s %9s %9s" column "area um2" "width um" "density"]
    dict for {column column_width} $widths {
        set area [dict get $areas $column]
        puts $report [format "%-8s %10.1f %9.2f %8.0f%%" $column $area $column_width [expr {100 * $area / ($column_width * $height)}]]
    }
    close $report
    return $plan
}
