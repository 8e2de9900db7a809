source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] sizing.tcl]
