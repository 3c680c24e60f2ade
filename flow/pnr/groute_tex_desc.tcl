# LEAF BALANCING ON THE GLOBAL ROUTES
# The tree stage balances the leaves on placement estimates, within 50 ps.
# On the global routes of commit 3b88dce the gated leaves of the request
# windows came out 95 ps before the coalescer's skid registers that launch
# into them. Before the repair of this stage, each leaf whose registers now
# arrive more than the skew target before the latest gets a buffer of its
# driver's size in front of its register pins, and the new nets are routed
# incrementally, until every leaf is inside the target or three passes have
# run. As in the tree stage, the target counts from the arrival that all but
# 0.5% of the register pins meet, and late leaves are left as they are.
proc routed_leaf_arrivals {block} {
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

rename repair_design flow_repair_design
proc repair_design {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set skew_target $::env(CLOCK_SKEW_TARGET_PS)
  set inserted_total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set leaves [routed_leaf_arrivals $block]
    set by_arrival [lsort -real -index 0 [lmap leaf [dict values $leaves] {list [lindex $leaf 0] [llength [lindex $leaf 1]]}]]
    set total_pins [tcl::mathop::+ {*}[lmap leaf $by_arrival {lindex $leaf 1}]]
    set late_pins 0
    set latest [lindex $by_arrival end 0]
    foreach leaf [lreverse $by_arrival] {
      incr late_pins [lindex $leaf 1]
      if {$late_pins > 0.005 * $total_pins} {
        set latest [lindex $leaf 0]
        break
      }
    }
    set earliest [lindex $by_arrival 0 0]
    if {![string is double -strict $earliest] || [string match -nocase *inf* $earliest]} {
      error "routed clock balance: a leaf net has no clock arrival ($earliest)"
    }
    set floor [expr {$latest - $skew_target}]
    puts [format "routed clock balance pass %d: %d leaf nets, mean arrivals %.1f to %.1f ps, target from %.1f ps" \
      $pass [llength $by_arrival] $earliest [lindex $by_arrival end 0] $latest]
    if {$earliest >= $floor} {
      break
    }

    # The legalizer must be set up before insert_buffer places a buffer at
    # routed estimates, or it stops on a null row map (seen as a crash in
    # Opendp::pointOffMacro). Nothing moves, since the cells are legal.
    if {$pass == 1} {
      detailed_placement
    }
    set inserted 0
    dict for {name leaf} $leaves {
      lassign $leaf mean pins register_pin x y
      if {$mean >= $floor} {
        continue
      }
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![string match BUFx*_ASAP7_75t_* $master]} {
        set master BUFx4_ASAP7_75t_$::env(CLOCK_VT)
      }
      set buffer_name routed_balance_${pass}_$inserted
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_clock
      set buffer [[[$register_pin getNet] getFirstOutput] getInst]
      if {![string match ${buffer_name}* [$buffer getName]]} {
        error "routed clock balance: [[$register_pin getInst] getName] is not driven by the new buffer"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr inserted
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    incr inserted_total $inserted
  }
  puts "routed clock balance: $inserted_total buffers inserted"
  flow_repair_design {*}$args
}

source [file dirname [info script]]/groute.tcl
