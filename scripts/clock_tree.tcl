# Clock insertion delay and skew of a layout with its tree, at one corner. CLOCK_DEF (or CLOCK_DB, a database
# of the same executable), CLOCK_CORNER (SS or FF),
# CLOCK_PARASITICS (placement or a SPEF file), CLOCK_TEST (a folder for the bad copy), PLATFORM_DIR, SDC_FILE
# and SIGNOFF_MODE come from the environment. The targets are judged at SS, and FF is reported.

set max_insertion 380.0                 ;# ps, core_clk source to every sink
set max_skew 60.0                       ;# ps, over every core_clk sink

proc fail {message} {
    puts "clock tree: FAIL, cannot run: $message"
    exit 2
}

foreach name {CLOCK_CORNER PLATFORM_DIR SDC_FILE SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$::env(SIGNOFF_MODE) ne "func"} {
    fail "SIGNOFF_MODE must be func, not $::env(SIGNOFF_MODE)"
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
    fail "CLOCK_CORNER must be SS or FF"
}
set platform $::env(PLATFORM_DIR)
set database [expr {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""}]
set layout [expr {$database ? $::env(CLOCK_DB) : [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : ""}]}]
if {$layout eq "" || ![file exists $layout]} {
    fail "missing layout '$layout' (CLOCK_DEF or CLOCK_DB)"
}

# LIBRARIES AND LAYOUT
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

if {$database} {
    if {[catch {read_db $layout} message]} {
        fail "read_db: $message"
    }
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram_256x64.lef
    if {[catch {read_def $layout} message]} {
        fail "read_def: $message"
    }
}
puts "layout       $layout"
puts "corner       $corner"

set block [ord::get_db_block]

# BAD COPY
# One flop taken off its leaf and hung on the clock root, which a sound tree never does.
set test_folder ""
if {[info exists ::env(CLOCK_TEST)] && $::env(CLOCK_TEST) ne ""} {
    set test_folder $::env(CLOCK_TEST)
    file mkdir $test_folder
    set root_net [[$block findBTerm core_clk] getNet]
    set moved ""
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $root_net
            set moved [$inst getName]
            break
        }
    }
    if {$moved eq ""} {
        fail "no scan flop to move in the bad copy"
    }
    write_def $test_folder/bad_clock_tree.def
    puts "bad copy     $test_folder/bad_clock_tree.def, $moved clocked from the core_clk port"
}

# CONSTRAINTS AND PARASITICS
# The SDC is read once for the wire settings and again behind the tree, as sign-off reads it.
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "read_sdc: $message"
}
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set parasitics placement
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
    set parasitics $::env(CLOCK_PARASITICS)
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    fail "CLOCK_PARASITICS must be placement or an existing SPEF file, not $parasitics"
}
puts "parasitics   $parasitics"
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]

# SINKS
# Flop clock pins and every clock pin of the macros, with the clock that reaches each.
proc sink_group {inst} {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        return flops
    }
    if {[string match u_staging.* [string map {\\ ""} [$inst getName]]]} {
        return staging
    }
    return macros
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![$master isBlock] && [$inst findITerm CLK] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {![$master isBlock] && $pin_name ne "CLK"} continue
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} {
            fail "no timing pin for [$inst getName]/$pin_name"
        }
        set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
        if {![llength $clocks]} continue
        if {[llength $clocks] > 1} {
            fail "[get_full_name $pin] is reached by [join $clocks {, }]"
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || ![string is double $late] || ![string is double $early]} {
            fail "[get_full_name $pin] has no clock arrival"
        }
        dict lappend sinks [lindex $clocks 0] [list [sink_group $inst] $late $early [get_full_name $pin]]
    }
}

# FIGURES
proc figures {entries} {
    set lates [lmap entry $entries { lindex $entry 1 }]
    set earlies [lmap entry $entries { lindex $entry 2 }]
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    return [list [llength $lates] $low [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] $high \
        [expr {$high - $low}] [tcl::mathfunc::min {*}$earlies]]
}

set misses {}
puts ""
puts "Late clock arrival at the sinks (ps), skew as the spread of the late arrivals; earliest is the early arrival."
puts [format "%-9s %-8s %7s %9s %9s %9s %9s %9s" clock sinks count min mean max skew earliest]
foreach clock {core_clk ahb_hclk} {
    if {![dict exists $sinks $clock]} {
        fail "no sink of $clock found"
    }
    set entries [dict get $sinks $clock]
    foreach group {flops staging macros all} {
        set members [expr {$group eq "all" ? $entries : [lmap entry $entries {
            expr {[lindex $entry 0] eq $group ? $entry : [continue]}
        }]}]
        if {![llength $members]} continue
        lassign [figures $members] count low mean high skew earliest
        puts [format "%-9s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high $skew $earliest]
    }

    set ranked [lsort -real -index 1 $entries]
    foreach entry [concat [lrange $ranked 0 1] [lrange $ranked end-1 end]] {
        puts [format "%-9s %9.1f  %s" "" [lindex $entry 1] [lindex $entry 3]]
    }
}

lassign [figures [dict get $sinks core_clk]] count low mean high skew
set judged [expr {$corner eq "SS"}]
puts ""
foreach {label value limit} [list "insertion delay" $high $max_insertion "skew" $skew $max_skew] {
    set ok [expr {$value <= $limit}]
    if {$judged} {
        puts [format "core_clk %-16s %7.1f ps, limit %5.1f ps at SS: %s" $label $value $limit [expr {$ok ? "ok" : "MISS"}]]
        if {!$ok} {
            lappend misses "$label [format %.1f $value] ps"
        }
    } else {
        puts [format "core_clk %-16s %7.1f ps at %s (the limit of %.1f ps is judged at SS)" $label $value $corner $limit]
    }
}

if {$test_folder ne ""} {
    if {[llength $misses]} {
        puts "clock tree test: the bad copy fails as expected ([join $misses {, }])"
        exit 0
    }
    puts "clock tree test: the bad copy was NOT caught"
    exit 1
}
if {[llength $misses]} {
    puts "clock tree: FAIL at $corner, [join $misses {, }]"
    exit 1
}
puts "clock tree: PASS at $corner"
exit 0
