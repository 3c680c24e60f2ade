# BLOCK CLOCK PINS
# The blocks' clock pins left the net before the tree with the SRAMs'. Given
# the blocks, the tree builder balances them by the maximum insertion of
# their models and clocks the top's registers 66 to 110 ps after theirs.
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set memory_pins {}
foreach iterm $sram_clock_pins {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend memory_pins $iterm
  }
}
set sram_clock_pins $memory_pins

set delay_buffer [lindex $clock_buffers 0]
set trunk_buffer [lindex $clock_buffers end]

# PROCEDURES
proc place_of {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centroid {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [place_of [lindex [sta::sta_to_db_pin $pin] 0]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tree builder's dummy loads drive nothing and are no live load.
proc live_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads $iterm
      }
    }
    if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc gated {net} {
  set inst [driver $net]
  if {$inst eq "NULL"} {
    return 0
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  return [gated [[$inst findITerm A] getNet]]
}

# BANDS
# The blocks leave the top a spine and horizontal bands between, above and
# below the slices. Beside a slice only the spine is free, and its stretch
# there is a band of its own.
set west_edge 0.0
set east_edge 1e9
set slices {}
set pin_x [mean [lmap iterm $partition_pins {lindex [place_of $iterm] 0}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) > $pin_x - 1.0} {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
    lappend slices [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } else {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  }
}
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set core [$block getCoreArea]
set edges [concat [list [expr {[$core yMin] / double($dbu)}]] {*}[lsort -real -index 0 $slices] \
  [list [expr {[$core yMax] / double($dbu)}]]]

proc band {point} {
  global edges
  set y [lindex $point 1]
  for {set band 1} {$band < [llength $edges] - 1} {incr band} {
    if {$y < [lindex $edges $band]} {
      break
    }
  }
  return [expr {$band - 1}]
}

proc band_centre {band} {
  global edges spine_x
  return [list $spine_x [expr {([lindex $edges $band] + [lindex $edges [expr {$band + 1}]]) / 2.0}]]
}

# REGISTER TREE
# The global router gives M7 over a block no capacity, although the abstracts
# close only M1 to M6, so a tree wire from band to band detours through the
# spine by up to 300 um that the tree's estimates do not see. The tree
# builder's buffers above the registers and clock gates are removed, and the
# tree is rebuilt along the bands.

# Tree builder's buffers
set removed {}
set gates {}
set sinks [dict create]
set pending [list [list $clock_net NULL]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net root
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend removed $inst
      if {[output_net $inst] ne "NULL"} {
        lappend pending [list [output_net $inst] $root]
      }
    } else {
      dict lappend sinks $root $iterm
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        lappend pending [list [output_net $inst] $inst]
      }
    }
  }
}
foreach inst $removed {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
dict for {root iterms} $sinks {
  set net [expr {$root eq "NULL" ? $clock_net : [output_net $root]}]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Leaf buffers take runs of at most 12 sinks along the band, and while more
# than 8 buffers remain on a net, runs of at most 8 get a buffer above them.
proc runs {iterms size} {
  set xs [lmap iterm $iterms {lindex [place_of $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [place_of $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap entry [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [place_of $iterm] $axis]}]] {lindex $entry 0}]
  set count [expr {int(ceil([llength $ordered] / double($size)))}]
  set result {}
  for {set run 0} {$run < $count} {incr run} {
    lappend result [lrange $ordered [expr {$run * [llength $ordered] / $count}] [expr {($run + 1) * [llength $ordered] / $count - 1}]]
  }
  return $result
}

proc build_tree {iterms} {
  set level $iterms
  set size 12
  set cell [lindex $::clock_buffers 1]
  while {[llength $level] > 8 || $size == 12} {
    set next {}
    foreach run [runs $level $size] {
      set pins [lmap iterm $run {sta_pin $iterm}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [centroid $pins] \
        -buffer_name clock_node -net_name clock_node]
      lappend next [lindex [sta::sta_to_db_pin [get_pins [get_full_name $buffer]/A]] 0]
    }
    set level $next
    set size 8
    set cell [lindex $::clock_buffers end]
  }
}

# Branch buffer for each band
set branch_pins [dict create]
set band_sinks [dict create]
foreach iterm [dict get $sinks NULL] {
  dict lappend band_sinks [band [place_of $iterm]] $iterm
}
dict for {band iterms} $band_sinks {
  set registers {}
  foreach iterm $iterms {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set before [$clock_net getITerms]
  if {[llength $registers] > 0} {
    build_tree $registers
  }
  set loads {}
  set plain_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[band [place_of $iterm]] == $band} {
      lappend loads [sta_pin $iterm]
      if {$iterm ni $before} {
        lappend plain_loads [sta_pin $iterm]
      }
    }
  }
  set branch [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [band_centre $band] \
    -buffer_name clock_branch -net_name clock_branch]
  dict set branch_pins $band [get_pins [get_full_name $branch]/A]
  if {[llength $plain_loads] > 0 && [llength $plain_loads] < [llength $loads]} {
    dict set branch_pins "$band ungated" $plain_loads
  }
  set branch_band([get_full_name $branch]) $band
}

# Clock gate subtrees
# A gate's registers in another band than the gate hang on a buffer in the
# spine at their band.
foreach gate $gates {
  set gate_place [place_of $gate]
  set gate_sinks [dict create]
  foreach iterm [dict get $sinks $gate] {
    dict lappend gate_sinks [band [place_of $iterm]] $iterm
  }
  dict for {band iterms} $gate_sinks {
    build_tree $iterms
    set gate_x [lindex $gate_place 0]
    if {$band != [band $gate_place] && ($gate_x <= $west_edge || $gate_x >= $east_edge)} {
      set loads {}
      foreach iterm [[output_net $gate] getITerms] {
        if {![$iterm isOutputSignal] && [band [place_of $iterm]] == $band} {
          lappend loads [sta_pin $iterm]
        }
      }
      insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [band_centre $band] \
        -buffer_name clock_crossing -net_name clock_crossing
    }
  }
  set loads {}
  foreach iterm [[output_net $gate] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location $gate_place \
    -buffer_name clock_gate_root -net_name clock_gate_root
}
puts "register tree: [llength $removed] buffers removed, [dict size $band_sinks] bands, [llength $gates] clock gates"

# TRUNKS
# A trunk of root buffers stands in the spine, its first node at the middle
# of its loads' span and a node every 70 um north and south of it. The
# register branches and the block clock pins get a trunk each. The pins join
# the net before any parasitics are estimated, since an estimate does not
# follow a change made in the database alone.
proc build_trunk {iterms x name} {
  global clock_net trunk_buffer
  set ys {}
  foreach iterm $iterms {
    lappend ys [lindex [place_of $iterm] 1]
    if {[$iterm getNet] ne $clock_net} {
      $iterm connect $clock_net
    }
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set middle [expr {($low + $high) / 2.0}]
  insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [list $x $middle] -buffer_name $name -net_name $name
  foreach direction {1 -1} {
    set node_y [expr {$middle + 70.0 * $direction}]
    while {($node_y - $low) * ($high - $node_y) > 0} {
      set loads {}
      foreach iterm $iterms {
        if {([lindex [place_of $iterm] 1] - $node_y) * $direction > 0} {
          lappend loads [sta_pin $iterm]
        }
      }
      if {[llength $loads] > 0} {
        insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $node_y] \
          -buffer_name $name -net_name $name
      }
      set node_y [expr {$node_y + 70.0 * $direction}]
    }
  }
}

build_trunk [$clock_net getITerms] [expr {$spine_x - 2.0}] register_trunk
set register_roots [lmap iterm [$clock_net getITerms] {sta_pin $iterm}]
set register_root_place [place_of [[lindex [$clock_net getITerms] 0] getInst]]
build_trunk $partition_pins [expr {$spine_x + 2.0}] partition_trunk

# Repeaters on the long band wires
# The repeaters keep to the tree's flavour. SLVT repeaters scale less from FF
# to SS than the tree's LVT buffers, which widens the gap between the corners
# at the far end of a band, where the wire delay scales least.
set other_flavours [get_lib_cells -quiet [list BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL]]
set_dont_use $other_flavours
repair_clock_nets
unset_dont_use $other_flavours
set_propagated_clock [all_clocks]

# BAND BALANCE
# Delay buffers go in front of early branches until the registers behind
# each branch meet on the mean of SS and FF. The ungated registers of a band
# come a gate and its root buffer early, so they get delay of their own. A
# first buffer measures the step, and the rest go on in one pass.
proc branch_of {iterm} {
  global branch_band
  set net [$iterm getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return -1
    }
    if {[info exists branch_band([$source getName])]} {
      return $branch_band([$source getName])
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    set net [$input getNet]
  }
}

proc band_means {} {
  estimate_parasitics -placement
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set band [branch_of $iterm]
    set arrival [expr {([dict get $corners ss] + [dict get $corners ff]) * 0.5e12}]
    dict lappend sums $band $arrival
    if {![gated [$iterm getNet]]} {
      dict lappend sums "$band ungated" $arrival
    }
  }
  return [dict map {band values} $sums {mean $values}]
}

set means [band_means]
set band_target [tcl::mathfunc::max {*}[lmap {key value} $means {expr {[llength $key] == 1 ? $value : 0}}]]
set band_steps [dict create]
set band_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  dict for {band pins} $branch_pins {
    if {![dict exists $means $band]} {
      continue
    }
    set early [expr {$band_target - [dict get $means $band]}]
    set step [expr {[dict exists $band_steps $band] ? [dict get $band_steps $band] : 20.0}]
    if {$early < $step / 2.0} {
      continue
    }
    # The repeaters on a long branch can split its pins over several nets.
    set nets [dict create]
    foreach pin $pins {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count [expr {$pass == 0 ? 1 : min(20, max(1, round($early / $step)))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      dict for {net loads} $nets {
        insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [band_centre [lindex $band 0]] \
          -buffer_name clock_delay_band -net_name clock_delay_band
      }
    }
    dict set band_steps $band [list [dict get $means $band] $count]
    incr added $count
  }
  incr band_buffers $added
  if {$added == 0} {
    break
  }
  set means [band_means]
  dict for {band record} $band_steps {
    if {[llength $record] == 2} {
      lassign $record before count
      dict set band_steps $band [expr {max(5.0, ([dict get $means $band] - $before) / $count)}]
    }
  }
}
puts [format "band balance: %d delay buffers, band means %s ps" $band_buffers \
  [join [lmap {band value} $means {format "%s:%.0f" [join $band /] $value}]]]

# LEAF BALANCE
# Within a band the leaves still lie up to 150 ps apart at SS. Every leaf
# more than half a buffer early is delayed towards the 95th percentile of
# the registers' arrivals, so that the registers at the ports stay near the
# mean.
proc register_leaves {} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set leaves [dict create]
  dict for {pin corners} $latencies {
    set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
    dict lappend leaves $net [list $pin [expr {[dict get $corners ss] * 1e12}]]
  }
  return $leaves
}

proc leaf_mean {sinks} {
  return [mean [lmap sink $sinks {lindex $sink 1}]]
}

proc leaf_pins {sinks} {
  return [lsort [lmap sink $sinks {lindex $sink 0}]]
}

proc percentile {leaves share} {
  set arrivals {}
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      lappend arrivals [lindex $sink 1]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int($share * [llength $arrivals])}]]
}

