source [file join [file dirname [info script]] flat_report.tcl]

# Seen to fail on tests/signoff/reports/wide_partition.rpt (81 ps in u_slice2)
# and on the skewed case of tests/signoff/flat_case.py (425.89 ps in the
# partition, 496.66 ps across levels). The top's own registers are held to
# the limit across levels.
set partition_ps 80.0
set across_ps 100.0
set failures {}
set worst_partition -Inf
set worst_across -Inf
if {[catch {
  if {![llength $argv]} {
    error "no report given"
  }
  foreach path $argv {
    set report [read_report $path SKEW]
    lassign [read_inputs $path $report] label problems
    lappend failures {*}$problems
    set measured 0
    foreach line [dict get $report SKEW] {
      if {[regexp {^unclocked_registers (\d+)$} $line -> count]} {
        if {$count > 0} {
          lappend failures "$label: $count registers without a clock arrival"
        }
      } elseif {[regexp {^level (\S+) (\S+) registers (\d+) spread_ps (\S+)$} $line -> clock level count spread]
                && [string is double -strict $spread]} {
        puts [format "%-12s %-12s %-10s %6d registers %7.2f ps" $label $clock $level $count $spread]
        if {$level eq "top"} {
          set limit $across_ps
        } else {
          set limit $partition_ps
          set worst_partition [expr {max($worst_partition, $spread)}]
        }
        if {$spread > $limit} {
          lappend failures "$label: $clock in $level over $limit ps"
        }
      } elseif {[regexp {^across (\S+) registers (\d+) spread_ps (\S+)$} $line -> clock count spread]
                && [string is double -strict $spread]} {
        puts [format "%-12s %-12s %-10s %6d registers %7.2f ps" $label $clock across $count $spread]
        set worst_across [expr {max($worst_across, $spread)}]
        if {$spread > $across_ps} {
          lappend failures "$label: $clock across levels over $across_ps ps"
        }
        incr measured
      } else {
        error "[file tail $path]: unparsed line '$line'"
      }
    }
    if {!$measured} {
      error "[file tail $path]: no register measured"
    }
  }
} message]} {
  lappend failures $message
}
set figure -
if {$worst_across != -Inf} {
  set figure [format "partition %.2f ps, across levels %.2f ps" $worst_partition $worst_across]
}
verdict clock_skew $failures $figure
