# The floorplan's timing repair may have changed thresholds, and the scan swap follows it.
source [file join [file dirname [info script]] vt_policy.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
