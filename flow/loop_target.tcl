# The window loops must keep 70 ps of setup slack at SS for the ECO's clamp, and repair stops at zero
# slack. So layout times them 70 ps short of the core clock period. This constraint is the flow's own
# target; sign-off and the hand-off views use constraints/rds.sdc alone.
set loop_starts [get_cells {u_conn_state.debit_current* u_conn_state.credit_current*}]
set loop_ends [get_pins u_conn_state.g_row*.row_outstanding*/D]
set_max_delay [expr {640 - 70}] -from $loop_starts -to $loop_ends
puts "loop target: [llength $loop_starts] count registers to [llength $loop_ends] row register inputs within 570 ps"
