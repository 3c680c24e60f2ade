source [file join [file dirname [info script]] flat_report.tcl]

# The integration notes (section Pins and budgets) promise reg_rdata stable
# at its pins 3.9 ns before reg_ack rises there. The data leaves one reg_clk
# edge before the strobe, so the margin is the period plus the strobe's early
# arrival less the latest data arrival. Seen to fail on
# tests/signoff/reports/late_strobe_data.rpt and on the func reports of the
# balanced case of tests/signoff/flat_case.py, whose strobe is its data pin.
set limit_ps 3900.0
set failures {}
set worst Inf
set worst_label ""
if {[catch {
  if {![llength $argv]} {
    error "no report given"
  }
  foreach path $argv {
    set report [read_report $path STROBE]
    lassign [read_inputs $path $report] label problems
    lappend failures {*}$problems
    set strobes 0
    set late {}
    foreach line [dict get $report STROBE] {
      if {[regexp {^strobe (\S+) clock (\S+) period_ps (\S+) early_rise_ps (\S+)$} $line -> strobe clock period early]
          && [string is double -strict $period] && [string is double -strict $early]} {
        incr strobes
      } elseif {[regexp {^data (\S+) late_ps (\S+)$} $line -> pin arrival] && [string is double -strict $arrival]} {
        lappend late [list $arrival $pin]
      } else {
        error "[file tail $path]: unparsed line '$line'"
      }
    }
    if {$strobes != 1 || ![llength $late]} {
      error "[file tail $path]: not one strobe and its data pins"
    }
    lassign [lindex [lsort -real -decreasing -index 0 $late] 0] arrival pin
    set margin [expr {$period + $early - $arrival}]
    puts [format "%-12s %s early %8.2f ps, %d data pins, latest %8.2f ps at %s, margin %8.2f ps" \
      $label $strobe $early [llength $late] $arrival $pin $margin]
    if {$margin < $limit_ps} {
      lappend failures [format "%s: %s stable %.2f ps before %s" $label $pin $margin $strobe]
    }
    if {$margin < $worst} {
      set worst $margin
      set worst_label $label
    }
  }
} message]} {
  lappend failures $message
}
set figure -
if {$worst_label ne ""} {
  set figure [format "%.2f ps at %s" $worst $worst_label]
}
verdict strobe_margin $failures $figure
