# Band plan of the core. The macros stand in two rows along the north and south edges, in
# face-to-face pairs that share a pin channel and back to back between pairs, so that the middle of
# the core stays free for the logic and the west to east datapath. The north row holds the parent
# address RAM and the sub-command table at its west end, above the lookup and the intake, then
# staging. The south row holds staging and, at its east end, the two counter RAMs beside the drain.
# Each staging lane (one 64-bit slice of all eight banks) takes a stretch of columns of its own
# across both rows, so that its write bus and its 8 to 1 read select stay local. The pin script
# makes the plan and keeps it in the database, where the macro script reads it back.

namespace eval plan {
    variable least_channel 4.0          ;# narrowest pin channel of a face-to-face pair
    variable back_gap 0.054             ;# between the backs of neighbouring pairs
    variable staging_pairs 16           ;# 32 staging macros
    variable site 0.054
    variable row_grid 2.16              ;# rows and M4 tracks, so the macro pins sit on tracks
}

proc plan::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: no master $name"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc plan::snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Lowest y at or above the given one (um) at which the M4 signal pins of the master lie on M4
# tracks, upright or mirrored about the x axis.
proc plan::on_track {y master_name mirrored} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count pitch
    set master [[ord::get_db] findMaster $master_name]
    set pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set pin [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {$pin ne ""} break
    }
    if {$pin eq ""} {
        error "plan: $master_name has no M4 signal pin"
    }
    if {$mirrored} {
        set pin [expr {[$master getHeight] - $pin}]
    }
    set start [expr {round($y * $dbu)}]
    set offset [expr {($start + $pin - $origin) % $pitch}]
    set shift [expr {$offset ? $pitch - $offset : 0}]
    return [expr {double($start + $shift) / $dbu}]
}

# Left edge (um) of a macro whose M4 pins face west, moved left by less than one M5 pitch so that
# its pins stand midway between two M5 tracks. With a track inside a pin, the router drops its
# via there and the via's M4 end comes too close to the macro's supply bars (some 300 spacing
# faults a macro).
proc plan::west_pins_off_track {x master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count pitch
    set width ""
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set width [expr {[$box xMax] - [$box xMin]}]
            }
        }
        break
    }
    set left [expr {round($x * $dbu)}]
    set target [expr {($pitch - $width) / 2}]
    set shift [expr {(($left - $origin) % $pitch - $target + $pitch) % $pitch}]
    return [expr {double($left - $shift) / $dbu}]
}

# Instances of a master whose name fits the pattern, with the index words of the name.
proc plan::macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        set words [regexp -inline $pattern $name]
        if {[llength $words]} {
            lappend found [list [$inst getName] {*}[lrange $words 1 end]]
        }
    }
    return $found
}

# Sub-command macros in index order. The table holds NUM_CONN x 8 entries of 128 a macro, so the
# count follows the netlist's NUM_CONN and must run from 0 without a gap.
proc plan::subcmd_macros {} {
    set found [lsort -integer -index 1 [macros_of fakeregfile_128x64 {u_subcmd_table\.g_ram\[(\d+)\]\.u_sram\.u_macro$}]]
    set count [llength $found]
    if {$count < 1 || $count > 8 || [lindex $found end 1] != $count - 1} {
        error "plan: sub-command macros [lmap entry $found {lindex $entry 1}] do not make a table of 1 to 8 macros"
    }
    return [lmap entry $found {lindex $entry 0}]
}

# Lay a row of macros from x along the row, in face-to-face pairs with a channel between them.
# Each item is {name width}. A lone last macro faces west across a channel of its own. The backs
# of neighbouring pairs keep a site apart, since the macros' M1 to M3 obstructions may not touch.
# Returns the slots {name x facing} and the channels {x0 x1}.
proc plan::lay_row {items x channel} {
    variable back_gap
    set slots {}
    set channels {}
    for {set index 0} {$index < [llength $items]} {incr index 2} {
        lassign [lindex $items $index] left left_width
        if {$index + 1 < [llength $items]} {
            lassign [lindex $items [expr {$index + 1}]] right right_width
            lappend slots [list $left $x east]
            set x [expr {$x + $left_width}]
            lappend channels [list $x [expr {$x + $channel}]]
            set x [expr {$x + $channel}]
            lappend slots [list $right $x west]
            set x [expr {$x + $right_width + $back_gap}]
        } else {
            lappend channels [list $x [expr {$x + $channel}]]
            set x [expr {$x + $channel}]
            lappend slots [list $left $x west]
            set x [expr {$x + $left_width}]
        }
    }
    return [list $slots $channels $x]
}

