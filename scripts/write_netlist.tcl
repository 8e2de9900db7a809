# Verilog netlist of a layout, for the gate-level simulations. NETLIST_DEF and NETLIST_OUT come from the
# environment, with PLATFORM_DIR.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
if {![file exists $::env(NETLIST_DEF)]} {
    puts "write netlist: missing file $::env(NETLIST_DEF)"
    exit 1
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
