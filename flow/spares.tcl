# SPARE GATES
# Spares go beside the two units that the planned ECO changes, the connection state and the register
# block, with their inputs on a tie cell of each cluster. There is no spare flop, since a dont_touch
# flop stops the tree builder and a new flop must join a clock leaf and a scan chain anyway.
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

set added 0
set seen {}
foreach cluster $spare_clusters {
    lassign $cluster pattern name
    lassign [spare_locations $pattern] x_a x_b x_mid y
    dict incr seen $pattern
    set index [dict get $seen $pattern]
    set count [llength [lsearch -all -index 0 $spare_clusters $pattern]]
    set x [expr {$count == 1 ? $x_mid : ($index == 1 ? $x_a : $x_b)}]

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
            incr added
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: %s at (%.2f, %.2f) um, %d gates beside %s" $name [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $step $pattern]
}
puts "spares: $added gates in [llength $spare_clusters] clusters"