proc balance_leaves {target} {
  global delay_buffer
  set leaves [register_leaves]
  set steps [dict create]
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    dict for {net sinks} $leaves {
      set pins [leaf_pins $sinks]
      set early [expr {$target - [leaf_mean $sinks]}]
      set step [expr {[dict exists $steps $pins] ? [dict get $steps $pins] : 20.0}]
      if {$early < $step / 2.0} {
        continue
      }
      set count [expr {$pass == 0 ? 1 : min(6, max(1, round($early / $step)))}]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $pins -location [centroid $pins] \
          -buffer_name clock_delay_leaf -net_name clock_delay_leaf
      }
      dict set steps $pins [list $early $count]
      incr added $count
    }
    incr total $added
    if {$added == 0} {
      break
    }
    set leaves [register_leaves]
    dict for {net sinks} $leaves {
      set pins [leaf_pins $sinks]
      if {[dict exists $steps $pins] && [llength [dict get $steps $pins]] == 2} {
        lassign [dict get $steps $pins] before count
        set moved [expr {($before - ($target - [leaf_mean $sinks])) / $count}]
        dict set steps $pins [expr {max(5.0, $moved)}]
      }
    }
  }
  puts [format "leaf balance: %d delay buffers, %.1f to %.1f ps at SS" \
    $total [percentile $leaves 0.0] [percentile $leaves 0.9999]]
  return $leaves
}

