# LIBRARIES
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(VIEW_DB)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# CONSTRAINTS
# The mode file takes each port budget from at_mean_arrival, which picks a
# reference register on the built tree. write_sdc keeps only the result, so
# the hand-off file sources nothing of the sign-off installation.
set ::clock_tree_built 1
puts "SDC BEGIN"
read_sdc $::env(VIEW_MODE_SDC)
puts "SDC END"
write_sdc -no_timestamp $::env(VIEW_SDC)

# set_load in the SDC came after the parasitics, which OpenSTA times wrongly
# until they are read again.
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
source [file dirname [info script]]/summary.tcl
