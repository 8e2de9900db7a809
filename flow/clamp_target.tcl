# The underflow ECO gates every result bit of the debit subtractor with the underflow condition, which
# comes after the last sum bit. Repair would otherwise build the fan-out of an early bit for its own
# arrival, and the gated bit would then miss. So layout times the paths through each bit to the count
# registers as if the bit arrived with the condition, inside the loop target of loop_target.tcl. Like
# that target, this is the flow's own; sign-off and the hand-off views use constraints/rds.sdc alone.
# CLAMP_POINTS names the cells that make each bit, found by function in the synthesized netlist. They
# are kept out of repair, which would otherwise rebuild them under other names.
source $::env(CLAMP_POINTS)

proc clamp_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "clamp target: no arrival at [get_full_name $pin]"
    }
    return [expr {max($rise, $fall)}]
}

# The condition's arrival is read at the underflow register, one gate behind it.
set condition [get_pins -quiet u_conn_state.underflow_valid*/D]
if {[llength $condition] != 1} {
    error "clamp target: no single underflow register input"
}
set condition_arrival [clamp_arrival $condition]
set clamp_starts [get_cells {u_conn_state.debit_current* u_lookup.debit_amount_n*}]
set clamp_ends [get_pins {u_conn_state.g_row*.row_outstanding*/D u_conn_state.debit_current*/D
    u_conn_state.credit_current*/D u_conn_state.member_count*/D}]

set report {}
foreach entry $clamp_bits {
    lassign $entry bit name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clamp target: result bit $bit pin $name not found"
    }
    set_dont_touch [get_cells -of_objects $pin]
    set lead [expr {round($condition_arrival - [clamp_arrival $pin])}]
    if {$lead <= 0} continue
    set_max_delay [expr {640 - 70 - $lead}] -from $clamp_starts -through $pin -to $clamp_ends
    lappend report "$bit:$lead"
}
puts "clamp target: condition at [format %.1f $condition_arrival] ps, bits tightened by their lead in ps: $report"
