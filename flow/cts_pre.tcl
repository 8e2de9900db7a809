# SRAM CLOCK GATES
# The tree builder would give the SRAMs' port clock gates a tree of their own, clocked apart from the
# flops. Each gate's clock pin leaves the clock net here, and cts_post.tcl hangs it on the register tree.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![get_property [get_pins $name] is_clock]} continue
        set gate "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: SRAM clock pin $name is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        if {[dict exists $::sram_clock_gates [$gate getName]]} continue
        set clock_net [$gate_clock getNet]
        if {$clock_net eq "NULL"} {
            error "cts: clock gate [$gate getName] of $name has no clock"
        }
        dict set ::sram_clock_gates [$gate getName] [list $name [$clock_net getName]]
        $gate_clock disconnect
    }
}
puts "cts: [dict size $::sram_clock_gates] SRAM clock gates taken off the clock nets"
if {![dict size $::sram_clock_gates]} {
    error "cts: no SRAM clock gate found"
}
