set stage_input 3_scan.odb
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set min_layer $::env(SIGNAL_MIN_LAYER)
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_routing_layers -signal $min_layer-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer

# The scan inputs share one tie until the chains are stitched, so the net is
# left unbuffered.
if {[[ord::get_db_block] findNet scan_tie_lo] ne "NULL"} {
  set_dont_touch [get_nets scan_tie_lo]
}

# GLOBAL PLACEMENT
if {$::env(PLACE_DRIVEN)} {
  set placement_mode {-timing_driven -routability_driven}
  set legal_window {}
} else {
  set placement_mode [list -overflow $::env(WIRE_PLACE_OVERFLOW)]
  set legal_window [list -max_displacement $::env(WIRE_PLACE_DISPLACEMENT_UM)]
}
global_placement {*}$placement_mode \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# REPAIR
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
}
global_connect

# DETAILED PLACEMENT
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement {*}$legal_window
optimize_mirroring
check_placement -verbose

write_db $out/4_place.odb