# CLOCK GATE DELAY
# Below a gate come its root buffer, the subtree and the leaves' delay
# buffers, so the gate was clocked up to 240 ps before its registers, and an
# enable from a port lost that time (the miss arbiter's output gate from
# miss_ready, -98 ps at global route). The delay that every leaf of a gate
# would get goes in front of the gate's clock pin instead. A first buffer
# measures the step, and the rest keep half a step from the latest leaf.
proc gate_of {net} {
  set inst [driver $net]
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set inst [driver [$input getNet]]
  }
  return NULL
}

proc gate_slack {target} {
  set slack [dict create]
  dict for {net sinks} [register_leaves] {
    set gate [gate_of $net]
    if {$gate eq "NULL"} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set early [expr {$target - $latest}]
    if {![dict exists $slack $gate] || $early < [dict get $slack $gate]} {
      dict set slack $gate $early
    }
  }
  return $slack
}

proc balance_gates {target} {
  global delay_buffer
  set first [dict create]
  dict for {gate early} [gate_slack $target] {
    if {$early > 40.0} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [sta_pin [$gate findITerm CLK]] -location [place_of $gate] \
        -buffer_name clock_delay_gate -net_name clock_delay_gate
      dict set first $gate $early
    }
  }
  set total [dict size $first]
  dict for {gate early} [gate_slack $target] {
    if {![dict exists $first $gate]} {
      continue
    }
    set step [expr {[dict get $first $gate] - $early}]
    if {$step < 5.0} {
      continue
    }
    set count [expr {int(($early - $step / 2.0) / $step)}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [sta_pin [$gate findITerm CLK]] -location [place_of $gate] \
        -buffer_name clock_delay_gate -net_name clock_delay_gate
    }
    incr total $count
  }
  puts "gate balance: $total delay buffers in front of [dict size $first] clock gates"
}

