# BLOCKS
proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# NORTH PORT STAGES
# The miss output stage and the fill pin registers exist to keep the north
# ports' paths short, but global placement put the output stage's skid 100
# um down the spine, between the arbiter and the pins, and miss_ready ran
# there and back to the output gate's enable (-100 ps at global route).
# Their registers and gates are fixed in rows of the north strip at the
# pins while global placement runs, so that their logic follows them, and
# are released to the legalizer after it.
proc anchor_north_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(miss|fill)_} [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set span [expr {40 * $dbu}]
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set left [expr {[$core xMin] + round(($centre - $span / 2 - [$core xMin]) / double($site_width)) * $site_width}]
  set x $left
  set y [expr {[$core yMax] - $row_height}]
  set anchors {}
  foreach inst [$block getInsts] {
    if {![regexp {^(u_miss_output\.|u_fill_return\.pin_|miss_(valid|data)|fill_ready)} [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $span} {
      set x $left
      set y [expr {$y - $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchors $inst
    set x [expr {$x + $width}]
  }
  puts [format "place: %d north port registers and gates anchored from x %.1f um, down to y %.1f um" \
    [llength $anchors] [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
  return $anchors
}

# The legalizer looks at most 27 um away, and global placement and repair
# can leave a cell deep over a block, up to 43 um from its edge. Before each
# legalization such a cell is moved across the nearest block edge and halo
# that leads to no other block.
proc move_out_of_blocks {} {
  set block [ord::get_db_block]
  set blocks [block_boxes]
  set halo [expr {round($::env(MACRO_HALO_UM) * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach area $blocks {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set exits [list \
          [list [expr {$x - $x0}] [expr {$x0 - $halo - $width}] [$box yMin]] \
          [list [expr {$x1 - $x}] [expr {$x1 + $halo}] [$box yMin]] \
          [list [expr {$y - $y0}] [$box xMin] [expr {$y0 - $halo - $height}]] \
          [list [expr {$y1 - $y}] [$box xMin] [expr {$y1 + $halo}]]]
        foreach exit [lsort -integer -index 0 $exits] {
          lassign $exit distance new_x new_y
          set centre_x [expr {$new_x + $width / 2}]
          set centre_y [expr {$new_y + $height / 2}]
          set free 1
          foreach other $blocks {
            lassign $other other_x0 other_y0 other_x1 other_y1
            if {$centre_x > $other_x0 && $centre_x < $other_x1 && $centre_y > $other_y0 && $centre_y < $other_y1} {
              set free 0
            }
          }
          if {$free} {
            break
          }
        }
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
  }
  puts "place: $moved cells moved out of the blocks"
}

rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  move_out_of_blocks
  flow_detailed_placement {*}$args
}

# SYNCHRONIZERS
# The second flop of the core reset synchronizer drives the reset of every
# partition, and with the partitions of 9ab7980 the placer took it 90 um
# north of its first flop at the reset pin. Repair then buffered the wire
# between the two stages, and the chain stage found no flop behind the first
# one. After global placement each synchronizer's first flop and the gates
# behind it, at most two besides buffers and inverters, are put beside the
# flop that it captures into.
rename global_placement flow_global_placement
proc global_placement {args} {
  set anchors [anchor_north_ports]
  flow_global_placement {*}$args
  foreach inst $anchors {
    $inst setPlacementStatus PLACED
  }
  set block [ord::get_db_block]
  set moved 0
  set buffers {}
  foreach first [$block getInsts] {
    if {![regexp {(^|\.)[^.]+\.stage1(\[\d+\])?_reg$} [$first getName]]} {
      continue
    }
    # Timing-driven placement buffers the path already, so buffers and
    # inverters are followed without counting.
    set gates {}
    set captures {}
    set open [list [list [[$first findITerm QN] getNet] 0]]
    while {[llength $open] > 0} {
      set open [lassign $open entry]
      lassign $entry net count
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[$sink findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend captures $sink
          }
          continue
        }
        set next [expr {$count + ![regexp {^(INV|BUF)} [[$sink getMaster] getName]]}]
        if {$next > 2} {
          continue
        }
        lappend gates $sink
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend open [list [$output getNet] $next]
          }
        }
      }
    }
    if {[llength $captures] == 0} {
      continue
    }
    # The first flop's input is asynchronous, so the stages gather where the
    # placer put the first capturing flop, near the loads of the
    # synchronized signal.
    lassign [[lindex $captures 0] getLocation] x y
    foreach inst [concat [list $first] $gates [lrange $captures 1 end]] {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setLocation $x $y
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    incr moved
  }
  puts "place: $moved synchronizers gathered at their second stage"

  # The chain stage looks for the second flop at most two gates behind the
  # first, so the buffers between the stages go. They are taken out in the
  # database, since remove_buffers strips every buffer of the design when it
  # matches none of the names given, as it did on the buffers that
  # timing-driven placement had just made (7,909 removed).
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "place: [llength $buffers] buffers between synchronizer stages removed"
}

source [file dirname [info script]]/place.tcl
