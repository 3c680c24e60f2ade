set stage_input a0.odb
set clock_tree_built 1
set free_scan_enable 1
source [file join [file dirname [info script]] .. flow pnr open.tcl]

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer
set_propagated_clock [all_clocks]

# PARASITICS
# Every net keeps its A0 extraction until the repair changes it, and is then
# estimated from its pins. The fill goes first, since its removal after the
# parasitics are read stops the repair with EST-0104.
remove_fillers
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/a0.spef
}

# START STATE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# CLOCK NETS
# The tree stays as built in A0, so no repair may buffer its nets. Its cells
# stay free, because a clock gate that may not be touched stops the buffering
# of its enable net (RSZ-3006). Sign-off compares the tree's cells with A0.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "b0: [llength $kept] clock nets kept"

report_check_types -max_slew -violators > $reports/b0_slew_before.rpt
puts "b0: [sta::max_slew_violation_count] pins over the slew limit before the repair"

# INPUT PORTS
# A request input drives one large buffer that A0 placed at the port, and its
# net was over the slew target on tex_slice. repair_design would put a buffer
# in front of it, which cost those inputs up to 35 ps of setup. Instead the
# buffer takes the largest smaller size of its flavour that brings its input
# and output under the port target, if one does. Port nets under that target
# are then kept from the repair, whose own target is lower. Sizing leaves the
# parasitics in a state that stops the repair (EST-0104), so they are read
# once more after.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set target [expr {$::data_slew_limit * (1 - $::env(B0_PORT_SLEW_MARGIN) / 100.0)}]
set sized_ports 0
set port_misses 0
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> flavour]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[pin_slew $input] <= $target} {
    lappend port_nets [$bterm getNet]
    continue
  }
  incr port_misses
  set original [lindex [get_lib_cells */$master] 0]
  set candidates [dict create]
  foreach option [get_lib_cells */BUFx*_ASAP7_75t_$flavour] {
    if {![get_property $option dont_use] && [get_property $option area] < [get_property $original area]} {
      dict set candidates [get_name $option] [list [get_property $option area] $option]
    }
  }
  set chosen 0
  foreach candidate [lsort -real -decreasing -index 0 [dict values $candidates]] {
    replace_cell $cell [lindex $candidate 1]
    if {[pin_slew $input] <= $target && [pin_slew $output] <= $target} {
      set chosen 1
      break
    }
  }
  if {$chosen} {
    incr sized_ports
    lappend port_nets [$bterm getNet]
  } else {
    replace_cell $cell $original
  }
}
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/a0.spef
}
puts "b0: $port_misses port buffers over the slew target, $sized_ports sized down"
foreach net $port_nets {
  $net setDoNotTouch 1
}

# REPAIR
# The incremental global route follows every change from here on and keeps
# the A0 guides of the nets that do not change.
global_route -start_incremental
repair_design -slew_margin $::env(B0_SLEW_MARGIN)

# Slew buffers can land on a path that A0 left with little slack. On the
# twelfth tex_slice A0 four of them put 110 ps on a bank's path into its wait
# buffer, which then missed by 19.7 ps. Setup is repaired after the slew
# repair, without removing A0 buffers, and hold repair keeps that setup.
proc b0_repair_setup_hold {} {
  repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN_PS) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
b0_repair_setup_hold

# RESIZED CELLS IN PLACE
# A resized A0 cell keeps its origin. Where it then overlaps a neighbour, the
# legalizer would move it, and the placement must stay as in A0 (three cells
# on tex_slice). Such a cell takes its A0 size back and may not be resized
# again, and repair_design buffers its net instead.
proc crowded_resizes {} {
  global block start_masters
  set rows [dict create]
  set spans [dict create]
  set base [expr {1 << 30}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] {}
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set base [expr {min($base, [$box yMin])}]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set objects {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} {
      lappend objects [$inst getBBox] [$inst getName]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend objects [$blockage getBBox] blockage
  }
  foreach {box name} $objects {
    set first [expr {max(0, ([$box yMin] - $base + $height - 1) / $height)}]
    for {set y [expr {$base + $first * $height}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] $name]
      }
    }
  }
  set crowded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    set fits 0
    foreach span [dict get $spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set fits 1
      }
    }
    foreach other [dict get $rows [$box yMin]] {
      lassign $other left right other_name
      if {$other_name ne $name && $left < [$box xMax] && $right > [$box xMin]} {
        set fits 0
      }
    }
    if {!$fits} {
      lappend crowded $inst
    }
  }
  return $crowded
}

set restored {}
for {set pass 0} {$pass < 4} {incr pass} {
  set crowded [crowded_resizes]
  if {$crowded eq {}} {
    break
  }
  foreach inst $crowded {
    set name [$inst getName]
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[dict get $start_masters $name]] 0]
    $inst setDoNotTouch 1
    lappend restored $inst
  }
  repair_design -slew_margin $::env(B0_SLEW_MARGIN)
  b0_repair_setup_hold
}
if {[crowded_resizes] ne {}} {
  error "b0: resized cells still overlap their neighbours"
}
puts "b0: [llength $restored] resized cells took their A0 size back"
foreach object [concat $kept $port_nets $restored] {
  $object setDoNotTouch 0
}
report_check_types -max_slew -violators > $reports/b0_slew_after.rpt
puts "b0: [sta::max_slew_violation_count] pins over the slew limit after the repair"

