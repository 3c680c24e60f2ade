set stage_input 6_groute.odb
set clock_tree_built 1
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set reports $out/reports
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer

# DETAILED ROUTE
# The guides come from the global route saved in the database.
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# The kit's technology has no antenna rules and its library no diode, so
# the check reports only what the tool can see.
check_antennas -report_file $reports/6_antennas.rpt
write_db $out/6_route.odb
