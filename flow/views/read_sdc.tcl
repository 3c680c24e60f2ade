# LIBRARIES
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_verilog $::env(VIEW_NETLIST)
link_design $::env(LEVEL)

# CONSTRAINTS
puts "SDC BEGIN"
read_sdc $::env(VIEW_SDC)
puts "SDC END"
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
source [file dirname [info script]]/summary.tcl
