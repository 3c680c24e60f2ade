# REQUEST WINDOWS
# The windows' cells stand fixed in their boxes through global placement
# (regions_tex_desc.py). They are freed just before legalization, so that
# the legalizer fits them to the cells that repair resized or added around
# them and to the placement padding.
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "place: $freed request window cells freed for legalization"
  flow_detailed_placement {*}$args
}

source [file dirname [info script]]/place.tcl
