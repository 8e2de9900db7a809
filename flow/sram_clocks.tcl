# SRAM clock gates back onto the register tree. Each gate is fed from the input net of the nearest
# ungated leaf buffer of its clock, so that its SRAM pin is clocked one leaf level down like the flops
# around it. ::sram_clock_gates comes from cts_pre.tcl.

set block [ord::get_db_block]
# ICGx8DC passes the edge about as fast as a leaf buffer (26 ps at SS into 23 fF, against 43 ps for
# ICGx4), so the SRAM pins are not the tree's latest sinks.
set sram_gate_cell ICGx8DC_ASAP7_75t_SL

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Port net above a net through buffers alone, or "" where a clock gate or other cell stands between.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver [tree_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [tree_input [$driver getInst]]
    }
    return ""
}

proc is_flop_clock {iterm} {
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

# LEAVES
# Buffers that clock flops directly, by the port net above them.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [tree_output $inst]
    if {$net eq "NULL"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        incr flops [is_flop_clock $iterm]
    }
    if {!$flops} continue
    set root [ungated_root [tree_input $inst]]
    if {$root eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $inst $x $y]
}

# SRAM CLOCK GATES
# Each gate takes the feed net of the nearest leaf, so that it stands where a leaf buffer would and the
# SRAM pin is clocked like the flops around it.
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set dbu [$block getDbUnitsPerMicron]
set report {}
foreach entry $::sram_clock_gates {
    lassign $entry gate_name pin_name net_name
    set gate [$block findInst $gate_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "sram clocks: net $net_name of $gate_name is gone"
    }
    set root [ungated_root $net]
    if {$root eq "" || ![dict exists $leaves $root]} {
        error "sram clocks: no ungated leaf of the register tree under '$net_name' for $gate_name"
    }
    # The gate moves to its SRAM pin, as a leaf buffer would stand by its flops
    lassign [split $pin_name /] macro_name macro_pin
    set box [[[$block findInst $macro_name] findITerm $macro_pin] getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $gate_x $gate_y

    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_inst x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }

    set feed [tree_input $best]
    [$gate findITerm CLK] connect $feed
    $gate swapMaster $gate_master
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lappend report [format "%s for %s from %s, %.1f um away" $gate_name $pin_name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
puts "sram clocks: [llength $::sram_clock_gates] SRAM clock gates hung on the register tree"
foreach line $report {
    puts "sram clocks: $line"
}
