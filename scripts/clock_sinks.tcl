# Every core_clk sink of a final layout with its late and early arrival at one corner, its place and the
# cells of the tree above it, as a table for the skew analysis. CLOCK_DB, CLOCK_PARASITICS (a SPEF file),
# CLOCK_CORNER, PLATFORM_DIR, SDC_FILE and SINKS_OUT come from the environment.

proc fail {message} {
    puts "clock sinks: FAIL, cannot run: $message"
    exit 2
}
foreach name {CLOCK_DB CLOCK_PARASITICS CLOCK_CORNER PLATFORM_DIR SDC_FILE SINKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)

# LIBRARIES AND LAYOUT
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[catch {read_db $::env(CLOCK_DB)} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AND PARASITICS
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
read_spef $::env(CLOCK_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc arrival {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

# SINKS
set out [open $::env(SINKS_OUT) w]
puts $out "pin,group,x,y,late,early,depth,gated,path"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set group ""
    if {[$master isBlock]} {
        set group [expr {[string match u_staging* [$inst getName]] ? "staging" : "macro"}]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        set group flop
    } elseif {[string match ICG* $name]} {
        set group gate
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$group in {flop gate} && $pin_name ne "CLK"} continue
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
        if {"core_clk" ni $clocks} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

        # Tree above the sink, up to the port
        set path {}
        set gated ""
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[llength [$net getBTerms]]} break
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set cell_master [[$cell getMaster] getName]
            if {[string match ICG* $cell_master] && $gated eq ""} {
                set gated [$cell getName]
            }
            lassign [$cell getLocation] cx cy
            lappend path [format "%s:%s:%.1f:%.1f:%s" [$cell getName] $cell_master \
                [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [arrival $driver]]
            set input [clock_input $cell]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        puts $out [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%d,%s,%s" [get_full_name $pin] $group $x $y $late $early \
            [llength $path] $gated [join $path " "]]
        incr count
    }
}
close $out
puts "clock sinks: $count core_clk sinks written to $::env(SINKS_OUT)"
