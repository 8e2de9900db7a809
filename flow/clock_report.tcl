# Clock arrival at every sink of CLOCK_NAME at the loaded corner: flop clock pins and SRAM clock pins.
# Each sink's arrival is taken midway between its early and late arrival, as sign-off takes it;
# the insertion delay is also given as the latest late arrival.
set block [ord::get_db_block]
set clock_name $::env(CLOCK_NAME)
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
    dict set sinks [get_full_name $pin] [list $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# all_registers gives one clock pin of a two-clock SRAM, so the others are added from the database.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set name [get_full_name $pin]
        if {[dict exists $sinks $name] || ![get_property $pin is_clock]} continue
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} continue
        dict set sinks $name [list sram [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
if {![dict size $sinks]} {
    error "clock report: no sink of $clock_name"
}

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-6s %6s %12s %10s %10s %10s %10s" sinks count "latest (ps)" "mean (ps)" "min (ps)" "max (ps)" "skew (ps)"]
foreach group {flop sram all} {
    set mids {}
    set lates {}
    dict for {name entry} $sinks {
        lassign $entry kind early late
        if {$group ne "all" && $kind ne $group} continue
        if {$early eq "" || $late eq ""} {
            error "clock report: $name has no arrival"
        }
        lappend mids [expr {($early + $late) / 2.0}]
        lappend lates $late
    }
    if {![llength $mids]} continue
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    puts $out [format "%-6s %6d %12.1f %10.1f %10.1f %10.1f %10.1f" $group [llength $mids] \
        [tcl::mathfunc::max {*}$lates] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] $low $high [expr {$high - $low}]]
}

# Earliest and latest sinks
set ranked [lsort -real -index 1 [lmap {name entry} $sinks {
    list $name [expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}]
}]]
puts $out ""
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    puts $out [format "%10.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $out
