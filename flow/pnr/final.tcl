set stage_input $::env(FINAL_INPUT).odb
set clock_tree_built 1
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)

# FILL
# Each threshold flavour has its own implant, so each gets its own fillers.
set fillers {}
foreach vt $::env(FILL_VTS) {
  foreach cell $::env(FILL_CELLS) {
    lappend fillers ${cell}$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# OUTPUTS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
