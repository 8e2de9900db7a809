# Timing view and parasitics of the final layout at one corner (TIMING_CORNER), in a session of its
# own, since a view written with several corners loaded takes the slow clock-to-output at the fast
# corner too. VIEW_SDC is the SDC without its driving cells, whose delay the view would otherwise
# count into every arc from the clock port.
set flow_dir [file dirname [info script]]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_DB)
read_sdc $::env(VIEW_SDC)
source $flow_dir/layer_rc.tcl

# PARASITICS
set stem $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_[string tolower $corner]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_[string tolower $corner] -cell_name $::env(DESIGN_NAME) $stem.lib
