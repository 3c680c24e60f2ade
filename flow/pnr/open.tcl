# LIBRARIES
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_FF_LIBS)] {
  read_liberty -corner ff $lib
}

# DATABASE AND CONSTRAINTS
# From the clock tree on, the constraints take the port budgets from the
# registers' mean clock arrival.
read_db $::env(OUT_DIR)/$stage_input
if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
puts "SDC BEGIN $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC END"

# Until the chains are stitched every scan input sits on a tie, so scan_en
# stays under case analysis through placement. Reports keep it there too,
# as sign-off does.
if {[info exists free_scan_enable]} {
  source [file dirname [info script]]/scan_enable.tcl
}
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
