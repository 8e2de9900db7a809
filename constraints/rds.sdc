# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "rds.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
    set ahb_period 10000
} else {
    set core_period 640
    set ahb_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period $ahb_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Shift mode holds the scan enable and the test mode high and both resets inactive, functional mode
# holds the scan enable and the test mode low.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]      ;# scan flops take scan_in
    set_case_analysis 1 [get_ports test_mode]    ;# resets and clock gates under test control
    set_case_analysis 1 [get_ports core_rst_n]   ;# resets held inactive while the chains shift
    set_case_analysis 1 [get_ports ahb_hresetn]  ;# resets held inactive while the chains shift
} else {
    set_case_analysis 0 [get_ports scan_en]      ;# scan flops take their data
    set_case_analysis 0 [get_ports test_mode]    ;# resets come through their synchronizers
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set pdu_in   [get_ports {pdu_tvalid pdu_tdata[*] pdu_tkeep[*] pdu_tlast pdu_tuser[*]}]
set pdu_out  [get_ports pdu_tready]
set cmd_in   [get_ports {cmd_valid cmd_data[*]}]
set cmd_out  [get_ports cmd_ready]
set sub_in   [get_ports sub_ready]
set sub_out  [get_ports {sub_valid sub_data[*]}]
set hw_in    [get_ports hw_ready]
set hw_out   [get_ports {hw_valid hw_addr[*] hw_data[*] hw_strb[*]}]
set cpl_in   [get_ports cpl_ready]
set cpl_out  [get_ports {cpl_valid cpl_data[*]}]
set ahb_in   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set test_in  [get_ports {scan_en test_mode}]

# Chains 0 to 14 shift on core_clk and chain 15 on ahb_hclk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ahb_scan_in  [get_ports {scan_in[15]}]
set ahb_scan_out [get_ports {scan_out[15]}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]
set at_ahb  [at_mean_arrival ahb_hclk]

if {$mode eq "shift"} {
    foreach ports [list $pdu_in $cmd_in $sub_in $hw_in $cpl_in $test_in $core_scan_in] {
        set_input_delay {*}$at_core -max 3000 $ports
        set_input_delay {*}$at_core -min 0 $ports
    }
    foreach ports [list $pdu_out $cmd_out $sub_out $hw_out $cpl_out $core_scan_out] {
        set_output_delay {*}$at_core -max 3000 $ports
        set_output_delay {*}$at_core -min 0 $ports
    }
    foreach ports [list $ahb_in $ahb_scan_in] {
        set_input_delay {*}$at_ahb -max 3000 $ports
        set_input_delay {*}$at_ahb -min 0 $ports
    }
    foreach ports [list $ahb_out $ahb_scan_out] {
        set_output_delay {*}$at_ahb -max 3000 $ports
        set_output_delay {*}$at_ahb -min 0 $ports
    }
} else {
    # PDU stream
    set_input_delay  {*}$at_core -max 288 $pdu_in
    set_input_delay  {*}$at_core -min 0   $pdu_in
    set_output_delay {*}$at_core -max 288 $pdu_out
    set_output_delay {*}$at_core -min 0   $pdu_out

    # Command intake
    set_input_delay  {*}$at_core -max 256 $cmd_in
    set_input_delay  {*}$at_core -min 0   $cmd_in
    set_output_delay {*}$at_core -max 256 $cmd_out
    set_output_delay {*}$at_core -min 0   $cmd_out

    # Sub-commands
    set_input_delay  {*}$at_core -max 256 $sub_in
    set_input_delay  {*}$at_core -min 0   $sub_in
    set_output_delay {*}$at_core -max 256 $sub_out
    set_output_delay {*}$at_core -min 0   $sub_out

    # Host writes
    set_input_delay  {*}$at_core -max 320 $hw_in
    set_input_delay  {*}$at_core -min 0   $hw_in
    set_output_delay {*}$at_core -max 320 $hw_out
    set_output_delay {*}$at_core -min 0   $hw_out

    # Completions
    set_input_delay  {*}$at_core -max 224 $cpl_in
    set_input_delay  {*}$at_core -min 0   $cpl_in
    set_output_delay {*}$at_core -max 224 $cpl_out
    set_output_delay {*}$at_core -min 0   $cpl_out

    # AHB-Lite
    set_input_delay  {*}$at_ahb -max 1000 $ahb_in
    set_input_delay  {*}$at_ahb -min 0    $ahb_in
    set_output_delay {*}$at_ahb -max 1000 $ahb_out
    set_output_delay {*}$at_ahb -min 0    $ahb_out

    # Test ports
    foreach ports [list $test_in $core_scan_in] {
        set_input_delay {*}$at_core -max 288 $ports
        set_input_delay {*}$at_core -min 0   $ports
    }
    set_output_delay {*}$at_core -max 320 $core_scan_out
    set_output_delay {*}$at_core -min 0   $core_scan_out
    set_input_delay  {*}$at_ahb  -max 288 $ahb_scan_in
    set_input_delay  {*}$at_ahb  -min 0   $ahb_scan_in
    set_output_delay {*}$at_ahb  -max 320 $ahb_scan_out
    set_output_delay {*}$at_ahb  -min 0   $ahb_scan_out
}

# CROSSINGS
# The clocks are asynchronous. Every path between them ends in a synchronizer or in a register that a
# synchronized handshake qualifies, so one core period bounds it and its hold check does not apply.
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] ;# crossing bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]                 ;# asynchronous capture
set_max_delay 640 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] ;# crossing bound
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]                 ;# asynchronous capture

# ASYNCHRONOUS RESETS
# The resets assert asynchronously at the reset synchronizers and the port handshake gates, and release
# through the synchronizers, so one core period bounds their paths and no hold check applies.
set resets [get_ports {core_rst_n ahb_hresetn}]
set_max_delay 640 -ignore_clock_latency -from $resets ;# asynchronous input bound
set_false_path -hold -from $resets                    ;# asynchronous input

# The AHB reset pin drives ahb_hreadyout high on its own and through its synchronizer's last stage. The
# fabric is in the same reset and samples nothing while the pin is low, and the port keeps its level when
# the pin rises, because no transfer is held then, so the pin has no budget against the port's 1.0 ns.
# The release reaches the port from the synchronizer's clock and is timed as such.
set_false_path -from [get_ports ahb_hresetn] -to [get_ports ahb_hreadyout] ;# reset pin to the AHB ready port

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late  -net_delay 1.05

# The SRAM macros have a typical view only.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros
