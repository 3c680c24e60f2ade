set stage_input 5_cts.odb
set clock_tree_built 1
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
if {[llength $::env(GRT_ADJUSTMENT)] == 1} {
  set_global_routing_layer_adjustment $::env(SIGNAL_MIN_LAYER)-$max_layer $::env(GRT_ADJUSTMENT)
} else {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
# The route goes on with any overflow left after its iterations, so that the
# congestion map and report can be read; the report states the overflow.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/6_congestion.rpt -verbose
save_image -resolution [expr {max([[[ord::get_db_block] getCoreArea] dx], [[[ord::get_db_block] getCoreArea] dy]) / [[ord::get_db_block] getDbUnitsPerMicron] / 1500.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option [list "Heat Maps/Routing Congestion" true] $reports/6_congestion.png
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES
repair_design
if {$::env(GROUTE_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
}
# The kit's hold buffers (HB*) carry the xp tag that the platform bars, but
# give the most delay for their area, so hold repair may use them.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
if {$::env(GROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_db $out/6_groute.odb

set stage 6_groute
source [file dirname [info script]]/report.tcl
