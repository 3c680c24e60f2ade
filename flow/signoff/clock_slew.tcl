source [file join [file dirname [info script]] flat_report.tcl]

# Seen to fail on tests/signoff/reports/slow_clock_pin.rpt (61 ps) and on the
# skewed case of tests/signoff/flat_case.py (forty flops on the clock port,
# 302.87 ps).
set limit_ps 60.0
set failures {}
set worst -Inf
set worst_pin ""
if {[catch {
  if {![llength $argv]} {
    error "no report given"
  }
  foreach path $argv {
    set report [read_report $path SLEW]
    lassign [read_inputs $path $report] label problems
    lappend failures {*}$problems
    set pins ""
    set slews {}
    foreach line [dict get $report SLEW] {
      if {[regexp {^clock_pins (\d+)$} $line -> count]} {
        set pins $count
      } elseif {[regexp {^pin_ps (\S+) (\S+)$} $line -> slew pin] && [string is double -strict $slew]} {
        lappend slews [list $slew $pin]
      } else {
        error "[file tail $path]: unparsed line '$line'"
      }
    }
    if {$pins eq "" || $pins == 0 || ![llength $slews]} {
      error "[file tail $path]: no clock pin measured"
    }
    lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
    puts [format "%-12s %6d clock pins, worst %6.2f ps at %s" $label $pins $slew $pin]
    if {$slew > $limit_ps} {
      lappend failures "$label: $pin over $limit_ps ps"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
} message]} {
  lappend failures $message
}
set figure -
if {$worst_pin ne ""} {
  set figure [format "%.2f ps at %s" $worst $worst_pin]
}
verdict clock_slew $failures $figure
