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

# NET NAMES
# insert_buffer numbers its buffers and their nets from one counter, so a net
# can take the name of another buffer. A Verilog netlist holds both in one
# namespace, and such a net stops the netlist reader, so it is renamed.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed off instance names"

# OUTPUTS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
