# Wire demand between the units of the netlist: signal nets counted by the pair of groups they join.
# A group is a top-level unit, the macros of a unit, or an interface's ports. Cells that synthesis
# left at the top join the group that most of their nets lead to. STAGE_DB and NET_GROUPS come
# from flow/flow.mk.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc unit_of {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
        return ""
    }
    if {[[$inst getMaster] isBlock]} {
        return "$unit macros"
    }
    return $unit
}

proc port_group {bterm} {
    set name [$bterm getName]
    regexp {^([a-z]+)_} $name -> prefix
    switch -- $prefix {
        scan - test { return "scan ports" }
        core - ahb  { return [expr {[string match *_rst_n $name] || [string match *resetn $name] || [string match *clk $name] ? "clock ports" : "ahb ports"}] }
        default     { return "$prefix ports" }
    }
}

# GROUPS OF CELLS
set group {}
foreach inst [$block getInsts] {
    set unit [unit_of $inst]
    if {$unit ne ""} {
        dict set group [$inst getId] $unit
    }
}

# Top-level cells take the group most of their neighbours have, in a few passes.
for {set pass 0} {$pass < 4} {incr pass} {
    set assigned 0
    foreach inst [$block getInsts] {
        if {[dict exists $group [$inst getId]] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set id [[$other getInst] getId]
                if {[dict exists $group $id]} {
                    dict incr votes [dict get $group $id]
                }
            }
            foreach bterm [$net getBTerms] {
                dict incr votes [port_group $bterm]
            }
        }
        if {[dict size $votes]} {
            dict set group [$inst getId] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            incr assigned
        }
    }
    if {!$assigned} break
}

# NETS BY PAIR OF GROUPS
set pairs {}
set leaving {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {[dict exists $group $id]} {
            dict set groups [dict get $group $id] 1
        }
    }
    foreach bterm [$net getBTerms] {
        dict set groups [port_group $bterm] 1
    }
    set names [lsort [dict keys $groups]]
    if {[llength $names] < 2} continue
    foreach name $names {
        dict incr leaving $name
    }
    for {set i 0} {$i < [llength $names]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
            dict incr pairs "[lindex $names $i] | [lindex $names $j]"
        }
    }
}

set out [open $::env(NET_GROUPS) w]
puts $out [format "%-44s %6s" "groups" "nets"]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts $out [format "%-44s %6d" $pair $count]
}
puts $out ""
puts $out [format "%-24s %6s" "group" "nets leaving"]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $leaving] {
    puts $out [format "%-24s %6d" $name $count]
}
close $out
