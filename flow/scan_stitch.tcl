# Scan stitching by location, after a first global placement. Chains 0 to 14 take the core_clk
# flops and chain 15 the ahb_hclk flops. Each clock domain is cut into strips of equal flop count
# from west to east, one chain a strip, and a chain runs north up the west half of its strip and
# back south down the east half, so that it starts and ends at its pins on the south edge.
# The first stage of a synchronizer is always followed by its own second stage, so that it feeds
# nothing but that flop and no chain ends on it.

set chains_of {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} ahb_hclk {15}}

set block [ord::get_db_block]

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Name of the port that clocks the net, through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [input_net $inst]
        } else {
            return ""
        }
    }
    return ""
}

# Clock of a flop or macro, by its clock pin.
proc register_root {inst} {
    global root_cache
    if {![info exists root_cache($inst)]} {
        set root_cache($inst) ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [regexp -nocase {clk$} [[$iterm getMTerm] getName]]} {
                set root_cache($inst) [clock_root [$iterm getNet]]
                break
            }
        }
    }
    return $root_cache($inst)
}

proc is_register {inst} {
    return [expr {[is_flop $inst] || [[$inst getMaster] isBlock]}]
}

# Clocks of the registers in a small fan-in cone; the search ends after limit nets.
proc fanin_roots {net limit} {
    set roots {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < $limit} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        set driver [driver_of $current]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst]} {
            dict set roots [register_root $inst] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [dict keys $roots]
}

# The flops whose data pins a small fan-out cone reaches, and whether it reaches anything else.
proc fanout_flops {net limit} {
    set flops {}
    set other 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        if {[dict size $seen] >= $limit} {
            return [list $flops 1]
        }
        dict set seen $current 1
        if {[llength [$current getBTerms]]} {
            set other 1
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                } else {
                    set other 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [list [lsort -unique $flops] $other]
}

proc ensure_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set base [string map {\\ ""} [[$iterm getInst] getName]]
        set net [odb::dbNet_create [ord::get_db_block] "scan_${base}_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY DOMAIN
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_of $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict set domain_of $inst $root
}

# SYNCHRONIZER PAIRS
# A first stage takes data from another clock, or sits in a synchronizer instance, and feeds exactly
# one flop, its next stage, through at most its reset gate. Flops that capture qualified data feed
# more and need no pairing.
set follower {}
set led {}
dict for {inst root} $domain_of {
    lassign [fanout_flops [ensure_net [$inst findITerm QN]] 24] flops other
    if {[llength $flops] != 1 || $other} continue
    set foreign 0
    foreach source_root [fanin_roots [[$inst findITerm D] getNet] 400] {
        if {$source_root ne "" && $source_root ne $root} {
            set foreign 1
        }
    }
    if {!$foreign && ![string match *_sync.stage1* [$inst getName]]} continue
    set next [lindex $flops 0]
    if {![dict exists $domain_of $next] || [dict get $domain_of $next] ne $root || [dict exists $led $next]} {
        error "scan stitch: synchronizer stage [$inst getName] feeds [$next getName], which cannot follow it"
    }
    dict set follower $inst $next
    dict set led $next 1
}

# UNITS: a flop, or a synchronizer's stages in order
set units {}
dict for {inst root} $domain_of {
    if {[dict exists $led $inst]} continue
    set members [list $inst]
    while {[dict exists $follower [lindex $members end]]} {
        lappend members [dict get $follower [lindex $members end]]
    }
    dict lappend units $root [list {*}[centre $inst] $members]
}

# CHAINS
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report "chain\tposition\tinstance"
set summary {}
dict for {root chains} $chains_of {
    if {![dict exists $units $root]} {
        error "scan stitch: no scan flop on $root"
    }
    set ordered [lsort -integer -index 0 [dict get $units $root]]
    set total 0
    foreach unit $ordered {
        incr total [llength [lindex $unit 2]]
    }

    set count [llength $chains]
    set start 0
    set done 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set target [expr {round(double($total) * ($strip + 1) / $count)}]
        set end $start
        while {$end < [llength $ordered] && ($done < $target || $end == $start)} {
            incr done [llength [lindex $ordered $end 2]]
            incr end
        }
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        set half [expr {[llength $members] / 2}]
        set west [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set flops {}
        foreach unit [concat $west $east] {
            lappend flops {*}[lindex $unit 2]
        }

        set chain [lindex $chains $strip]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        set position 0
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set net [ensure_net [$flop findITerm QN]]
            puts $report "$chain\t$position\t[$flop getName]"
            incr position
        }

        # The RTL ties each scan output low; the tie goes once the port is driven by the chain.
        set tied [$scan_out getNet]
        $scan_out connect $net
        if {$tied ne "NULL" && $tied ne $net} {
            set driver [driver_of $tied]
            if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]] && $driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $tied
            }
        }
        lappend summary "$chain:$position"
    }
}
close $report
puts "scan stitch: [dict size $domain_of] scan flops, [dict size $follower] synchronizer stages led into their next stage"
puts "scan stitch: chain lengths $summary"
