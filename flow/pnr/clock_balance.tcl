# Registers on short ungated branches are clocked up to 140 ps before those
# behind the clock gates, since the tree builder balances each gated net on
# its own. Each leaf net whose registers arrive more than the skew target
# before the latest leaf gets buffers of its driver's size in front of its
# sinks, one a pass, until it is inside the target. Late leaves are left as
# they are.

proc leaf_arrivals {block} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set arrivals {}
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match *DF* $master] && $pin eq "CLK") || ($master in $::env(SRAMS) && $pin eq "clk")} {
        set sta_pin [get_pins [$inst getName]/$pin]
        lappend arrivals [get_property $sta_pin arrival_max_rise]
        lappend pins $sta_pin
        set register_pin $iterm
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $arrivals] > 0} {
      dict set leaves [$net getName] [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $pins $register_pin \
        [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set skew_target $::env(CLOCK_SKEW_TARGET_PS)
set balance_buffers 0
set default_delay_master BUFx4_ASAP7_75t_$::env(CLOCK_VT)
for {set pass 1} {$pass <= 10} {incr pass} {
  set leaves [leaf_arrivals $block]
  set means [lsort -real [lmap leaf [dict values $leaves] {lindex $leaf 0}]]

  # The target counts from the arrival that all but 0.5% of the register
  # pins meet, so that one small late leaf does not move every other leaf.
  # On tex_desc a leaf of three pins 20 ps after the rest cost 500 buffers.
  set by_arrival [lsort -real -index 0 [lmap leaf [dict values $leaves] {list [lindex $leaf 0] [llength [lindex $leaf 1]]}]]
  set total_pins [tcl::mathop::+ {*}[lmap leaf $by_arrival {lindex $leaf 1}]]
  set late_pins 0
  set latest [lindex $means end]
  foreach leaf [lreverse $by_arrival] {
    incr late_pins [lindex $leaf 1]
    if {$late_pins > 0.005 * $total_pins} {
      set latest [lindex $leaf 0]
      break
    }
  }
  set earliest [lindex $means 0]
  if {![string is double -strict $earliest] || [string match -nocase *inf* $earliest]} {
    error "clock balance: a leaf net has no clock arrival ($earliest)"
  }
  set floor [expr {$latest - $skew_target}]
  puts [format "clock balance pass %d: %d leaf nets, mean arrivals %.1f to %.1f ps, target from %.1f ps" $pass [llength $means] $earliest [lindex $means end] $latest]
  if {$pass == 1} {
    dict for {name leaf} $leaves {
      if {[lindex $leaf 0] > $latest} {
        puts [format "clock balance: leaf left late %s, %d pins, %.1f ps" $name [llength [lindex $leaf 1]] [lindex $leaf 0]]
      }
    }
  }
  if {$earliest >= $floor} {
    break
  }

  set inserted 0
  dict for {name leaf} $leaves {
    lassign $leaf mean pins register_pin x y
    if {$mean >= $floor} {
      continue
    }
    set net [$block findNet $name]
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match BUFx*_ASAP7_75t_* $master]} {
      set master $default_delay_master
    }
    set buffer_name clock_balance_${pass}_$inserted
    # Only the register pins move behind the new buffer, so a clock gate on
    # the same net keeps its arrival. The buffer stands at their centre.
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_clock
    set buffer [leaf_driver [$register_pin getNet]]
    if {$buffer eq "NULL" || ![string match ${buffer_name}* [$buffer getName]]} {
      error "clock balance: [[$register_pin getInst] getName] is not driven by the new buffer"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr inserted
  }
  incr balance_buffers $inserted
  estimate_parasitics -placement
}
puts "clock balance: $balance_buffers buffers inserted"
