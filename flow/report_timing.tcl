# Timing of a placed stage at one corner, in a session of its own as sign-off times it.
# STAGE_DB, TIMING_CORNER (SS or FF) and TIMING_REPORT come from flow/flow.mk.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(TIMING_CORNER)
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(STAGE_DB)
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts stderr "report timing: $message"
    exit 1
}
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
