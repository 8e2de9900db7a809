# SRAM CLOCK TAPS
# The tree builder sizes each buffer for the loads it saw, before the SRAM clock buffers were hung on it.
# With SRAM_TAP_CELL, a tap that now drives SRAM clock buffers and is weaker than that cell is swapped for
# it. In run R32 a BUFx4f with six of them took 60 ps and made its subtree the latest (skew 56.7 ps at SS).
if {[info exists ::env(SRAM_TAP_CELL)] && $::env(SRAM_TAP_CELL) ne ""} {
    set block [ord::get_db_block]
    set tap_master [[ord::get_db] findMaster $::env(SRAM_TAP_CELL)]
    if {$tap_master eq "NULL"} {
        error "sram taps: no cell $::env(SRAM_TAP_CELL)"
    }
    regexp {x(\d+)} $::env(SRAM_TAP_CELL) -> tap_drive

    set taps {}
    foreach inst [$block getInsts] {
        if {![string match sram_clock_buffer* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict incr taps [[$iterm getInst] getName]
            }
        }
    }
    if {![dict size $taps]} {
        error "sram taps: no SRAM clock buffer found"
    }

    dict for {tap_name count} $taps {
        set tap [$block findInst $tap_name]
        set master [[$tap getMaster] getName]
        if {![regexp {^BUFx(\d+)} $master -> drive]} {
            error "sram taps: $tap_name is a $master, not a buffer"
        }
        if {$drive >= $tap_drive} {
            puts "sram taps: $tap_name $master with $count SRAM clock buffers kept"
            continue
        }
        $tap swapMaster $tap_master
        puts "sram taps: $tap_name $master with $count SRAM clock buffers to $::env(SRAM_TAP_CELL)"
    }
}
