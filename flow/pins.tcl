# Pins by edge: PDU stream west, host writes and completions east, command intake and sub-commands
# north, AHB, clocks, resets and test south. Pins are spread evenly over the stretch of edge in front
# of the logic that serves them, on alternating layers where they are dense.

source [file join [file dirname [info script]] plan.tcl]

proc pins_of {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                lappend found [list $base $index $name]
            } else {
                lappend found [list $name -1 $name]
            }
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $pattern"
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }]
}

# Bytes of a data bus, each led by its byte strobe, from byte first to byte last.
proc byte_lanes {data strobe first last} {
    set names {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        lappend names "$strobe\[$byte\]"
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend names "$data\[$bit\]"
        }
    }
    return $names
}

# Spread the pins over edge coordinates from..to (um, along the edge), cycling through the layers.
proc place_edge {edge names from to layers} {
    set die [[ord::get_db_block] getDieArea]
    set width [plan::um [$die xMax]]
    set height [plan::um [$die yMax]]
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set plan [plan::bands]
lassign [dict get $plan core] core_x core_y core_width core_height
lassign [dict get $plan middle] middle_bottom middle_top north_y
set die_width [plan::um [[[ord::get_db_block] getDieArea] xMax]]

# WEST: PDU stream between the macro rows, control in the middle of the data bytes
set west [concat [byte_lanes pdu_tdata pdu_tkeep 0 15] \
    pdu_tvalid pdu_tready pdu_tlast [pins_of pdu_tuser*] \
    [byte_lanes pdu_tdata pdu_tkeep 16 31]]
place_edge west $west [expr {$middle_bottom + 2}] [expr {$middle_top - 2}] {M4 M6}

# NORTH: command intake over the address RAM and the sub-command table, sub-commands east of it
# over the issue logic. Both cross the north row on M5 and M7.
lassign [dict get $plan head] head_from head_to
set sub_to [expr {$head_to + 0.6 * ($head_to - $head_from)}]
place_edge north [concat cmd_valid cmd_ready [pins_of cmd_data*]] [expr {$head_from + 2}] $head_to {M5 M7}
place_edge north [concat sub_valid sub_ready [pins_of sub_data*]] $head_to $sub_to {M5 M7}

# EAST: completions and host writes between the macro rows
set east [concat cpl_valid cpl_ready [pins_of cpl_data*] hw_valid hw_ready [pins_of hw_addr*] \
    [byte_lanes hw_data hw_strb 0 31]]
place_edge east $east [expr {$middle_bottom + 2}] [expr {$north_y - 2}] {M4 M6}

# SOUTH: AHB west of the middle below the register block, with its clock and reset at the ends
set ahb [concat ahb_hclk ahb_hresetn ahb_hsel ahb_hready ahb_hreadyout ahb_hresp ahb_irq ahb_hwrite \
    [pins_of ahb_htrans*] [pins_of ahb_hsize*] [pins_of ahb_haddr*] [pins_of ahb_hwdata*] [pins_of ahb_hrdata*]]
set ahb_from [expr {$core_x + 0.25 * $core_width}]
set ahb_to [expr {$core_x + 0.45 * $core_width}]
place_edge south $ahb $ahb_from $ahb_to {M5}

# The core clock enters at the middle of the south edge.
set middle [expr {$die_width / 2}]
place_edge south {test_mode scan_en core_clk core_rst_n} [expr {$middle - 4}] [expr {$middle + 4}] {M5}

# Scan chains 0 to 14 run in strips of the core from west to east, chain 15 in the AHB domain.
set strip [expr {$core_width / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set centre [expr {$core_x + ($chain + 0.5) * $strip}]
    place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$centre - 1}] [expr {$centre + 1}] {M7}
}
set centre [expr {($ahb_from + $ahb_to) / 2}]
place_edge south {{scan_in[15]} {scan_out[15]}} [expr {$centre - 1}] [expr {$centre + 1}] {M7}

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
