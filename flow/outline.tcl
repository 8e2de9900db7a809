# Die outline, 1.5 wide to 1 high, with the core at the starting utilization of cells and macros
# from the synthesized netlist. OUTLINE_UM (die width and height) freezes it.

set utilization 0.62
set aspect 1.5
set margin 2.16                         ;# core to die, 8 rows
set step 1.08                           ;# die height step: 4 rows, and 30 sites for the width

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve (aspect * h - 2 m) (h - 2 m) = core area for the die height h.
set die_height [expr {((1 + $aspect) * $margin + sqrt(pow((1 - $aspect) * $margin, 2) + $aspect * $core_area)) / $aspect}]
set die_height [expr {ceil($die_height / $step - 1e-9) * $step}]
set die_width [expr {$aspect * $die_height}]

if {[info exists ::env(OUTLINE_UM)] && [llength $::env(OUTLINE_UM)] == 2} {
    lassign $::env(OUTLINE_UM) die_width die_height
    set source "frozen"
} else {
    set source "derived"
}

set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {label value} [list \
    "cell area um2" [format %.1f $cell_area] \
    "macro area um2" [format %.1f $macro_area] \
    "outline" $source \
    "die um" [format "%.3f x %.3f" $die_width $die_height] \
    "core um" [format "%.3f x %.3f" $core_width $core_height] \
    "utilization pct" [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts $report [format "%-16s %s" $label $value]
    puts [format "outline: %-16s %s" $label $value]
}
close $report
