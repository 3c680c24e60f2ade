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
  flow_global_placement {*}$args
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
        lappend buffers [$inst getName]
      }
    }
    incr moved
  }
  puts "place: $moved synchronizers gathered at their second stage"

  # The chain stage looks for the second flop at most two gates behind the
  # first, so the buffers between the stages go.
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "place: [llength $buffers] buffers between synchronizer stages removed"
}

source [file dirname [info script]]/place.tcl
