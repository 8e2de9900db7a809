# Scan swap: every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with SE on scan_en.
# SI stays open until the chains are stitched after the first global placement. SDFH stores D
# while SE is low and has the same QN, so the function is unchanged. DFFASRHQN flops (the reset
# synchronizers) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set attributes [list [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    lassign $attributes orient location status dont_touch
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    $scan setDoNotTouch $dont_touch
    incr swapped
}

# Flops left without scan, which should be the reset synchronizers alone.
set report [open $::env(REPORTS_DIR)/2_non_scan_flops.txt w]
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL|ASYNC)} $master]} {
        puts $report "[$inst getName]\t$master"
        incr kept
    }
}
close $report
puts "scan swap: $swapped flops swapped to scan flops, $kept left without scan"
