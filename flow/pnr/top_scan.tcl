# SCAN ORDER
# The stitch orders the chains by place before the tree exists, so a chain
# stepped between leaves at nearly every flop. Walked again with the nearest
# leaf next, chain 20 jumped between the strips and back, and the kit's scan
# flop times SI whatever SE holds, so those two hops of over 500 um missed
# setup by 140 ps in the functional mode. Each chain now visits its leaves
# along a path that 2-opt and segment moves shorten, where a hop costs five
# times what it has over 50 um. Distances run around the blocks through the
# spine or a port band. The first flop and the last two keep their places,
# so a chain still starts and ends at its pins and no synchronizer flop
# comes near its end.
set scan_hop_um 50.0

# Blocks and the corridors between them
set scan_blocks {}
set block_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    lappend scan_blocks $corners
    lappend block_spans [list [lindex $corners 0] [lindex $corners 2]]
  }
}
set reach [expr {[$core xMin] / double($dbu)}]
set scan_corridors {}
foreach span [lsort -real -index 0 $block_spans] {
  lassign $span low high
  if {$low > $reach} {
    lappend scan_corridors [expr {($reach + $low) / 2.0}]
  }
  set reach [expr {max($reach, $high)}]
}
if {[$core xMax] / double($dbu) > $reach} {
  lappend scan_corridors [expr {($reach + [$core xMax] / double($dbu)) / 2.0}]
}

proc open_row {y x1 x2} {
  foreach box $::scan_blocks {
    lassign $box left bottom right top
    if {$y > $bottom && $y < $top && max($x1, $x2) > $left && min($x1, $x2) < $right} {
      return 0
    }
  }
  return 1
}

proc open_column {x y1 y2} {
  foreach box $::scan_blocks {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 0
    }
  }
  return 1
}

# A way that needs two corridors is taken as one corridor plus the die
# height, which no chain needs at present.
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc scan_distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  set direct [expr {abs($xa - $xb) + abs($ya - $yb)}]
  if {([open_row $ya $xa $xb] && [open_column $xb $ya $yb]) || ([open_column $xa $ya $yb] && [open_row $yb $xa $xb])} {
    return $direct
  }
  set best {}
  set fallback {}
  foreach x $::scan_corridors {
    set length [expr {abs($xa - $x) + abs($xb - $x) + abs($ya - $yb)}]
    if {[open_row $ya $xa $x] && [open_row $yb $xb $x]} {
      if {$best eq {} || $length < $best} {
        set best $length
      }
    } elseif {$fallback eq {} || $length < $fallback} {
      set fallback $length
    }
  }
  if {$best ne {}} {
    return $best
  }
  return [expr {$fallback + $::die_height}]
}

proc hop_cost {length} {
  return [expr {$length + 4.0 * max(0.0, $length - $::scan_hop_um)}]
}

proc scan_successor {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return NULL
}

proc chain_hops {order} {
  set hops {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    lappend hops [scan_distance [place_of [lindex $order [expr {$i - 1}]]] [place_of [lindex $order $i]]]
  }
  return $hops
}

