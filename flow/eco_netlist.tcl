# Synthesis-level netlist of the underflow ECO: the base's synthesis netlist with the gate-level patch
# that scripts/eco_plan.py --synthesis plans on it. The ECO's layout is the base's layout changed by the
# same kind of patch, so this netlist is the one that the ECO's final netlist descends from, as the base's
# final netlist descends from its synthesis netlist. BASE_NETLIST, ECO_PATCH, ECO_NETLIST_OUT and
# PLATFORM_DIR come from the environment.
set platform $::env(PLATFORM_DIR)
foreach name {BASE_NETLIST ECO_PATCH} {
    if {![file exists $::env($name)]} {
        puts "eco netlist: missing file $::env($name)"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(BASE_NETLIST)
link_design rds
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# PATCH COMMANDS
# The same commands as the layout's patch; a new flop takes the clock net of the named register, since
# the synthesis netlist has no scan chains and no clock tree yet.
namespace eval eco {
    variable created {}
}

proc eco::find_net {name} {
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco netlist: no net $name"
}

proc eco::find_inst {name} {
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco netlist: no cell $name"
}

proc eco::net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco netlist: net $name exists"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco::cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco netlist: no master $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco netlist: cell $name exists"
    }
    variable created
    lappend created [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco::pin {cell pin net_name} {
    set iterm [[eco::find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco netlist: $cell has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [eco::find_net $net_name]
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
    if {[llength [$net getBTerms]]} {
        error "eco netlist: $net_name drives a port, which move_loads does not move"
    }
    if {!$moved} {
        error "eco netlist: $net_name has no load to move"
    }
}

proc eco::join {register_name flop_names} {
    set clock [[[eco::find_inst $register_name] findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "eco netlist: $register_name has no clock net"
    }
    foreach name $flop_names {
        [[eco::find_inst $name] findITerm CLK] connect $clock
    }
}

source $::env(ECO_PATCH)

# Every input pin of the new cells must be connected.
set added [llength $eco::created]
if {$added == 0 || [llength [$block getInsts]] != $cells_before + $added} {
    puts "eco netlist: the patch added $added cells, and the netlist has [llength [$block getInsts]] for $cells_before"
    exit 1
}
foreach inst $eco::created {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            puts "eco netlist: [$inst getName] pin [[$iterm getMTerm] getName] is not connected"
            exit 1
        }
    }
}
write_verilog $::env(ECO_NETLIST_OUT)
puts "eco netlist: $added cells added to $cells_before, written to $::env(ECO_NETLIST_OUT)"
