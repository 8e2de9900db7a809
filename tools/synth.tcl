# Run as: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
# PLATFORM_DIR names the ASAP7 platform and SYNTH_THREADS the thread count.

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
if {$out_dir eq "" || $sdc_file eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES.."
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir $out_dir/reports

# LIBRARIES
# Slow corner, LVT first so that its units and defaults hold. SLVT is read for the cones that the
# threshold-voltage policy allows; the layout's policy step sets every other cell back to LVT.
set libs {}
foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib
read_liberty $libs

# LAYOUT ESTIMATE
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeram_256x64.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the depth of the tree does not
# shorten port paths.
set_layout_estimate -figures {latency 0}

# CELLS
# Flops map to DFFHQN only, whose SDFH twins the scan swap takes; DFFASRHQN stays for the reset
# synchronizers. FAx1 is barred because its inverted outputs made slow adders.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DHL* DLL*
    FAx1*
}

# DESIGN
read_rtl -top rds {*}$sources
set_keep_hierarchy -all -across
set_reset_inputs {core_rst_n ahb_hresetn}

# REGISTERS
# Registers keep their names and polarity so that sign-off's register checks and the equivalence
# checker pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL instantiates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cell_usage.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record -flat $out_dir/reports/registers.tsv

# NETLIST
# Flat, with each cell named after the path of its module, which the threshold-voltage policy reads.
write_netlist -flat -paths $out_dir/rds.v