# NEW NAMES
# The new cells and nets carry a prefix, so that they stand out from the A0
# ones, and no new net takes the name of a cell. Hold buffers keep the name
# holdN that the repair gives them, by which the hold buffer share is counted.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    if {![regexp {^hold\d+$} $name]} {
      $inst rename b0_$name
    }
    incr added
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $start_pins [$net getName]]} {
    $net rename b0_[$net getName]
  }
}

# LEGALIZATION
# Only new cells may move, so every A0 cell, resized or not, is locked while
# the placement is legalized.
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    continue
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "b0: $added cells added, $resized resized"

# CLOCK WIRES
# A new cell under a clock net's wire on M1 or M2 can get a pin access point
# beneath it, and the router, which may not move the clock wire, then leaves
# a short there (three hold buffers on tex_slice). Such a cell moves along its
# row to the nearest free place clear of those wires.
set grid 5000
set clock_boxes [dict create]
proc add_clock_box {x1 y1 x2 y2} {
  global grid clock_boxes
  for {set column [expr {$x1 / $grid}]} {$column <= $x2 / $grid} {incr column} {
    for {set row [expr {$y1 / $grid}]} {$row <= $y2 / $grid} {incr row} {
      dict lappend clock_boxes $column,$row [list $x1 $y1 $x2 $y2]
    }
  }
}
proc under_clock {x1 y1 x2 y2} {
  global grid clock_boxes
  for {set column [expr {$x1 / $grid}]} {$column <= $x2 / $grid} {incr column} {
    for {set row [expr {$y1 / $grid}]} {$row <= $y2 / $grid} {incr row} {
      if {![dict exists $clock_boxes $column,$row]} {
        continue
      }
      foreach box [dict get $clock_boxes $column,$row] {
        lassign $box left bottom right top
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Segments and vias are taken as boxes 20 nm wider than their centre lines.
set reach 20
foreach net $kept {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && $layer in {M1 M2}} {
        lassign $last x1 y1
        lassign $point x2 y2
        add_clock_box [expr {min($x1, $x2) - $reach}] [expr {min($y1, $y2) - $reach}] \
          [expr {max($x1, $x2) + $reach}] [expr {max($y1, $y2) + $reach}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via_layer [[$decoder getLayer] getName]
      if {$last ne {} && ($layer in {M1 M2} || $via_layer in {M1 M2})} {
        lassign $last x y
        add_clock_box [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
      }
      set layer $via_layer
    }
  }
}

# Cells by row, macros in every row they cover. A cell tries its own row
# first and then the two rows on either side, by up to 40 sites each way, and
# takes the orientation of the row it lands in.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set occupied [$box yMin] {}
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    continue
  }
  foreach y [dict keys $occupied] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}

proc free_place {inst y left right} {
  global occupied spans
  if {![dict exists $spans $y]} {
    return 0
  }
  set in_row 0
  foreach span [dict get $spans $y] {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      set in_row 1
    }
  }
  if {!$in_row || [under_clock $left $y $right [expr {$y + [[$inst getMaster] getHeight]}]]} {
    return 0
  }
  foreach other [dict get $occupied $y] {
    lassign $other other_left other_right other_inst
    if {$other_inst ne $inst && $other_left < $right && $other_right > $left} {
      return 0
    }
  }
  return 1
}

set cleared 0
set stuck 0
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {![under_clock $x1 $y1 $x2 $y2]} {
    continue
  }
  set placed 0
  foreach rows {0 1 -1 2 -2} {
    set y [expr {$y1 + $rows * $row_height}]
    for {set step [expr {$rows == 0}]} {$step <= 40 && !$placed} {incr step} {
      foreach shift [lsort -unique [list [expr {$step * $site}] [expr {-$step * $site}]]] {
        set left [expr {$x1 + $shift}]
        set right [expr {$x2 + $shift}]
        if {![free_place $inst $y $left $right]} {
          continue
        }
        set row [dict get $occupied $y1]
        set index [lsearch -index 2 $row $inst]
        dict set occupied $y1 [lreplace $row $index $index]
        dict lappend occupied $y [list $left $right $inst]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $left $y
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {$placed} {
    incr cleared
  } else {
    incr stuck
  }
}
check_placement -verbose
puts "b0: $cleared new cells moved clear of clock wires, $stuck could not be"

# GLOBAL ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $reports/b0_congestion.rpt

# CHANGED NETS
# A net is routed again if it is new, if any of its pins was added, taken
# away, resized or moved, or if it has lost its wire. The resizer destroys
# the wires of a cell it resizes, so the nets of a cell that took its A0 size
# back have the same pins and no wire (25 nets on tex_slice). Its old wire
# goes, and its new guides stay.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wired [expr {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
  if {$wired && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "b0: clock net $name changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
set file [open $out/b0_changed_nets.txt w]
puts $file [join $changed \n]
close $file
puts "b0: [llength $changed] nets to route"

# The router of the next session reads the access points saved here, since it
# sees the kept nets as special nets and would find none for their pins.
pin_access
write_db $out/6_b0_repair.odb
