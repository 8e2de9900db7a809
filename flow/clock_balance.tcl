# Skew is judged as the spread of the late arrivals at SS over every core_clk sink. The SRAM clock pins
# sit one buffer below the leaves' feed nets, like the flops, but that buffer drives two 25 fF pins over
# the wire to the macro and comes out 10 to 15 ps later than a flop leaf, so the staging macros are the
# latest sinks of the tree. The flop leaves are balanced against them: a leaf buffer whose earliest sink
# lies more than the target below the latest sink is taken one size down, for a few rounds. Only early
# leaves change, so the latest arrival and the insertion delay stay where they are.

set ::clock_balance_dir [file dirname [file normalize [info script]]]
set ::clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Flop clock pins and the macros' clock pins, as the clock-tree check counts them
proc core_clk_sinks {block} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        if {![$master isBlock] && [$inst findITerm CLK] eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_name [[$iterm getMTerm] getName]
            if {![$master isBlock] && $pin_name ne "CLK"} continue
            set pin [get_pins -quiet "[$inst getName]/$pin_name"]
            if {$pin eq ""} continue
            if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} continue
            lappend sinks $pin
        }
    }
    return $sinks
}

proc core_clk_spread {sinks} {
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc balance_clock_leaves {target rounds label} {
    set block [ord::get_db_block]
    set sinks [core_clk_sinks $block]
    set changed {}
    puts [format "%s: core_clk late arrival spread %.1f ps over %d sinks before balancing" $label \
        [core_clk_spread $sinks] [llength $sinks]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
        set earliest {}
        foreach pin $sinks {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            set leaf [get_cells -of_objects $driver]
            if {![string match clkbuf_leaf_* [get_full_name $leaf]]} continue
            set late [get_property $pin arrival_max_rise]
            set name [get_full_name $leaf]
            if {![dict exists $earliest $name] || $late < [dict get $earliest $name]} {
                dict set earliest $name $late
            }
        }
        set spread [core_clk_spread $sinks]
        set round_masters {}
        set resized 0
        dict for {name late} $earliest {
            if {$latest - $late <= $target} continue
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> size suffix
            set index [lsearch -exact $::clock_buffer_sizes $size]
            if {$index < 1} continue
            set smaller [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr {$index - 1}]]_$suffix]
            if {$smaller eq "NULL"} continue
            dict set round_masters $name $master
            $inst swapMaster $smaller
            puts [format "%s: clock leaf %s %s to %s, earliest sink %.1f ps below the latest" \
                $label $name $master [$smaller getName] [expr {$latest - $late}]]
            incr resized
        }
        if {!$resized} break

        # A smaller leaf can push its own late sinks past the latest one, so a round that widens the
        # spread is taken back and ends the balance.
        if {[core_clk_spread $sinks] > $spread} {
            dict for {name master} $round_masters {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
            }
            puts [format "%s: round %d widened the spread, taken back" $label $round]
            break
        }
        dict for {name master} $round_masters {
            dict set changed $name [[[$block findInst $name] getMaster] getName]
        }
    }
    puts [format "%s: core_clk late arrival spread %.1f ps over %d sinks" $label [core_clk_spread $sinks] \
        [llength $sinks]]
    return $changed
}

# Runs the balance in a session of its own on the current layout, and gives the current session's
# leaf buffers the masters that it chose.
proc balance_clock_tree {work parasitics target rounds label} {
    file mkdir $work
    write_db $work/layout.odb
    set ::env(BALANCE_DB) $work/layout.odb
    set ::env(BALANCE_PARASITICS) $parasitics
    set ::env(BALANCE_TARGET) $target
    set ::env(BALANCE_ROUNDS) $rounds
    set ::env(BALANCE_LABEL) $label
    set ::env(BALANCE_OUT) $work/leaves.txt
    file delete -force $work/leaves.txt
    if {[catch {exec $::env(OPENROAD_EXE) -threads 4 -exit $::clock_balance_dir/clock_balance_run.tcl \
            >& $work/balance.log} message]} {
        error "$label: the balance session failed: $message"
    }
    set log [open $work/balance.log]
    foreach line [split [read $log] "\n"] {
        if {[string match "$label:*" $line]} {
            puts $line
        }
    }
    close $log
    set block [ord::get_db_block]
    set file [open $work/leaves.txt]
    set count 0
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} continue
        lassign $line name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        incr count
    }
    close $file
    file delete $work/layout.odb
    puts "$label: $count leaf buffers resized"
}
