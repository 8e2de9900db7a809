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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/layer_rc.tcl

# PATCH COMMANDS
namespace eval eco {
    variable created {}
    variable touched {}
}

proc eco::find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name"
}

proc eco::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco::touch {net} {
    variable touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc eco::net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco::cell {name master_name} {
    variable created
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: cell $name exists"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend created $inst
}

proc eco::pin {cell pin net_name} {
    set iterm [[eco::find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $cell has no pin $pin"
    }
    eco::touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set net [eco::find_net $net_name]
    $iterm connect $net
    eco::touch $net
}

proc eco::move_loads {net_name new_name keep} {
    set net [eco::find_net $net_name]
    set new [eco::find_net $new_name]
    set kept [lmap name $keep {[eco::find_inst $name] getName}]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $kept} continue
        $iterm disconnect
        $iterm connect $new
        incr moved
    }
    foreach bterm [$net getBTerms] {
        error "eco: $net_name drives port [$bterm getName], which move_loads does not move"
    }
    if {!$moved} {
        error "eco: $net_name has no load to move"
    }
    eco::touch $net
    eco::touch $new
}

# The new flops take the clock leaf and the scan enable of a register of their unit, and join its
# scan chain just ahead of it.
proc eco::join {register_name flop_names} {
    set register [eco::find_inst $register_name]
    set clock [[$register findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} {
        error "eco: the clock of $register_name comes from [expr {$driver eq "" ? "no cell" : [$driver getName]}], not a tree buffer"
    }
    set enable [[$register findITerm SE] getNet]
    set chain [[$register findITerm SI] getNet]
    foreach name $flop_names {
        set flop [eco::find_inst $name]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $chain
        eco::touch $chain
        set chain [[$flop findITerm QN] getNet]
    }
    [$register findITerm SI] disconnect
    [$register findITerm SI] connect $chain
    eco::touch $clock
    eco::touch $enable
    eco::touch $chain
}

# FILLER CELLS
set fill_masters {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|FILLERxp5|DECAP)} $master_name]} {
        regsub {_ASAP7_75t_S?L$} $master_name {} base
        dict set fill_masters ${base}_ASAP7_75t_L 1
        dict set fill_masters ${base}_ASAP7_75t_SL 1
        odb::dbInst_destroy $inst
    }
}

