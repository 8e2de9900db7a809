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
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(RDS_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
puts "metal: before the change, worst over SS and FF"
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE
proc metal_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [metal_cells]

# SPARE GATES
# A spare has every input on its cluster's tie net and no output net.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match *_tie_lo [$net getName]])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        lappend spares $inst
    }
}
puts "metal: [llength $spares] free spare gates"

# PLAN COMMANDS
namespace eval metal {
    variable gates {}
    variable repins {}
    variable touched {}
    variable taken {}
    variable choices {}
}

proc metal::find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return "NULL"
}

proc metal::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no cell $name"
    }
    return $inst
}

proc metal::gate {label forms output} {
    variable gates
    lappend gates [list $label $forms $output]
}

proc metal::repin {cell pin net} {
    variable repins
    lappend repins [list $cell $pin $net]
}

proc metal::touch {net} {
    variable touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc metal::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source $::env(METAL_PLAN)
if {![llength $metal::gates] || ![llength $metal::repins]} {
    error "metal: the plan has no gate or no pin to connect"
}

# CHOICE OF NETS
# Each input lists the nets that carry its value. A new load slows every path through the net that takes
# it, so the net with the most setup slack before the change is taken. Where a gate has more than one
# form, the form whose worst input has the most slack is taken, with slack counted up to 40 ps, more than
# a short wire to a spare costs. Between forms that reach it, the one whose master the spare cluster
# beside the register block can still supply is taken.
set slack_enough 40.0
proc metal::local_free {master} {
    variable gates
    upvar ::spares spares
    set free 0
    foreach spare $spares {
        if {[string match spare_regs_* [$spare getName]] && [[$spare getMaster] getName] eq $master} {
            incr free
        }
    }
    foreach gate $gates {
        set forms [lindex $gate 1]
        if {[llength $forms] == 1 && [lindex $forms 0 0] eq $master} {
            incr free -1
        }
    }
    return $free
}
set local_taken {}
proc metal::setup_slack {name} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay max]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

set report_nets {}
set resolved {}
foreach gate $metal::gates {
    lassign $gate label forms output
    set best_score ""
    foreach form $forms {
        lassign $form master pins
        set chosen {}
        set notes {}
        set score 1e9
        foreach {pin candidates} $pins {
            set ranked {}
            foreach name $candidates {
                if {[metal::find_net $name] eq "NULL"} {
                    lappend ranked [list 1e9 $name]
                } else {
                    lappend ranked [list [metal::setup_slack $name] $name]
                }
            }
            set ranked [lsort -real -decreasing -index 0 $ranked]
            lassign [lindex $ranked 0] slack name
            lappend chosen $pin $name
            set score [expr {min($score, $slack, $slack_enough)}]
            if {[metal::find_net $name] ne "NULL"} {
                lappend notes [format "%s %s (%.1f ps)%s" $pin $name $slack [expr {[llength $ranked] > 1 ? " over [join [lmap entry [lrange $ranked 1 end] {format "%s (%.1f ps)" [lindex $entry 1] [lindex $entry 0]}] ", "]" : ""}]]
            }
        }
        set line [format "%-14s %-20s %s" $label $master [join $notes "; "]]
        set free [expr {[metal::local_free $master] - [llength [lsearch -all -exact $local_taken $master]]}]
        if {$best_score eq "" || $score > $best_score || ($score == $best_score && $free > $best_free)} {
            set best_free $free
            set best_score $score
            set best [list $label $master $chosen $output]
            set best_line $line
        }
        if {[llength $forms] > 1} {
            lappend report_nets "$line[expr {[llength $forms] > 1 ? " (form)" : ""}]"
        }
    }
    lappend report_nets "$best_line taken"
    lappend resolved $best
    if {[llength $forms] > 1} {
        lappend local_taken [lindex $best 1]
    }
}
set metal::gates $resolved

# CHOICE OF SPARES
# Gates are taken from the outputs back, so that each sees where its readers went. A spare's cost is the
# sum of the Manhattan distances from it to the drivers of its inputs and to its readers. An input from a
# gate not yet taken counts by the drivers that feed that gate, so that a chain of new gates stays near
# its sources and its last gate, the strongest, drives the long wire to the reader.
proc metal::sources {label} {
    variable gates
    variable choices
    set points {}
    foreach gate $gates {
        lassign $gate other master pins output
        if {$other ne $label} continue
        foreach {pin net_name} $pins {
            set net [metal::find_net $net_name]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend points [metal::centre [$iterm getInst]]
                    }
                }
            } elseif {[dict exists $choices $net_name]} {
                lappend points [metal::centre [dict get $choices $net_name]]
            } else {
                foreach driver $gates {
                    if {[lindex $driver 3] eq $net_name} {
                        lappend points {*}[metal::sources [lindex $driver 0]]
                    }
                }
            }
        }
    }
    return $points
}

proc metal::anchors {label} {
    variable gates
    variable repins
    variable choices
    set points [metal::sources $label]
    foreach gate $gates {
        lassign $gate other master pins output
        if {$other eq $label} {
            foreach repin $repins {
                lassign $repin cell pin net_name
                if {$net_name eq $output} {
                    lappend points [metal::centre [metal::find_inst $cell]]
                }
            }
            foreach reader $gates {
                lassign $reader reader_label reader_master reader_pins reader_output
                if {$output in $reader_pins && [dict exists $choices $reader_output]} {
                    lappend points [metal::centre [dict get $choices $reader_output]]
                }
            }
        }
    }
    return $points
}