proc leaf_changes {order} {
  set changes 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] ne [[[lindex $order $i] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# The path through the leaves starts at node 0, the first flop, and ends at
# the last node, the first of the two tail flops.
proc leaf_path {points} {
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set cost($i,$i) 0.0
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set cost($i,$j) [hop_cost [scan_distance [lindex $points $i] [lindex $points $j]]]
      set cost($j,$i) $cost($i,$j)
    }
  }

  # Nearest leaf first
  set path {0}
  set left {}
  for {set i 1} {$i < $count - 1} {incr i} {
    lappend left $i
  }
  set here 0
  while {[llength $left] > 0} {
    set best 0
    for {set k 1} {$k < [llength $left]} {incr k} {
      if {$cost($here,[lindex $left $k]) < $cost($here,[lindex $left $best])} {
        set best $k
      }
    }
    set here [lindex $left $best]
    lappend path $here
    set left [lreplace $left $best $best]
  }
  lappend path [expr {$count - 1}]

  for {set round 0} {$round < 100} {incr round} {
    set improved 0

    # 2-opt
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {$cost($a,$c) + $cost($b,$d) < $cost($a,$b) + $cost($c,$d) - 1e-6} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }

    # Segment moves
    for {set size 1} {$size <= 3} {incr size} {
      for {set i 1} {$i + $size < $count} {incr i} {
        set last [expr {$i + $size - 1}]
        set before [lindex $path [expr {$i - 1}]]
        set first_node [lindex $path $i]
        set last_node [lindex $path $last]
        set after [lindex $path [expr {$last + 1}]]
        set gain [expr {$cost($before,$first_node) + $cost($last_node,$after) - $cost($before,$after)}]
        set rest [concat [lrange $path 0 [expr {$i - 1}]] [lrange $path [expr {$last + 1}] end]]
        set best {}
        for {set k 0} {$k < [llength $rest] - 1} {incr k} {
          set p [lindex $rest $k]
          set q [lindex $rest [expr {$k + 1}]]
          set forward [expr {$cost($p,$first_node) + $cost($last_node,$q) - $cost($p,$q)}]
          set backward [expr {$cost($p,$last_node) + $cost($first_node,$q) - $cost($p,$q)}]
          if {$forward < $gain - 1e-6 && ($best eq {} || $forward < [lindex $best 0])} {
            set best [list $forward $k 0]
          }
          if {$backward < $gain - 1e-6 && ($best eq {} || $backward < [lindex $best 0])} {
            set best [list $backward $k 1]
          }
        }
        if {$best ne {}} {
          lassign $best value k reversed
          set segment [lrange $path $i $last]
          if {$reversed} {
            set segment [lreverse $segment]
          }
          set path [concat [lrange $rest 0 $k] $segment [lrange $rest [expr {$k + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

proc nearest {point flops} {
  set best 0
  set best_length -1
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set length [scan_distance $point [place_of [lindex $flops $k]]]
    if {$best_length < 0 || $length < $best_length} {
      set best $k
      set best_length $length
    }
  }
  return $best
}

proc scan_order {chain} {
  set head [lindex $chain 0]
  set tail [lrange $chain end-1 end]
  set leaves [dict create]
  foreach flop [lrange $chain 1 end-2] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }

  # A leaf stands at its flop nearest to the leaf's centre.
  set keys [dict keys $leaves]
  set points [list [place_of $head]]
  foreach key $keys {
    set flops [dict get $leaves $key]
    set centre [list [mean [lmap flop $flops {lindex [place_of $flop] 0}]] [mean [lmap flop $flops {lindex [place_of $flop] 1}]]]
    lappend points [place_of [lindex $flops [nearest $centre $flops]]]
  }
  lappend points [place_of [lindex $tail 0]]
  set path [leaf_path $points]

  # Within a leaf, the chain enters at the flop nearest to the last one and
  # leaves from the flop nearest to the next leaf.
  set order [list $head]
  for {set step 1} {$step < [llength $path] - 1} {incr step} {
    set flops [dict get $leaves [lindex $keys [expr {[lindex $path $step] - 1}]]]
    set next [lindex $points [lindex $path [expr {$step + 1}]]]
    set entry [nearest [place_of [lindex $order end]] $flops]
    lappend order [lindex $flops $entry]
    set flops [lreplace $flops $entry $entry]
    if {[llength $flops] == 0} {
      continue
    }
    set exit_index [nearest $next $flops]
    set exit_flop [lindex $flops $exit_index]
    set flops [lreplace $flops $exit_index $exit_index]
    while {[llength $flops] > 0} {
      set k [nearest [place_of [lindex $order end]] $flops]
      lappend order [lindex $flops $k]
      set flops [lreplace $flops $k $k]
    }
    lappend order $exit_flop
  }
  return [concat $order $tail]
}

set scan_chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set flop [scan_successor [$bterm getNet]]
  while {$flop ne "NULL"} {
    lappend chain $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[llength $chain] > 3} {
    lappend scan_chains $chain
  }
}

set hops_before {}
set hops_after {}
set changes_before 0
set changes_after 0
foreach chain $scan_chains {
  set order [scan_order $chain]
  if {[lsort $order] ne [lsort $chain]} {
    error "scan order: chain from [[lindex $chain 0] getName] lost or gained flops"
  }
  lappend hops_before {*}[chain_hops $chain]
  lappend hops_after {*}[chain_hops $order]
  incr changes_before [leaf_changes $chain]
  incr changes_after [leaf_changes $order]
  for {set i 1} {$i < [llength $order]} {incr i} {
    set scan_input [[lindex $order $i] findITerm SI]
    set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
  }
}
set long_before [llength [lmap hop $hops_before {if {$hop > $scan_hop_um} {set hop} else continue}]]
set long_after [llength [lmap hop $hops_after {if {$hop > $scan_hop_um} {set hop} else continue}]]
puts [format "scan order: %d chains, leaf changes %d before and %d after, chain wire %.0f um before and %.0f um after" \
  [llength $scan_chains] $changes_before $changes_after [tcl::mathop::+ {*}$hops_before] [tcl::mathop::+ {*}$hops_after]]
puts [format "scan order: longest hop %.1f um before and %.1f um after, %d hops over %.0f um before and %d after" \
  [tcl::mathfunc::max {*}$hops_before] [tcl::mathfunc::max {*}$hops_after] $long_before $scan_hop_um $long_after]

# PARTITION SCAN NETS
# The port buffers left the nets between the south scan pins and the blocks'
# scan pins closed to the resizer, and as plain wires of up to 400 um they
# reached 1.06 ns of slew at u_slice0/scan_in[3]. They are opened again and
# repeated along their way, through the south strip to the corridor beside
# the block pin and up the corridor, with the first repeater beside the pin,
# since a block's scan output is weak. BUFx4f repeaters at most 50 um apart
# keep the slew near 65 ps. BUFx2 repeaters at that spacing left u_slice0's
# scan inputs 20 ps of setup slack in the functional mode at placement,
# against 127 ps, and repair_design alone left 100 ps of slew on the global
# routes.
set scan_repeater_um 50.0
set scan_repeater [string map {BUFx2_ BUFx4f_} $::env(DRIVER_CELL)]

proc corridor_near {x} {
  return [lindex [lsort -real -index 1 [lmap corridor $::scan_corridors {list $corridor [expr {abs($corridor - $x)}]}]] 0 0]
}

# Points from the block pin's side outward: up or down the corridor to the
# height of the far end, then along the strip towards it, evenly spaced.
proc repeater_points {pin far} {
  lassign $pin column pin_y
  lassign $far far_x far_y
  set rise [expr {abs($far_y - $pin_y)}]
  set length [expr {$rise + abs($far_x - $column)}]
  set count [expr {max(1, int(ceil($length / $::scan_repeater_um)))}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$k * $length / $count}]
    if {$along <= $rise} {
      lappend points [list $column [expr {$pin_y + ($far_y > $pin_y ? $along : -$along)}]]
    } else {
      lappend points [list [expr {$column + ($far_x > $column ? 1 : -1) * ($along - $rise)}] $far_y]
    }
  }
  return $points
}

# Each repeater goes in at the load end and becomes the load for the next.
proc repeat_towards_driver {load_pin points} {
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $::scan_repeater -load_pins $load_pin -location $point \
      -buffer_name scan_repeater -net_name scan_wire]
    set load_pin [get_pins [get_full_name $buffer]/A]
  }
  return [llength $points]
}

set scan_nets 0
set scan_repeaters 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(in|out)} [[$iterm getMTerm] getName]]} {
      continue
    }
    unset_dont_touch [get_nets [$net getName]]
    lassign [place_of $iterm] pin_x pin_y
    set pin [list [corridor_near $pin_x] $pin_y]
    if {[$iterm isInputSignal]} {
      set far [place_of [[$net getFirstOutput] getInst]]
      incr scan_repeaters [repeat_towards_driver [sta_pin $iterm] [repeater_points $pin $far]]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set load_pin [sta_pin $load]
          set far [place_of [$load getInst]]
        }
      }
      incr scan_repeaters [repeat_towards_driver $load_pin [lreverse [repeater_points $pin $far]]]
    }
    incr scan_nets
  }
}
puts "partition scan nets: $scan_nets opened to the resizer, $scan_repeaters repeaters"