set leaves [register_leaves]
set leaf_target [percentile $leaves 0.95]
puts [format "leaf balance: %d leaves, %.1f to %.1f ps at SS, target %.1f ps" \
  [dict size $leaves] [percentile $leaves 0.0] [percentile $leaves 0.9999] $leaf_target]
balance_gates $leaf_target
set leaves [balance_leaves $leaf_target]

# LATE LEAVES
# The leaves still late hang at the far end of the longest band wires. Each
# register of a late ungated leaf moves to the nearest ungated clock net that
# is early enough (a leaf at or under the target, or a clock gate's input),
# and a second balance delays it there.
set early_nets {}
dict for {net sinks} $leaves {
  if {![gated $net] && [leaf_mean $sinks] <= $leaf_target} {
    lappend early_nets [list [lindex $sinks 0 0] {*}[place_of [driver $net]]]
  }
}
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  if {![gated $net]} {
    lappend early_nets [list [sta_pin [$gate findITerm CLK]] {*}[place_of [driver $net]]]
  }
}
set moved 0
dict for {net sinks} $leaves {
  if {[gated $net] || [leaf_mean $sinks] < $leaf_target + 10.0} {
    continue
  }
  foreach sink $sinks {
    set pin [lindex $sink 0]
    lassign [place_of [lindex [sta::sta_to_db_pin $pin] 0]] x y
    set nearest {}
    set distance -1
    foreach early $early_nets {
      lassign $early early_pin driver_x driver_y
      set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < 0 || $length < $distance} {
        set distance $length
        set nearest $early_pin
      }
    }
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets -of_objects $nearest] $pin
    incr moved
  }

  # Repeaters left without a live load
  while {[driver $net] ne "NULL" && [llength [live_loads $net]] == 0} {
    set repeater [driver $net]
    set input [[$repeater findITerm A] getNet]
    foreach iterm [$net getITerms] {
      delete_instance [get_cells [[$iterm getInst] getName]]
    }
    delete_net [get_nets [$net getName]]
    set net $input
  }
}
puts "late leaves: $moved registers moved"
if {$moved > 0} {
  set leaves [balance_leaves $leaf_target]
}

# BLOCK INSERTION
# A block's registers are taken to meet midway between the minimum and
# maximum clock tree paths of its model. On the blocks' own databases this
# reads 8 to 22 ps after their registers' mean, since the maximum counts the
# SRAM clock pins.
proc model_insertion {file} {
  set text [read [open $file]]
  set pin [string range $text [string first {pin("clk")} $text] end]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set group [string range $pin [string first $type $pin] end]
    regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $group -> delay
    lappend delays $delay
  }
  return [mean $delays]
}

