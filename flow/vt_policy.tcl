# Threshold-voltage policy. SLVT is allowed inside the instances of SLVT_INSTANCES and for clock
# gates and drivers of clock nets. A cell that layout added belongs to the instance of the first
# named cell that drives it. Every other SLVT cell goes back to its LVT twin, which has the same
# footprint and pins. Then, where timing is known, allowed cells on paths with less slack than
# VT_PROMOTE_SLACK (ps, default 0) go to SLVT, while the share stays under VT_SLVT_SHARE percent.

set block [ord::get_db_block]
set db [ord::get_db]
set allowed $::env(SLVT_INSTANCES)

proc vt_owner {inst} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first . $name] >= 0 || [regexp {^_\d+_$} $name]} {
            return $name
        }
        set driver "NULL"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} continue
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} {
                    set driver [$source getInst]
                }
            }
            break
        }
        if {$driver eq "NULL"} {
            return $name
        }
        set inst $driver
    }
    return ""
}

proc vt_allowed {inst} {
    upvar allowed allowed
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    set owner [vt_owner $inst]
    foreach pattern $allowed {
        if {[string match $pattern $owner]} {
            return 1
        }
    }
    return 0
}

proc vt_placed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            return [$inst isPlaced]
        }
    }
    return 0
}

proc vt_cells {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# The cells that make the debit result bits are kept out of repair (clamp_target.tcl), so that they keep
# their names, but they take the threshold voltage that the policy gives them.
proc vt_swap {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

# DEMOTION
set demoted 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [vt_allowed $inst]} continue
    set twin [$db findMaster [string range $name 0 end-2]L]
    if {$twin eq "NULL"} {
        error "vt policy: $name has no LVT twin"
    }
    vt_swap $inst $twin
    incr demoted
}

# PROMOTION
set promoted 0
set margin [expr {[info exists ::env(VT_PROMOTE_SLACK)] ? $::env(VT_PROMOTE_SLACK) : 0}]
set ceiling [expr {[info exists ::env(VT_SLVT_SHARE)] ? $::env(VT_SLVT_SHARE) : 30}]
if {[vt_placed]} {
    # Post-route repair has extracted parasitics in place already.
    if {![info exists ::vt_keep_parasitics]} {
        if {[grt::have_routes]} {
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
    lassign [vt_cells] cells slvt
    set room [expr {int($cells * $ceiling / 100.0) - $slvt}]
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set seen {}
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            if {$promoted >= $room} break
            set sta_inst [$pin instance]
            if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
            set inst [$block findInst [get_full_name $sta_inst]]
            if {$inst eq "NULL" || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name] || ![vt_allowed $inst]} continue
            set twin [$db findMaster [string range $name 0 end-1]SL]
            if {$twin eq "NULL"} continue
            vt_swap $inst $twin
            incr promoted
        }
    }
}

lassign [vt_cells] cells slvt
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "vt policy: %d cells, %d SLVT (%.1f%%), %d set back to LVT, %d set to SLVT" \
    $cells $slvt $share $demoted $promoted]
if {$share > 32.0} {
    puts "Warning: vt policy: SLVT share [format %.1f $share]% is over the limit of 32%"
}
