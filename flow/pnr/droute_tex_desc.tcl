# tex_desc's routed database feeds the ECO stage, whose repair reads its
# extraction and whose detailed route starts from its wires
# (flow/pnr/eco_incremental.tcl). Its route ends with the pass that
# -droute_end_iter 12 names, the thirteenth, and the ECO stage's detailed
# route works on what is left. At twelve threads the route of the
# global-route database of d73aeeb stood at 37 violations after 13 passes
# (2 h 33 min) and at 9, on M3, after 21 passes (3 h 33 min).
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
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 12 -verbose 1

check_antennas -report_file $reports/6_antennas.rpt
write_db $out/6_route.odb
