# Macro placement from the band plan. Macros are found by master and instance name in the plan.
# A fakeregfile has all signal pins on its west edge in R0. Only R0, MY, MX and R180 are used, which
# keeps the M4 supply pins horizontal under the M5 straps.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [plan::bands]

foreach slot [dict get $plan slots] {
    lassign $slot name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# PIN EDGES
# The macros' M4 supply bars start 24 nm behind their signal pins. A via dropped on an M5 track
# just behind a pin shorts its M4 end against a bar, so an M5 obstruction over that strip keeps
# the router's vias in the channel.
set strip 0.1
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
foreach slot [dict get $plan slots] {
    lassign $slot name x y orientation
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin [expr {round(0.024 * $dbu)}]
    set depth [expr {round(($strip + 0.024) * $dbu)}]
    if {$orientation in {R0 MX}} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $pin}] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $depth}] [$box yMin] [expr {[$box xMax] - $pin}] [$box yMax]
    }
}

set unplaced [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && ![$inst isPlaced] ? [$inst getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "macros: [llength $unplaced] macros left unplaced, such as [lindex $unplaced 0]"
}