proc plan::row_width {items} {
    return [tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]]
}

proc plan::bands {} {
    variable back_gap
    variable least_channel
    variable staging_pairs
    variable site
    variable row_grid

    set block [ord::get_db_block]
    set kept [odb::dbStringProperty_find $block floorplan_bands]
    if {$kept ne "NULL"} {
        return [$kept getValue]
    }

    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set width [expr {[um [$core xMax]] - $x0}]
    set height [expr {[um [$core yMax]] - $y0}]
    set top [expr {$y0 + $height}]
    lassign [master_size fakeregfile_128x64] rf_width rf_height
    lassign [master_size fakeram_256x64] pa_width pa_height

    # Macros stand on the site grid, so each takes its width rounded up to whole sites.
    set rf_width [expr {ceil($rf_width / $site - 1e-9) * $site}]
    set pa_width [expr {ceil($pa_width / $site - 1e-9) * $site}]

    # MACROS
    set subcmd [subcmd_macros]
    set address [macros_of fakeram_256x64 {u_parent_table\.u_addr_ram\.u_macro$}]
    set counters [concat \
        [macros_of fakeregfile_128x64 {u_parent_table\.u_(count)_ram\.u_macro$}] \
        [macros_of fakeregfile_128x64 {u_parent_table\.u_(expect)_ram\.u_macro$}]]
    if {[llength $address] != 1 || [llength $counters] != 2} {
        error "plan: parent table has [llength $address] address and [llength $counters] counter macros, 1 and 2 expected"
    }
    set staging [macros_of fakeregfile_128x64 {u_staging\.g_bank\[(\d+)\]\.g_lane\[(\d+)\]\.u_sram\.u_macro$}]
    if {[llength $staging] != 2 * $staging_pairs} {
        error "plan: [llength $staging] staging macros found, [expr {2 * $staging_pairs}] expected"
    }

    # STAGING MACROS PER ROW
    # The north row starts with the address RAM and the sub-command table. Staging macros are shared out
    # one at a time, so that the narrower of the two rows' channels is as wide as it can be. A row of n
    # macros has ceil(n / 2) channels, a lone last macro facing west across one of its own.
    set head [concat [list [list [lindex $address 0 0] $pa_width]] [lmap name $subcmd {list $name $rf_width}]]
    set head_channels [expr {([llength $head] + 1) / 2}]
    set staging_count [expr {2 * $staging_pairs}]
    set best -1
    set best_wider -1
    for {set north 0} {$north <= $staging_count} {incr north} {
        set north_count [expr {[llength $head] + $north}]
        set south_count [expr {$staging_count - $north + [llength $counters]}]
        set north_ways [expr {($north_count + 1) / 2}]
        set south_ways [expr {($south_count + 1) / 2}]
        set north_channel [expr {($width - [row_width $head] - $north * $rf_width
            - $north_ways * $back_gap) / $north_ways}]
        set south_channel [expr {($width - $south_count * $rf_width - $south_ways * $back_gap) / $south_ways}]
        # Splits whose narrower channels tie within rounding go by the wider one.
        set channel [expr {min($north_channel, $south_channel)}]
        set wider [expr {max($north_channel, $south_channel)}]
        if {$channel > $best + 1e-6 || (abs($channel - $best) <= 1e-6 && $wider > $best_wider)} {
            set best $channel
            set best_wider $wider
            set north_staging $north
            set channels [list $north_channel $south_channel]
            set ways [list $north_ways $south_ways]
        }
    }
    if {$best < $least_channel} {
        error [format "plan: the core is too narrow for the macro rows, channels of %.2f um" $best]
    }
    lassign $channels north_channel south_channel
    set north_channel [snap $north_channel $site]
    set south_channel [snap $south_channel $site]

    # LANES
    # Staging slots are dealt out west to east over both rows, eight to a lane, banks in order.
    set north_items [concat $head [lrepeat $north_staging [list staging $rf_width]]]
    set south_items [concat [lrepeat [expr {$staging_count - $north_staging}] [list staging $rf_width]] \
        [lmap entry $counters {list [lindex $entry 0] $rf_width}]]
    lassign [lay_row $north_items $x0 $north_channel] north_slots north_gaps north_end
    lassign [lay_row $south_items $x0 $south_channel] south_slots south_gaps south_end

    set staging_slots {}
    foreach row {north south} {
        foreach slot [set ${row}_slots] {
            if {[lindex $slot 0] eq "staging"} {
                lappend staging_slots [list $row {*}[lrange $slot 1 end]]
            }
        }
    }
    set staging_slots [lsort -real -index 1 $staging_slots]
    set by_lane {}
    foreach entry $staging {
        lassign $entry name bank lane
        dict lappend by_lane $lane [list $name $bank]
    }
    set next 0
    set placed {}
    foreach lane [lsort -integer [dict keys $by_lane]] {
        foreach entry [lsort -integer -index 1 [dict get $by_lane $lane]] {
            lassign [lindex $staging_slots $next] row x facing
            lappend placed [list [lindex $entry 0] $row $x $facing]
            incr next
        }
    }

    # SLOTS
    # North row flush with the top of the core in R0 and MY, read pins at the bottom facing the
    # middle. South row flush with the bottom in MX and R180, read pins at the top.
    set north_y [snap [expr {$top - $rf_height}] $row_grid]
    set pa_y [snap [expr {$top - $pa_height}] $row_grid]
    set south_y [on_track [expr {ceil($y0 / $row_grid - 1e-9) * $row_grid}] fakeregfile_128x64 1]
    set orient {north,east MY north,west R0 south,east R180 south,west MX}
    set slots {}
    foreach row {north south} {
        foreach slot [set ${row}_slots] {
            lassign $slot name x facing
            if {$name eq "staging"} continue
            lappend placed [list $name $row $x $facing]
        }
    }
    foreach entry $placed {
        lassign $entry name row x facing
        set y [expr {$row eq "south" ? $south_y : ($name eq [lindex $address 0 0] ? $pa_y : $north_y)}]
        set master [expr {$name eq [lindex $address 0 0] ? "fakeram_256x64" : "fakeregfile_128x64"}]
        if {$facing eq "west"} {
            set x [west_pins_off_track $x $master]
        }
        lappend slots [list $name [format %.3f $x] $y [dict get $orient $row,$facing]]
    }

    dict set plan core [list $x0 $y0 $width $height]
    dict set plan slots $slots
    dict set plan middle [list [expr {$south_y + $rf_height}] [expr {min($north_y, $pa_y)}] $north_y]
    dict set plan head [list $x0 [lindex $north_gaps [expr {$head_channels - 1}] 1]]
    odb::dbStringProperty_create $block floorplan_bands $plan

    set report [open $::env(REPORTS_DIR)/2_bands.txt w]
    puts $report [format "%-8s %6s %13s %11s %9s" row channels "channel (um)" "width (um)" "free (um)"]
    puts $report [format "%-8s %6d %13.2f %11.2f %9.2f" north [lindex $ways 0] $north_channel \
        [expr {$north_end - $x0}] [expr {$x0 + $width - $north_end}]]
    puts $report [format "%-8s %6d %13.2f %11.2f %9.2f" south [lindex $ways 1] $south_channel \
        [expr {$south_end - $x0}] [expr {$x0 + $width - $south_end}]]
    puts $report "staging macros in the north row: $north_staging of $staging_count"
    lassign [dict get $plan middle] middle_bottom middle_top
    puts $report [format "middle %.2f to %.2f um, %.2f um high (%.2f beside the address RAM)" \
        $middle_bottom $north_y [expr {$north_y - $middle_bottom}] [expr {$middle_top - $middle_bottom}]]
    close $report
    return $plan
}
