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
source $flow_dir/layer_rc.tcl

proc eco_extract {name} {
    set spef [file rootname $::env(ECO_DB)]_$name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc eco_report {what} {
    puts "route eco: $what, worst over SS and FF"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -min
}

eco_extract before
eco_report before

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
puts "route eco: $fillers filler cells removed ([join [dict keys $fill_masters] {, }])"

# THRESHOLD VOLTAGES
set ::vt_keep_parasitics 1
source $flow_dir/vt_policy.tcl
eco_report "after the threshold policy"

# CHANGES FROM HERE ON
# Every cell added or resized below is placed and routed again at the end.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
global_route -start_incremental

# CLOCK SKEW
# Skew is judged as the spread of the late arrivals at SS over every core_clk sink, and the routed tree
# of run R07 read 61.2 ps there because one drain leaf of eight flops came 1.8 ps earlier than the rest.
# A leaf buffer whose earliest sink lies more than ECO_SKEW_TARGET below the latest sink is taken one
# size down, up to three rounds. Only early leaves change, so the latest arrival stays where it is.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set skew_target $::env(ECO_SKEW_TARGET)

# Flop clock pins and the macros' clock pins, as the clock-tree check counts them
proc core_clk_sinks {block} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        if {![$master isBlock] && [$inst findITerm CLK] eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_name [[$iterm getMTerm] getName]
            if {![$master isBlock] && $pin_name ne "CLK"} continue
            set pin [get_pins -quiet "[$inst getName]/$pin_name"]
            if {$pin eq ""} continue
            if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} continue
            lappend sinks $pin
        }
    }
    return $sinks
}

set sinks [core_clk_sinks $block]
for {set round 1} {$round <= 3} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    set earliest {}
    foreach pin $sinks {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set leaf [get_cells -of_objects $driver]
        if {![string match clkbuf_leaf_* [get_full_name $leaf]]} continue
        set late [get_property $pin arrival_max_rise]
        set name [get_full_name $leaf]
        if {![dict exists $earliest $name] || $late < [dict get $earliest $name]} {
            dict set earliest $name $late
        }
    }
    set resized 0
    dict for {name late} $earliest {
        if {$latest - $late <= $skew_target} continue
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> size suffix
        set index [lsearch -exact $buffer_sizes $size]
        if {$index < 1} continue
        set smaller [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index - 1}]]_$suffix]
        if {$smaller eq "NULL"} continue
        $inst swapMaster $smaller
        puts [format "route eco: clock leaf %s %s to %s, earliest sink %.1f ps below the latest" \
            $name $master [$smaller getName] [expr {$latest - $late}]]
        incr resized
    }
    if {!$resized} break
}
set spread [expr {[tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]] \
    - [tcl::mathfunc::min {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]}]
puts [format "route eco: core_clk late arrival spread %.1f ps over %d sinks" $spread [llength $sinks]]

# PORT BUFFERS, SLEW AND HOLD
# Repair behind the tree can take out an input's port buffer (cmd_valid in run R06), so an input that
# drives anything but one buffer gets one again. Slew is held under 300 ps, inside sign-off's 320 ps,
# since hold buffers on long wires to the staging macros broke it. New and resized cells go into the
# gaps of the filler cells while every other cell stays locked, and only the nets on their pins are
# routed again.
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
    puts "route eco: port buffer on [$bterm getName]"
}
set_max_transition 300 [current_design]
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose

# PLACEMENT OF THE NEW CELLS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "route eco: [llength $changed] cells added or resized by the repairs"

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

# INCREMENTAL ROUTING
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
puts "route eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DRC_REPORT) \
    -droute_end_iter 64 -verbose 1

# FILLER CELLS AND SUPPLIES
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose

eco_extract after
eco_report after
write_db $::env(ECO_DB)
