set stage_input 4_place.odb
source [file dirname [info script]]/open.tcl

estimate_parasitics -placement
set stage 4_place
source [file dirname [info script]]/report.tcl
