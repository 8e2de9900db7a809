# Run as: laypnr -exit tools/layout_netlist.tcl, with STAGE_DB and NETLIST_OUT in the environment.
if {![file exists $::env(STAGE_DB)]} {
    puts "layout netlist: missing file $::env(STAGE_DB)"
    exit 1
}
read_db $::env(STAGE_DB)

# Taps, fillers and end caps have no function and no Liberty view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "layout netlist: $::env(NETLIST_OUT) from $::env(STAGE_DB), without [llength $physical] physical cells"
