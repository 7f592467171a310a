# Slice top, before the final report

set slice_scripts [file dirname [file normalize [info script]]]
source [file join $slice_scripts layer_rc.tcl]
source [file join $slice_scripts unique_names.tcl]
