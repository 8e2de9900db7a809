# SRAM clock pins back onto the register tree. Each SRAM gets a clock buffer of its own, fed from the
# input net of the nearest ungated leaf buffer of its clock, so that it is clocked one leaf level
# down like the flops around it. ::sram_clock_pins comes from cts_pre.tcl.

set block [ord::get_db_block]
set sram_buffer BUFx12f_ASAP7_75t_SL    ;# two clock pins of 25 fF each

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

# SRAMS
set by_sram {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_sram $inst_name [list $pin_name $net_name]
}
set report {}
dict for {inst_name pins} $by_sram {
    set inst [$block findInst $inst_name]
    set net_name [lindex $pins 0 1]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "sram clocks: net $net_name of $inst_name is gone"
    }
    set root [ungated_root $net]
    if {$root eq "" || ![dict exists $leaves $root]} {
        error "sram clocks: no ungated leaf of the register tree under '$net_name' for $inst_name"
    }
    set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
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
    set feed [tree_input $best]

    set loads {}
    foreach pin $pins {
        set iterm [$inst findITerm [lindex $pin 0]]
        $iterm connect $feed
        lappend loads "$inst_name/[lindex $pin 0]"
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $sram_buffer -load_pins $loads \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    set clock_net [[$inst findITerm [lindex $pins 0 0]] getNet]
    $clock_net setSigType CLOCK
    lappend report [format "%s %s from %s, %.1f um away" $inst_name [$clock_net getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
puts "sram clocks: [dict size $by_sram] SRAMs hung on the register tree"
foreach line $report {
    puts "sram clocks: $line"
}
