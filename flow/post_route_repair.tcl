set flow_dir [file dirname [info script]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# BOTH CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/macro_hold.tcl
source $flow_dir/layer_rc.tcl

proc repair_extract {name} {
    set spef [file rootname $::env(REPAIR_DB)]_$name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc repair_report {what} {
    puts "post-route repair: $what, worst over SS and FF"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -min
}

repair_extract before
repair_report before

# FILLER CELLS
set fill_pattern {^(FILLER|FILLERxp5|DECAP)}
set fillers 0
set fill_masters {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master_name]} {
        regsub {_ASAP7_75t_S?L$} $master_name {} base
        dict set fill_masters ${base}_ASAP7_75t_L 1
        dict set fill_masters ${base}_ASAP7_75t_SL 1
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "post-route repair: $fillers filler cells removed ([join [dict keys $fill_masters] {, }])"

# THRESHOLD VOLTAGES
set ::vt_keep_parasitics 1
source $flow_dir/vt_policy.tcl
repair_report "after the threshold policy"

# CHANGES FROM HERE ON
# Every cell added or resized in a round is placed and routed again at its end. New and resized cells go
# into the gaps of the filler cells while every other cell stays locked, and only the nets on their pins
# are routed again.
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc place_and_route_changes {before what} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "post-route repair: [llength $changed] cells added or resized by $what"

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "post-route repair: [dict size $touched] nets routed again after $what"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(REPAIR_DRC_REPORT) \
        -droute_end_iter 64 -verbose 1
}

set before [cell_masters]
global_route -start_incremental

# CLOCK SKEW
# The tree stage balances the leaves on placement parasitics. Routing moves the arrivals by a few
# picoseconds either way, so the leaves are balanced again on the extracted ones, to a target just
# inside the 60 ps limit.
source $flow_dir/clock_balance.tcl
balance_clock_tree [file rootname $::env(REPAIR_DB)]_balance [file rootname $::env(REPAIR_DB)]_before.spef \
    $::env(POST_ROUTE_SKEW_TARGET) 3 "post-route repair"

# PORT BUFFERS, SLEW AND HOLD
# Repair behind the tree can take out an input's port buffer (cmd_valid in run R06), so an input that
# drives anything but one buffer gets one again. Slew is held under 300 ps, inside sign-off's 320 ps,
# since hold buffers on long wires to the staging macros broke it.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
        -load_pins [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
        -location $location -buffer_name port_buffer -net_name port_buffer_net
    puts "post-route repair: port buffer on [$bterm getName]"
}
set_max_transition 300 [current_design]
repair_design

# Nets that case analysis holds constant, those of the scan enable among them, get no slew from the timer,
# while sign-off still limits their slew. With REPAIR_CONSTANT_NETS set they are repaired once more with the
# case analysis lifted (a clock gate's scan enable at 320.3 ps in run R29).
if {[info exists ::env(REPAIR_CONSTANT_NETS)] && $::env(REPAIR_CONSTANT_NETS) ne ""} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    repair_design
    set_case_analysis 0 $held
}

repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose

place_and_route_changes $before "slew and hold repair"

# SETUP ON THE ROUTED WIRES
# Slew repair places its buffers where the filler cells leave room, and the wires to them can come out
# longer than estimated (an expect RAM write data bit missed setup by 61 ps in run R16). Setup is
# therefore repaired once more on the extracted wires, by cell sizes alone, so that no cell moves far.
# Rerouting the resized cells' nets takes a few picoseconds back, so the repair aims at 10 ps.
repair_extract routed
set before [cell_masters]
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence size -skip_last_gasp -skip_vt_swap -verbose
place_and_route_changes $before "setup repair"

# FILLER CELLS AND SUPPLIES
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose

repair_extract after
repair_report after
write_db $::env(REPAIR_DB)
