# SPARE GATES
# Spares go beside the two units that the planned ECO changes, the connection state and the register
# block, with their inputs on a tie cell of each cluster. SPARE_GRID (columns and rows) adds clusters
# spread over the middle band, and SPARE_FLOPS gives each cluster that many flops, whose clock pins join
# the core clock before the tree is built and whose D inputs are tied low. The flops are not dont_touch,
# since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS
set spare_clusters {
    {u_conn_state.* spare_conn_a}
    {u_conn_state.* spare_conn_b}
    {u_regs.*       spare_regs}
}
set spare_masters {
    INVx2_ASAP7_75t_L 3
    BUFx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 3
    NOR2x1_ASAP7_75t_L 3
    AND2x2_ASAP7_75t_L 3
    OR2x2_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OA22x2_ASAP7_75t_L 1
}
set tie_master TIELOx1_ASAP7_75t_L

proc spare_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Median location of a unit's cells, and the first and third quartiles along x for a unit with two
# clusters.
proc spare_locations {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 100} {
        error "spares: only [llength $xs] placed cells match $pattern"
    }
    set order [lsort -integer $xs]
    set count [llength $order]
    set y [spare_median $ys]
    return [list [lindex $order [expr {$count / 4}]] [lindex $order [expr {3 * $count / 4}]] \
        [spare_median $xs] $y]
}

# One cluster: a tie cell, the gates and any flops, stacked from (x, y) in dbu.
proc spare_cluster {name x y spare_masters tie_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    if {$tie eq "NULL"} {
        error "spares: cannot create ${name}_tie"
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set step 0
    set contents {}
    dict for {master_name number} $spare_masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $number} {incr copy} {
            set inst [odb::dbInst_create $block $master ${name}_[incr step]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            set dx [expr {($step % 5) * $dbu}]
            set dy [expr {($step / 5) * round(0.27 * $dbu)}]
            $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
        }
        lappend contents "$number $master_name"
    }

    # Spare flops are scan flops on the core clock net, so the tree builder takes them as sinks. Their
    # scan inputs are joined into the chains below.
    set flops [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : 0}]
    if {$flops} {
        set flop_master [$db findMaster $::env(SPARE_FLOP_MASTER)]
        set clock [[$block findBTerm core_clk] getNet]
        set scan_enable [[$block findBTerm scan_en] getNet]
        for {set copy 0} {$copy < $flops} {incr copy} {
            set inst [odb::dbInst_create $block $flop_master ${name}_flop_$copy]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$pin ne "SI" && [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation [expr {$x + $copy * 2 * $dbu}] [expr {$y - round(0.27 * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        lappend contents "$flops [$flop_master getName]"
    }
    $tie_net setDoNotTouch 1
    return [list $step $contents]
}

set added 0
set seen {}
set cluster_report {}
foreach cluster $spare_clusters {
    lassign $cluster pattern name
    lassign [spare_locations $pattern] x_a x_b x_mid y
    dict incr seen $pattern
    set index [dict get $seen $pattern]
    set count [llength [lsearch -all -index 0 $spare_clusters $pattern]]
    set x [expr {$count == 1 ? $x_mid : ($index == 1 ? $x_a : $x_b)}]
    lassign [spare_cluster $name $x $y $spare_masters $tie_master] step contents
    incr added $step
    lappend cluster_report [list $name $x $y $contents]
    puts [format "spares: %s at (%.2f, %.2f) um, %d gates beside %s" $name [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $step $pattern]
}

# GRID CLUSTERS
# Spread evenly over the middle band between the macro rows, one in the middle of each cell of the grid.
if {[info exists ::env(SPARE_GRID)] && [llength $::env(SPARE_GRID)] == 2} {
    lassign $::env(SPARE_GRID) columns rows
    set plan [[odb::dbStringProperty_find $block floorplan_bands] getValue]
    lassign [dict get $plan core] core_x core_y core_width core_height
    lassign [dict get $plan middle] middle_bottom middle_top
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set name spare_grid_${column}_${row}
            set x [expr {round(($core_x + ($column + 0.5) * $core_width / $columns) * $dbu)}]
            set y [expr {round(($middle_bottom + ($row + 0.5) * ($middle_top - $middle_bottom) / $rows) * $dbu)}]
            lassign [spare_cluster $name $x $y $spare_masters $tie_master] step contents
            incr added $step
            lappend cluster_report [list $name $x $y $contents]
            puts [format "spares: %s at (%.2f, %.2f) um, %d gates" $name [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}] $step]
        }
    }
}
puts "spares: $added gates in [llength $cluster_report] clusters"

# SPARE FLOPS INTO THE CHAINS
# Each spare flop follows the nearest flop of a core chain (0 to 14) in its chain, so that a metal change
# that uses it finds it scanned already. The stitch's chain report is written again to match.
if {[info exists ::env(SPARE_FLOPS)] && $::env(SPARE_FLOPS) > 0} {
    set chain_file $::env(REPORTS_DIR)/3_scan_chains.txt
    set handle [open $chain_file]
    gets $handle header
    set chains {}
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] chain position name
        dict lappend chains $chain $name
    }
    close $handle

    set spare_flops [lmap inst [$block getInsts] {
        expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}
    }]
    foreach flop $spare_flops {
        lassign [$flop getLocation] x y
        set best ""
        dict for {chain names} $chains {
            if {$chain >= 15} continue
            set index 0
            foreach name $names {
                # A synchronizer's first stage keeps its second stage right behind it.
                if {[string match *_sync.stage1* $name]} {
                    incr index
                    continue
                }
                lassign [[$block findInst $name] getLocation] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $chain $index]
                }
                incr index
            }
        }
        lassign $best distance chain index
        set names [dict get $chains $chain]
        # The spare takes over the link into the next flop's scan input, or into the scan output at the
        # chain's end. Placement may have buffered the link, so it is cut at that end.
        if {$index + 1 < [llength $names]} {
            set next [[$block findInst [lindex $names [expr {$index + 1}]]] findITerm SI]
        } else {
            set next [$block findBTerm "scan_out\[$chain\]"]
        }
        set link [$next getNet]
        if {$link eq "NULL"} {
            error "spares: the link after [lindex $names $index] in chain $chain has no net"
        }
        set out [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        [$flop findITerm QN] connect $out
        [$flop findITerm SI] connect $link
        $next connect $out
        dict set chains $chain [linsert $names [expr {$index + 1}] [$flop getName]]
    }

    set handle [open $chain_file w]
    puts $handle $header
    dict for {chain names} $chains {
        set position 0
        foreach name $names {
            puts $handle "$chain\t$position\t$name"
            incr position
        }
    }
    close $handle
    puts "spares: [llength $spare_flops] spare flops joined into the core chains"
}

# CLUSTER REPORT
# Written where the flow keeps its reports, with each cluster's first place; detailed placement may
# move the cells a little, and the final layout's places are read from its DEF.
if {[info exists ::env(SPARE_FLOPS)]} {
    set report [open $::env(REPORTS_DIR)/3_spares.txt w]
    puts $report [format "%-18s %9s %9s  %s" cluster "x (um)" "y (um)" contents]
    foreach entry $cluster_report {
        lassign $entry name x y contents
        puts $report [format "%-18s %9.2f %9.2f  %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [join $contents ", "]]
    }
    close $report
}