set insertion {}
foreach corner {ss ff} libs [list $::env(MACRO_SS_LIBS) $::env(MACRO_FF_LIBS)] {
  foreach file $libs {
    dict set insertion [lindex [split [file tail $file] .] 0] $corner [model_insertion $file]
  }
}

# BALANCE
# Delay buffers go in front of the register trunk or a block's clock pin
# until the top's registers and every block's registers meet within half a
# buffer on the mean of SS and FF. A block's insertion shrinks less from SS
# to FF than the top's tree, so a balance at SS alone leaves the blocks about
# 20 ps late at FF, which the plain-wire inputs of the slices lose as hold.
# The latest sets the target, and passes repeat, since a buffer on one trunk
# moves the others by a few ps.
proc clock_balance {} {
  global partition_pins insertion
  estimate_parasitics -placement
  set balance [dict create]
  foreach corner {ss ff} {
    dict set balance registers $corner [mean_clock_arrival clk $corner]
    foreach iterm $partition_pins {
      set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
      set cell [[[$iterm getInst] getMaster] getName]
      dict set balance [[$iterm getInst] getName] $corner \
        [expr {[dict get $arrival clk $corner] * 1e12 + [dict get $insertion $cell $corner]}]
    }
  }
  dict for {name corners} $balance {
    dict set balance $name both [mean [list [dict get $corners ss] [dict get $corners ff]]]
  }
  return $balance
}

proc report_balance {balance title} {
  puts "clock balance, $title (ps, registers' mean arrival):"
  dict for {name corners} $balance {
    puts [format "  %-10s ss %6.1f  ff %6.1f  mean %6.1f" $name [dict get $corners ss] [dict get $corners ff] [dict get $corners both]]
  }
}

set balance [clock_balance]
report_balance $balance "trunk"
set target 0.0
dict for {name corners} $balance {
  set target [expr {max($target, [dict get $corners both])}]
}

set delays [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach iterm [concat [list registers] $partition_pins] {
    if {$iterm eq "registers"} {
      set name registers
      set pins $register_roots
      set place $register_root_place
    } else {
      set name [[$iterm getInst] getName]
      set pins [sta_pin $iterm]
      set place [place_of $iterm]
    }
    set step 20.0
    while {$target - [dict get $balance $name both] > $step / 2.0} {
      if {[dict exists $delays $name] && [dict get $delays $name] >= 40} {
        error "clock balance: $name still [expr {$target - [dict get $balance $name both]}] ps early after 40 delay buffers"
      }
      set before [dict get $balance $name both]
      insert_buffer -buffer_cell $delay_buffer -load_pins $pins -location $place \
        -buffer_name clock_delay_$name -net_name clock_delay_$name
      dict incr delays $name
      incr added
      set balance [clock_balance]
      set step [expr {[dict get $balance $name both] - $before}]
    }
  }
  if {$added == 0} {
    break
  }
}
report_balance $balance "balanced"
puts "clock balance: delay buffers $delays"

# PORT BUFFERS
# The floorplan keeps the resizer off the nets that join only block pins and
# top pins, so buffer_ports passes their ports by. Each such port gets a
# buffer in the nearest row, which for the quad and bank pins is the port
# band beside the block, and both halves of its net stay closed to the
# resizer.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best {}
  set best_distance -1
  foreach row $row_boxes {
    lassign $row x_min y_min x_max y_max
    set x [expr {min(max($pin_x, $x_min), $x_max - $dbu)}]
    set y [expr {min(max($pin_y, $y_min), $y_max)}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {$best_distance > 10 * $dbu} {
    error "port buffers: [$bterm getName] has no row within 10 um"
  }
  set sta_net [get_nets [$net getName]]
  unset_dont_touch $sta_net
  set buffer [insert_buffer -buffer_cell $::env(DRIVER_CELL) -net $sta_net -location $best -buffer_name port_buffer]
  foreach pin {A Y} {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/$pin]]
  }
  incr port_buffers
}
puts "port buffers on block nets: $port_buffers"

# The port buffers fill the band rows near their pins. A cell that the
# placer had put there must move beyond the blocks beside the band, up to
# 35 um away, so the legalizer gets a wider window.
set legal_window {-max_displacement {1000 200}}

# SCAN CHAINS
source [file dirname [info script]]/top_scan.tcl
