# Reads a report of flat_sta.tcl into {SECTION {line ...}}. A missing file,
# a line outside a section, a section without END or a missing section is an
# error.
proc read_report {path sections} {
  if {![file readable $path]} {
    error "missing report $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set current ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$current eq ""} {
      if {$line ni {INPUTS SLACK SLEW SKEW}} {
        error "[file tail $path]: unparsed line '$line'"
      }
      set current $line
      dict set found $current {}
    } elseif {$line eq "END"} {
      set current ""
    } else {
      dict lappend found $current $line
    }
  }
  if {$current ne ""} {
    error "[file tail $path]: section $current has no END"
  }
  foreach section [concat INPUTS $sections] {
    if {![dict exists $found $section]} {
      error "[file tail $path]: no $section section"
    }
  }
  return $found
}

# The report's mode and corner, and what is wrong with its parasitics.
proc read_inputs {path report} {
  set label {}
  set problems {}
  foreach line [dict get $report INPUTS] {
    if {[regexp {^(mode|corner) (\S+)$} $line -> key value]} {
      lappend label $value
    } elseif {[regexp {^parasitics (\S+)$} $line -> value]} {
      if {$value ne "extracted"} {
        lappend problems "no parasitics"
      }
    } elseif {[regexp {^(unannotated|partially_annotated)_drivers (\d+)$} $line -> kind count]} {
      if {$count > 0} {
        lappend problems "$count drivers $kind"
      }
    } else {
      error "[file tail $path]: unparsed line '$line'"
    }
  }
  if {[llength $label] != 2} {
    error "[file tail $path]: mode or corner missing"
  }
  set label [join $label /]
  return [list $label [lmap problem $problems { string cat "$label: " $problem }]]
}

# Prints the check's verdict and leaves with its status.
proc verdict {name failures figure} {
  set failures [lsort -unique $failures]
  if {[llength $failures] > 6} {
    set more [expr {[llength $failures] - 6}]
    set failures [lrange $failures 0 5]
    lappend failures "$more more"
  }
  if {[llength $failures]} {
    puts "CHECK $name FAIL $figure ([join $failures {; }])"
    exit 1
  }
  puts "CHECK $name PASS $figure"
  exit 0
}
