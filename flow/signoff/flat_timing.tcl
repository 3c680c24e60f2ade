source [file join [file dirname [info script]] flat_report.tcl]

# Seen to fail on tests/signoff/reports/negative_hold.rpt, no_slack_section.rpt
# and no_parasitics.rpt, on the skewed case of tests/signoff/flat_case.py (hold
# -442.51 ps), on its dropped and boundary cases (one driver unannotated, one
# partially annotated) and on the top's SPEF with one net removed.
set failures {}
set worst_setup Inf
set worst_hold Inf
if {[catch {
  if {![llength $argv]} {
    error "no report given"
  }
  foreach path $argv {
    set report [read_report $path SLACK]
    lassign [read_inputs $path $report] label problems unloaded
    lappend failures {*}$problems
    set values {}
    foreach line [dict get $report SLACK] {
      if {![regexp {^(setup_ps|hold_ps|setup_total_ps|hold_total_ps|setup_failing|hold_failing) (\S+)$} $line -> key value]
          || ![string is double -strict $value]} {
        error "[file tail $path]: unparsed line '$line'"
      }
      dict set values $key $value
    }
    foreach key {setup_ps hold_ps setup_total_ps hold_total_ps setup_failing hold_failing} {
      if {![dict exists $values $key]} {
        error "[file tail $path]: no $key"
      }
    }
    set setup [dict get $values setup_ps]
    set hold [dict get $values hold_ps]
    puts [format "%-12s setup %9.2f ps (%d failing, total %.2f ps)  hold %9.2f ps (%d failing, total %.2f ps)  %d unloaded drivers" \
      $label $setup [dict get $values setup_failing] [dict get $values setup_total_ps] \
      $hold [dict get $values hold_failing] [dict get $values hold_total_ps] $unloaded]

    # The timer gives a slack of about 1e30 where no path is constrained.
    foreach {kind slack} [list setup $setup hold $hold] {
      if {abs($slack) > 1e9} {
        lappend failures "$label: no $kind path"
      } elseif {$slack < 0} {
        lappend failures "$label: negative $kind slack"
      }
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
} message]} {
  lappend failures $message
}
set figure -
if {$worst_setup != Inf} {
  set figure [format "setup %.2f ps, hold %.2f ps" $worst_setup $worst_hold]
}
verdict flat_timing $failures $figure
