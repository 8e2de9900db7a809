# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the flops.
# Their clock pins leave the clock net here, and cts_post.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![get_property [get_pins $name] is_clock]} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
if {![llength $::sram_clock_pins]} {
    error "cts: no SRAM clock pin found"
}
