# HOLD AT THE MACROS
# The SRAM inputs must keep 5 ps of hold at FF in sign-off, which reads the macros' typical-only views with
# a 10% derate that the flow's corners leave out. With MACRO_HOLD_MARGIN (ps) set, layout raises the hold
# uncertainty at the macros' clock pins by that much, so that every hold repair builds the margin there. A
# pin's uncertainty replaces the clock's 8 ps, so the sum is set. Like the loop target, this is the flow's
# own; sign-off and the hand-off views read constraints/rds.sdc alone.
if {[info exists ::env(MACRO_HOLD_MARGIN)] && $::env(MACRO_HOLD_MARGIN) ne ""} {
    set macro_clock_pins [get_pins -quiet {*.u_macro/rclk *.u_macro/wclk *.u_macro/clk}]
    if {![llength $macro_clock_pins]} {
        error "macro hold: no macro clock pin found"
    }
    set_clock_uncertainty -hold [expr {8 + $::env(MACRO_HOLD_MARGIN)}] $macro_clock_pins
    puts "macro hold: [llength $macro_clock_pins] macro clock pins with $::env(MACRO_HOLD_MARGIN) ps more hold uncertainty"
}
