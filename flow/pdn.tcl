# Power grid: M1 and M2 rails, M5 and M6 straps over cells and macros, M7 straps to carry the
# current between M6 and M8, and M8 and M9 straps on top, whose M9 shapes are the block pins.
# Signals stop at M7, so M8 and M9 are as dense as their wide-metal spacing allows.

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 at 2.7 um reaches both ends of the rail pieces in every pin channel between macros, whose rows
# are 4.9 um wide; at 5.4 um some were fed from one end only (run R05). The stacks from M2 to M5 keep
# M3 and M4 on their tracks at minimum width, since each stack stands on every rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.0

# CHANNEL ENDS
# The rows of a pin channel stop 1 um short of the macros on either side, and at a 2.7 um pitch the
# macros' halos can cut the strap nearest a row end, so the end was fed along up to 2.7 um of rail
# (13.5 mV at the SRAM clock buffers there, run R19). A VDD and VSS pair stands at both row ends of
# every channel between two macros of a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_pitch
set track_origin [expr {double($track_origin) / $dbu}]
set track_pitch [expr {double($track_pitch) / $dbu}]
set row_halo $::env(MACRO_ROWS_HALO_X)
set strap_width 0.12
set pair_pitch 0.192                    ;# VDD to VSS centre, four M5 tracks
set end_inset 0.05

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap edge [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {double($edge) / $dbu}}]
    }
}

set pair_centres {}
foreach west $macro_boxes {
    lassign $west west_x0 west_x1 west_y0 west_y1
    set east ""
    foreach other $macro_boxes {
        lassign $other x0 x1 y0 y1
        if {$x0 <= $west_x1 || $y1 <= $west_y0 || $y0 >= $west_y1} continue
        if {$east eq "" || $x0 < [lindex $east 0]} {
            set east $other
        }
    }
    if {$east eq ""} continue
    set row_x0 [expr {$west_x1 + $row_halo}]
    set row_x1 [expr {[lindex $east 0] - $row_halo}]
    if {$row_x1 - $row_x0 < 2 * ($pair_pitch + $strap_width)} continue
    set first [expr {$row_x0 + $end_inset + $strap_width / 2}]
    set last [expr {$row_x1 - $end_inset - $strap_width / 2 - $pair_pitch}]
    lappend pair_centres [expr {$track_origin + ceil(($first - $track_origin) / $track_pitch - 1e-6) * $track_pitch}]
    lappend pair_centres [expr {$track_origin + floor(($last - $track_origin) / $track_pitch + 1e-6) * $track_pitch}]
}
foreach centre [lsort -real -unique $pair_centres] {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$pair_pitch - $strap_width}] -pitch 10.0 \
        -offset [expr {$centre - $core_x}] -number_of_straps 1 -starts_with POWER
}
puts "pdn: [llength [lsort -real -unique $pair_centres]] M5 strap pairs at the ends of the channel rows"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4} -min_width_layers {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V7 cuts need 45 nm and more between them, so the arrays are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros' supply pins are horizontal M4 bars across their width. The staging block draws most
# of the block's current, so M5 straps at 1.08 um reach each bar about eight times.
define_pdn_grid -name macros -macro -default -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.27
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
