# Feed points of the supply nets for sign-off's drop analysis: the chip's bumps stand on a square
# grid of BUMP_PITCH um over the die, VDD and VSS alternating, and each bump feeds the M9 straps of
# its net that lie under its pad of BUMP_PAD um. Writes the [power] sources to POWER_SOURCES.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int($width / $pitch)}]
set rows [expr {int($height / $pitch)}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

proc m9_straps {net_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    return [lsort -real -index 0 $straps]
}

# Each bump stands midway between a VDD and a VSS strap, so its pad covers as many of each.
set vdd_straps [m9_straps VDD]
set vss_straps [m9_straps VSS]
set middle [expr {([lindex $vdd_straps 0 0] + [lindex $vss_straps 0 0]) / 2}]
set strap_pitch [expr {2 * abs([lindex $vdd_straps 0 0] - [lindex $vss_straps 0 0])}]
set x0 [expr {$x0 - fmod($x0 - $middle, $strap_pitch)}]

set out [open $::env(POWER_SOURCES) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} parity {0 1} straps [list $vdd_straps $vss_straps] {
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set bump_x [expr {$x0 + $column * $pitch}]
            set bump_y [expr {$y0 + $row * $pitch}]
            foreach strap $straps {
                lassign $strap x bottom top
                if {abs($x - $bump_x) <= $pad / 2.0 && $bump_y >= $bottom && $bump_y <= $top} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $bump_y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "power sources: no M9 strap of $net_name lies under a bump"
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    puts "power sources: $net_name fed at [llength $points] points"
}
close $out
