# Macro placement. Macros are found by master and instance name, sizes come from the library.
# A fakeregfile has all signal pins on its west edge in R0, so MY faces them east. Only R0 and MY
# are used, which keeps the M4 supply pins horizontal under the M5 straps.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [plan::columns]
lassign [dict get $plan core] core_x core_y core_width core_height
set core_top [expr {$core_y + $core_height}]
lassign [plan::master_size fakeregfile_128x64] rf_width rf_height
lassign [plan::master_size fakeram_256x64] pa_width pa_height
set row_grid 2.16                       ;# rows and M4 tracks, so the macro pins sit on tracks

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Instances of a master whose name fits the pattern; the index words of the name are returned too.
proc macros_of {master pattern} {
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

proc put {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# STAGING
# Banks 2p and 2p+1 face each other across one channel, the backs of neighbouring pairs touch.
# Lane L of every bank is row L, so each row of macros holds one 64-bit slice of the lines.
set staging [macros_of fakeregfile_128x64 {u_staging\.g_bank\[(\d+)\]\.g_lane\[(\d+)\]\.u_sram\.u_macro$}]
if {[llength $staging] != 32} {
    error "macros: [llength $staging] staging macros found, 32 expected"
}
set staging_y [snap_down [expr {$core_y + ($core_height - 4 * $rf_height) / 2}] $row_grid]
foreach entry $staging {
    lassign $entry name bank lane
    set pair_x [expr {[dict get $plan staging] + ($bank / 2) * [dict get $plan pair]}]
    set y [expr {$staging_y + $lane * $rf_height}]
    if {$bank % 2 == 0} {
        put $name $pair_x $y MY
    } else {
        put $name [expr {$pair_x + $rf_width + $plan::channel}] $y R0
    }
}

# SUB-COMMAND TABLE
# Two columns of three facing each other, with the lookup logic in their channel.
set subcmd [macros_of fakeregfile_128x64 {u_subcmd_table\.g_ram\[(\d+)\]\.u_sram\.u_macro$}]
if {[llength $subcmd] != 6} {
    error "macros: [llength $subcmd] sub-command macros found, 6 expected"
}
set subcmd_y [snap_down [expr {$core_top - $pa_height - $plan::pa_gap - 3 * $rf_height}] $row_grid]
foreach entry $subcmd {
    lassign $entry name index
    set y [expr {$subcmd_y + ($index % 3) * $rf_height}]
    if {$index < 3} {
        put $name [dict get $plan subcmd] $y MY
    } else {
        put $name [expr {[dict get $plan subcmd] + $rf_width + $plan::channel}] $y R0
    }
}

# PARENT TABLE
# The address RAM sits at the north edge above the west sub-command column, facing the intake
# logic east of it. The counter RAMs stack at the north-east corner and face the drain.
set address [macros_of fakeram_256x64 {u_parent_table\.u_addr_ram\.u_macro$}]
set counters [concat \
    [macros_of fakeregfile_128x64 {u_parent_table\.u_(count)_ram\.u_macro$}] \
    [macros_of fakeregfile_128x64 {u_parent_table\.u_(expect)_ram\.u_macro$}]]
if {[llength $address] != 1 || [llength $counters] != 2} {
    error "macros: parent table has [llength $address] address and [llength $counters] counter macros, 1 and 2 expected"
}
set pa_y [snap_down [expr {$core_top - $pa_height}] $row_grid]
put [lindex $address 0 0] [dict get $plan subcmd] $pa_y MY

set counter_x [expr {$core_x + $core_width - $rf_width}]
set counter_y [snap_down [expr {$core_top - 2 * $rf_height}] $row_grid]
foreach entry $counters {
    put [lindex $entry 0] $counter_x $counter_y R0
    set counter_y [expr {$counter_y + $rf_height}]
}

# HALOS AND CHANNEL MOUTHS
# A soft blockage in front of each channel end keeps the placer from filling the mouth through
# which the channel's wires leave.
set mouth 3.0
set channels [list [list [expr {[dict get $plan subcmd] + $rf_width}] $subcmd_y [expr {$subcmd_y + 3 * $rf_height}]]]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {[dict get $plan staging] + $pair * [dict get $plan pair] + $rf_width}]
    lappend channels [list $x $staging_y [expr {$staging_y + 4 * $rf_height}]]
}
foreach channel $channels {
    lassign $channel x bottom top
    set x1 [expr {$x + $plan::channel}]
    if {$bottom - $mouth > $core_y} {
        create_blockage -region [list $x [expr {$bottom - $mouth}] $x1 $bottom] -soft
    }
    if {$top + $mouth < $core_top} {
        create_blockage -region [list $x $top $x1 [expr {$top + $mouth}]] -soft
    }
}

set unplaced [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && ![$inst isPlaced] ? [$inst getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "macros: [llength $unplaced] macros left unplaced, such as [lindex $unplaced 0]"
}
