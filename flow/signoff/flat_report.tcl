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
      if {$line ni {INPUTS SLACK SLEW SKEW STROBE}} {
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

# The report's mode and corner, what is wrong with its parasitics, and the
# number of drivers without a load. Every line of the section must be there.
proc read_inputs {path report} {
  set label {}
  set problems {}
  set seen {}
  foreach line [dict get $report INPUTS] {
    if {[regexp {^(mode|corner) (\S+)$} $line -> key value]} {
      lappend label $value
    } elseif {[regexp {^(parasitics) (\S+)$} $line -> key value]} {
      if {$value ne "extracted"} {
        lappend problems "no parasitics"
      }
    } elseif {[regexp {^(unannotated|partially_annotated)_drivers (\d+)$} $line -> key count]} {
      if {$count > 0} {
        lappend problems "$count drivers [string map {_ " "} $key]"
      }
    } elseif {[regexp {^(unloaded)_drivers (\d+)$} $line -> key count]} {
      set unloaded $count
    } else {
      error "[file tail $path]: unparsed line '$line'"
    }
    lappend seen $key
  }
  foreach key {mode corner parasitics unannotated partially_annotated unloaded} {
    if {$key ni $seen} {
      error "[file tail $path]: no $key line"
    }
  }
  if {[llength $label] != 2} {
    error "[file tail $path]: mode or corner given twice"
  }
  set label [join $label /]
  return [list $label [lmap problem $problems { string cat "$label: " $problem }] $unloaded]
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
