set stage $::env(STAGE)
set stage_input $stage.odb
if {$stage ni {4_place 4_stitch}} {
  set clock_tree_built 1
}
source [file dirname [info script]]/open.tcl

# PARASITICS
if {[string match 6_* $stage] && $stage ne "6_groute"} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT_DIR)/$stage.spef
  # Read once for each corner, since one read leaves the fast corner without them.
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(OUT_DIR)/$stage.spef
  }
} else {
  if {[info exists clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}
source [file dirname [info script]]/report.tcl