set report {}
foreach gate [lreverse $metal::gates] {
    lassign $gate label master pins output
    set points [metal::anchors $label]
    set ranked {}
    foreach spare $spares {
        if {[[$spare getMaster] getName] ne $master || [lsearch -exact $metal::taken $spare] >= 0} continue
        lassign [metal::centre $spare] x y
        set cost 0
        foreach point $points {
            lassign $point px py
            incr cost [expr {abs($x - $px) + abs($y - $py)}]
        }
        lappend ranked [list $cost $spare]
    }
    if {![llength $ranked]} {
        error "metal: no free spare $master for $label"
    }
    set ranked [lsort -integer -index 0 $ranked]
    lassign [lindex $ranked 0] cost spare
    lappend metal::taken $spare
    dict set metal::choices $output $spare
    set runner_up [expr {[llength $ranked] > 1 ? [lindex $ranked 1] : {}}]
    lappend report [format "%-14s %-20s %-16s %7.1f um to %d pins; next %s" $label $master [$spare getName] \
        [expr {double($cost) / $dbu}] [llength $points] \
        [expr {[llength $runner_up] ? [format "%s at %.1f um" [[lindex $runner_up 1] getName] \
        [expr {double([lindex $runner_up 0]) / $dbu}]] : "none"}]]
}

# CONNECTIONS
global_route -start_incremental
foreach gate $metal::gates {
    lassign $gate label master pins output
    set spare [dict get $metal::choices $output]
    $spare setDoNotTouch 0
    foreach {pin net_name} $pins {
        set net [metal::find_net $net_name]
        if {$net eq "NULL"} {
            error "metal: no net $net_name for $label"
        }
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        metal::touch $tie
        metal::touch $net
    }
    if {[metal::find_net $output] ne "NULL"} {
        error "metal: net $output exists"
    }
    set net [odb::dbNet_create $block $output]
    [$spare findITerm Y] connect $net
    metal::touch $net
}
foreach repin $metal::repins {
    lassign $repin cell pin net_name
    set iterm [[metal::find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $cell has no pin $pin"
    }
    metal::touch [$iterm getNet]
    $iterm disconnect
    set net [metal::find_net $net_name]
    $iterm connect $net
    metal::touch $net
}
puts "metal: [llength $metal::gates] spare gates taken, [llength $metal::repins] pins connected again,\
    [dict size $metal::touched] nets touched"

# ROUTING
dict for {name net} $metal::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(METAL_DRC_REPORT) \
    -droute_end_iter 64 -verbose 1

# NO CELL CHANGED
set cells_after [metal_cells]
set changed 0
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "metal: $name was removed"
        incr changed
    } elseif {[dict get $cells_after $name] ne $before} {
        puts "metal: $name changed from $before to [dict get $cells_after $name]"
        incr changed
    }
}
if {[dict size $cells_after] != [dict size $cells_before]} {
    puts "metal: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added"
    incr changed
}
if {$changed} {
    error "metal: the change is not metal-only"
}
puts "metal: [dict size $cells_after] cells, none added, removed, moved or resized"

# TIMING
set spef [file rootname $::env(METAL_DB)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
puts "metal: changed and routed, worst over SS and FF"
report_worst_slack -max
report_worst_slack -min

write_db $::env(METAL_DB)

# RECORD
set handle [open $::env(METAL_REPORT) w]
puts $handle "Spare gates taken, readers first, with the sum of distances to the pins each connects"
foreach line $report {
    puts $handle $line
}
puts $handle "\nInputs of each gate, by setup slack through the net before the change"
foreach line $report_nets {
    puts $handle $line
}
puts $handle "\nNets touched, with the box of their wiring (um)"
foreach name [lsort [dict keys $metal::touched]] {
    set wire [[dict get $metal::touched $name] getWire]
    if {$wire eq "NULL"} {
        puts $handle "$name no wiring"
        continue
    }
    set box [$wire getBBox]
    puts $handle [format "%-32s %8.2f %8.2f %8.2f %8.2f" $name [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $handle "\nWorst slack through each taken spare's output (ps)"
foreach gate $metal::gates {
    lassign $gate label master pins output
    set spare [dict get $metal::choices $output]
    set line [format "%-14s %-16s" $label [$spare getName]]
    foreach kind {max min} {
        set paths [find_timing_paths -through [get_pins [$spare getName]/Y] -path_delay $kind]
        if {[llength $paths]} {
            append line [format " %s %8.2f" $kind [get_property [lindex $paths 0] slack]]
        } else {
            append line [format " %s %8s" $kind "none"]
        }
    }
    puts $handle $line
}
close $handle
puts "metal: record written to $::env(METAL_REPORT)"
foreach gate $metal::gates {
    set spare [dict get $metal::choices [lindex $gate 3]]
    report_checks -through [get_pins [$spare getName]/Y] -path_delay max -fields {slew cap fanout} -digits 1
}
