# LIBRARIES
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_FF_LIBS)] {
  read_liberty -corner ff $lib
}

# DATABASE AND CONSTRAINTS
read_db $::env(OUT_DIR)/$stage_input
puts "SDC BEGIN $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC END"
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
