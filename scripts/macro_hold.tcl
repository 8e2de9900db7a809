# Hold slack at FF on every SRAM input pin of a final layout. STAGE_DB, SPEF, SDC_FILE, PLATFORM_DIR and
# MACRO_HOLD_LIMIT (ps) come from the caller.
set ::env(TIMING_CORNER) FF
source [file join [file dirname [info script]] .. flow corner_libs.tcl]
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set limit $::env(MACRO_HOLD_LIMIT)
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
}
if {![llength $pins]} {
    puts "macro hold: no macro input pin found"
    exit 2
}

set worst ""
set worst_pin ""
set unconstrained 0
set unchecked {}
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e20} {
        incr unconstrained
        regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} port
        dict incr unchecked $port
        continue
    }

    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
}
if {$worst eq ""} {
    puts "macro hold: no macro input pin has a hold check"
    exit 2
}
# Pins without a hold check, by macro pin name
foreach port [lsort [dict keys $unchecked]] {
    puts [format "macro hold: no check on %d %s pins" [dict get $unchecked $port] $port]
}
set verdict [expr {$worst >= $limit ? "ok" : "MISS"}]
puts [format "macro hold: %d SRAM input pins, %d without a check, worst %.2f ps at FF %s (limit %.1f ps) %s" \
    [llength $pins] $unconstrained $worst $verdict $limit $worst_pin]
exit [expr {$verdict eq "ok" ? 0 : 1}]
