# REQUEST READY OUTPUTS
# Synthesis puts a buffer between each ready register and its req_ready pin,
# because the pin's net carries the bank's name for the signal. The budget
# leaves 110 ps after the clock for the register, the tree stage's port
# buffer and the wire, and the extra buffer cost 33 ps at global route, so it
# is removed before placement.
rename global_placement flow_global_placement
proc global_placement {args} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {req_ready*} [$bterm getName]]} {
      continue
    }
    set driver [[[$bterm getNet] getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      lappend buffers [$driver getName]
    }
  }
  puts "place: [llength $buffers] buffers in front of req_ready pins"
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  flow_global_placement {*}$args
}

# REQUEST PORT REGISTERS
# The registers beside the req_data and req_ready pins stand fixed through
# global placement (regions_tex_slice.py) and are freed just before
# legalization, which fits them to the cells that repair resized or added
# around them.
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "place: $freed request port registers freed for legalization"
  flow_detailed_placement {*}$args
}

source [file dirname [info script]]/place.tcl
