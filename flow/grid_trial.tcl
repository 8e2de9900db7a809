# The grid of a stage's database is ripped up and built again from TRIAL_PDN, a changed copy of
# flow/pdn.tcl, so that a grid can be judged by the drop check alone before it goes into the flow.
read_db $::env(STAGE_DB)
pdngen -ripup
source $::env(TRIAL_PDN)
pdngen

# The global connections mark the supply nets as joined to every cell, which the DEF would then
# write as a wildcard instead of naming each cell as the flow's DEFs do.
foreach net_name {VDD VSS} {
    [[ord::get_db_block] findNet $net_name] clearWildConnected
}
write_db $::env(TRIAL_DB)
write_def $::env(TRIAL_DEF)
