# SYNCHRONIZERS
# The second flop of the core reset synchronizer drives the reset of every
# partition, and with the partitions of 9ab7980 the placer took it 90 um
# north of its first flop at the reset pin. Repair then buffered the wire
# between the two stages, and the chain stage found no flop behind the first
# one. After global placement every flop that a synchronizer's first flop
# captures into, through at most two gates, is put beside it with those
# gates.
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
    lassign [$first getLocation] x y
    set x [expr {$x + [[$first getMaster] getWidth]}]
    # Timing-driven placement buffers the path already, so buffers and
    # inverters are followed without counting.
    set open [list [list [[$first findITerm QN] getNet] 0]]
    while {[llength $open] > 0} {
      set open [lassign $open entry]
      lassign $entry net gates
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
            $sink setLocation $x $y
            set x [expr {$x + [[$sink getMaster] getWidth]}]
            incr moved
          }
          continue
        }
        set count [expr {$gates + ![regexp {^(INV|BUF)} [[$sink getMaster] getName]]}]
        if {$count > 2} {
          continue
        }
        $sink setLocation $x $y
        set x [expr {$x + [[$sink getMaster] getWidth]}]
        if {[string match BUF* [[$sink getMaster] getName]]} {
          lappend buffers [$sink getName]
        }
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend open [list [$output getNet] $count]
          }
        }
      }
    }
  }
  puts "place: $moved synchronizer flops put beside their first stage"

  # The chain stage looks for the second flop at most two gates behind the
  # first, so the buffers between the stages go.
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "place: [llength $buffers] buffers between synchronizer stages removed"
}

source [file dirname [info script]]/place.tcl
