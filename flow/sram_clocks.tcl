# SRAM clock gates back onto the register tree. Each SRAM's gate stands at its clock pins and is fed
# from the tree above the nearest ungated leaf buffer of its clock, so that the SRAM is clocked like the
# flops around it. ::sram_clock_gates comes from cts_pre.tcl.

set block [ord::get_db_block]
# ICGx8DC drives the two 25 fF pins in 39 ps at SS (the kit's Liberty at 20 ps of input slew), ICGx4 in 68 ps
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
set sram_buffer BUFx12f_ASAP7_75t_SL    ;# drives the wire from the level above the leaf to the gate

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
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set dbu [$block getDbUnitsPerMicron]
set report {}
dict for {gate_name entry} $::sram_clock_gates {
    lassign $entry pin_name net_name
    set gate [$block findInst $gate_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "sram clocks: net $net_name of $gate_name is gone"
    }
    set root [ungated_root $net]
    if {$root eq "" || ![dict exists $leaves $root]} {
        error "sram clocks: no ungated leaf of the register tree under '$net_name' for $gate_name"
    }
    lassign [split $pin_name /] macro_name macro_pin
    set box [[[$block findInst $macro_name] findITerm $macro_pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }

    # The gate stands at its SRAM's clock pins. With the wire to them it is about 35 ps slower than a
    # leaf buffer, so it is fed from one level above the leaf, through a buffer that stands by that
    # level's buffer and drives the wire.
    $gate swapMaster $gate_master
    $gate setLocation $pin_x $pin_y
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set feed [tree_input $best]
    set driver [tree_driver $feed]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [$gate findITerm CLK] connect $feed
        lappend report [format "%s for %s from %s, %.1f um away" $gate_name $macro_name [$best getName] \
            [expr {double($best_distance) / $dbu}]]
        continue
    }
    set tap [$driver getInst]
    [$gate findITerm CLK] connect [tree_input $tap]
    lassign [$tap getLocation] tap_x tap_y

    # With SRAM_BUFFER_REACH (a fraction) the buffer stands that far from the tap towards its gate, so that
    # the buffers of several SRAMs fed from one tap do not stack at one row end (14.4 mV in run R29).
    if {[info exists ::env(SRAM_BUFFER_REACH)] && $::env(SRAM_BUFFER_REACH) ne ""} {
        set tap_x [expr {round($tap_x + $::env(SRAM_BUFFER_REACH) * ($pin_x - $tap_x))}]
        set tap_y [expr {round($tap_y + $::env(SRAM_BUFFER_REACH) * ($pin_y - $tap_y))}]
    }
    insert_buffer -buffer_cell $sram_buffer -load_pins [list $gate_name/CLK] \
        -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    lappend report [format "%s for %s from above %s by %s, %.1f um away" $gate_name $macro_name [$best getName] \
        [$tap getName] [expr {double($best_distance) / $dbu}]]
}
puts "sram clocks: [dict size $::sram_clock_gates] SRAM clock gates hung on the register tree"
foreach line $report {
    puts "sram clocks: $line"
}