# PATCH
# The gate-level patch of scripts/eco_plan.py. Every base cell stays where it is; the new cells go into
# the gaps of the filler cells.
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
source $::env(ECO_PATCH)
global_connect
puts "eco: [llength $eco::created] cells added, [dict size $eco::touched] nets touched"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the placed cells that share its nets, base cells first, then
# new cells placed in an earlier round; detailed placement then makes them legal.
set unplaced $eco::created
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set placed_now {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {SI SE CLK} || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                if {$round == 0 && ![dict exists $base_cells [$neighbour getName]]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            lappend placed_now [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced [lmap inst $unplaced {expr {[$inst isPlaced] ? [continue] : $inst}}]
}
if {[llength $unplaced]} {
    error "eco: no place found for [[lindex $unplaced 0] getName] and [expr {[llength $unplaced] - 1}] more"
}

# UNDERFLOW CONDITION
# The base places the condition's gate by the underflow register, its one late load, and that can be far
# from the subtractor that drives the gate (57 um on the base of run R37, which left the debit loop 40 ps
# with the clamp). The clamp takes the condition back to the result bits, so the gate moves to the centre
# of the gates that drive it, whose inputs from flops come early, and the condition buffer goes beside it.
set condition_buffer [eco::find_inst eco_underflow_1]
set condition_net [[$condition_buffer findITerm A] getNet]
set condition_gate ""
foreach iterm [$condition_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set condition_gate [$iterm getInst]
    }
}
if {$condition_gate eq "" || ![dict exists $base_cells [$condition_gate getName]]} {
    error "eco: the condition buffer is not driven by a cell of the base"
}
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$condition_gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {!$count} {
    error "eco: no gate drives the condition's gate [$condition_gate getName]"
}

# The gate's other loads stay where they are, behind a buffer of their own beside the gate, so that the
# long wire back to them hangs off neither the gate nor the condition buffer.
eco::net eco_condition_far_n
eco::cell eco_condition_far BUFx4f_ASAP7_75t_L
eco::pin eco_condition_far A [$condition_net getName]
eco::move_loads [$condition_net getName] eco_condition_far_n [list [$condition_buffer getName] eco_condition_far]
eco::pin eco_condition_far Y eco_condition_far_n
foreach inst [list $condition_gate $condition_buffer [eco::find_inst eco_condition_far]] {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
dict unset base_cells [$condition_gate getName]
foreach iterm [$condition_gate getITerms] {
    eco::touch [$iterm getNet]
}
puts [format "eco: condition gate %s moved to %.1f %.1f" [$condition_gate getName] \
    [expr {double($sum_x / $count) / $dbu}] [expr {double($sum_y / $count) / $dbu}]]

proc eco_lock_and_place {base_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
eco_lock_and_place $base_cells

# CLOCK LEAVES
# A new flop is placed by its data, which can lie far from the leaf of the register whose chain it
# joined. Seven flops 50 um from their leaf buffer drove its slew to 66 ps at TT (limit 60), so each new
# flop moves to the nearest leaf of the same tree, at most two new flops to a leaf. Only leaves that drive
# flops alone are taken: leaves that drive clock gates or macro clock pins arrive about 90 ps early, and
# two flops on such leaves made 133.8 ps of skew at SS in the trial.
proc eco_nearest_leaves {flops} {
    set block [ord::get_db_block]
    set added {}
    foreach flop $flops {
        set current [[$flop findITerm CLK] getNet]
        if {![regexp {^clknet_leaf_\d+_(.+)$} [$current getName] -> tree]} {
            error "eco: [$flop getName] hangs on [$current getName], not a leaf of the clock tree"
        }
        lassign [$flop getLocation] flop_x flop_y
        set best ""
        set best_distance 0
        foreach net [$block getNets] {
            set name [$net getName]
            if {![string match clknet_leaf_*_$tree $name] || ![regexp "^clknet_leaf_\\d+_[string map {. \\.} $tree]\$" $name]} continue
            if {[dict exists $added $name] && [dict get $added $name] >= 2} continue
            set driver ""
            set flops_only 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    set flops_only 0
                }
            }
            if {$driver eq "" || !$flops_only} continue
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no leaf of $tree left for [$flop getName]"
        }
        if {$best ne $current} {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $best
            eco::touch $current
            eco::touch $best
        }
        dict incr added [$best getName]
        puts [format "eco: %s on %s, %.1f um from its buffer" [$flop getName] [$best getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
}
eco_nearest_leaves [lmap inst $eco::created {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]

# ROUTING OF THE PATCH
proc eco_route {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DRC_REPORT) \
        -droute_end_iter 64 -verbose 1
}
eco_route $eco::touched

# TIMING
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC_FILE)
set_propagated_clock [all_clocks]
proc eco_extract {name} {
    set spef [file rootname $::env(ECO_DB)]_$name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
eco_extract patched
puts "eco: patched and routed, worst over SS and FF"
report_worst_slack -max
report_worst_slack -min

# THRESHOLD VOLTAGES
# The clamp puts the underflow condition in front of every result bit's fan-out. Cells of the SLVT
# units on paths under VT_PROMOTE_SLACK go to SLVT; a twin keeps the footprint, so nothing moves.
set ::vt_keep_parasitics 1
source $flow_dir/vt_policy.tcl
puts "eco: after the threshold policy, worst over SS and FF"
report_worst_slack -max

# REPAIR ROUNDS
# Cells that a repair adds or resizes are placed in the filler gaps while every other cell stays
# locked, and only the nets on their pins are routed again.
proc eco_cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_place_and_route_changes {before what} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            if {![dict exists $before $name]} {
                lappend eco::created $inst
            }
        }
    }
    puts "eco: [llength $changed] cells added or resized by $what"
    set frozen {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] < 0} {
            dict set frozen [$inst getName] 1
        }
    }
    eco_lock_and_place $frozen
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    eco_route $nets
}

# SETUP REPAIR
# The patch's cells go into the filler gaps near their nets, and the wires between them can come out
# long: the clear of the reported connection missed its 640 ps crossing bound by 80 ps on the base of
# run R16. Setup is repaired by sizes and buffers ahead of hold.
# The window loops keep 70 ps of setup slack at SS with the clamp in place, as in the base. Repair works
# them to 95 ps, because placing and routing its changes can take more than 10 ps back. Both targets
# below are taken off again before hold repair and the final report.
set before [eco_cell_masters]
set loop_starts [get_cells {u_conn_state.debit_current* u_conn_state.credit_current*}]
set loop_ends [get_pins u_conn_state.g_row*.row_outstanding*/D]
set_max_delay [expr {640 - 95}] -from $loop_starts -to $loop_ends

# The metal revision decodes its clears from the request registers, and its loads and wires slowed a path
# from them into the core by 47.6 ps on run R37, so repair keeps those paths 60 ps inside the crossing bound.
set request_registers [get_cells u_regs.u_ahb.req_*]
set_max_delay [expr {640 - 60}] -ignore_clock_latency -from $request_registers -to [get_clocks core_clk]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence size,buffer -skip_last_gasp -skip_vt_swap -verbose
unset_path_exceptions -from $loop_starts -to $loop_ends
unset_path_exceptions -from $request_registers -to [get_clocks core_clk]
eco_place_and_route_changes $before "setup repair"
eco_extract repaired
puts "eco: after setup repair, worst over SS and FF"
report_worst_slack -max
report_worst_slack -min

# HOLD REPAIR
set before [eco_cell_masters]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
eco_place_and_route_changes $before "hold repair"

# FILLER CELLS AND SUPPLIES
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose

eco_extract final
puts "eco: final, worst over SS and FF"
report_worst_slack -max
report_worst_slack -min
puts "eco: [llength $eco::created] cells added in all"
write_db $::env(ECO_DB)
