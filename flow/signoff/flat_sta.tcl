# LIBRARIES
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. The session reads a
# copy of each sequential Liberty without that condition, so that the shift
# mode times the gated registers.
set work $::env(FLAT_WORK)
set session $::env(FLAT_MODE).$::env(FLAT_CORNER)
file mkdir $work/$session
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    error "missing Liberty $lib"
  }
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    regsub -all $pattern $text {\1} text
    set lib $work/$session/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# Pairs of instance path and SPEF, with "." for the top. A SPEF whose names
# hold slashes has another divider, which the reader must be told.
set parasitics none
foreach {path spef} $::env(FLAT_SPEFS) {
  if {![file readable $spef]} {
    error "missing parasitics $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
  set parasitics extracted
}

# ANNOTATION
# report_parasitic_annotation counts every driver pin, so an output left open
# (the clock tree's clkload cells) and a net without loads (memory outputs
# that nothing reads) have no parasitics. Neither is routed, so the extractor
# writes no net for them. They are listed and counted apart as unloaded, and
# every other driver without parasitics fails the checks.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set drivers {unannotated {} partial {}}
set missed {}
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
    dict set counts $kind $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
    dict set counts $kind $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $kind $name
  } elseif {$kind eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    # A partially annotated driver is followed by the loads it misses.
    lappend missed "[lindex [dict get $drivers partial] end] $load"
  } else {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
}
foreach kind {unannotated partial} {
  if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $drivers $kind]]} {
    error "report_parasitic_annotation: $kind drivers not listed as counted"
  }
}

set unloaded {}
set missing {}
foreach name [dict get $drivers unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation: no pin $name"
  }
  # A top port's net is found through its terminal.
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  set loads 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads} {
    lappend missing $name
  } else {
    lappend unloaded $name
  }
}
set listing [open $work/$session.unannotated.txt w]
foreach name $missing {
  puts $listing "missing $name"
}
foreach entry $missed {
  puts $listing "partial $entry"
}
foreach name $unloaded {
  puts $listing "unloaded $name"
}
close $listing

# CONSTRAINTS
# The SDC counts port delays from the registers' mean clock arrival once the
# tree is built.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The memories have a typical view only, so they carry 10% early and late.
if {[llength $::env(FLAT_MACROS)]} {
  set memories [get_lib_cells [lmap name $::env(FLAT_MACROS) { string cat */ $name }]]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

set report [open $::env(FLAT_REPORT) w]
puts $report "INPUTS"
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $::env(FLAT_CORNER)"
puts $report "parasitics $parasitics"
puts $report "unannotated_drivers [llength $missing]"
puts $report "partially_annotated_drivers [llength [dict get $drivers partial]]"
puts $report "unloaded_drivers [llength $unloaded]"
puts $report "END"

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report "SLACK"
puts $report [format "setup_ps %.2f" $setup]
puts $report [format "hold_ps %.2f" $hold]
puts $report [format "setup_total_ps %.2f" [total_negative_slack -max]]
puts $report [format "hold_total_ps %.2f" [total_negative_slack -min]]
puts $report "setup_failing [sta::endpoint_violation_count max]"
puts $report "hold_failing [sta::endpoint_violation_count min]"
puts $report "END"
set paths $work/$session
report_checks -path_delay max -group_path_count 20 -format end > $paths.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $paths.hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $paths.setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $paths.hold_paths.rpt

# CLOCK SLEW
# Every pin that a clock reaches before the registers' clock pins: the port,
# buffers, inverters, gates, muxes, and the clock pins of registers and
# memories. The slew is the late one, the worse of rise and fall.
set clock_pins 0
set slews {}
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set vertex [$vertices next]
  set pin [$vertex pin]
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  lappend slews [list $slew [get_full_name $pin]]
  incr clock_pins
}
$vertices finish
puts $report "SLEW"
puts $report "clock_pins $clock_pins"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts $report [format "pin_ps %.2f %s" {*}$entry]
}
puts $report "END"

# SKEW
# Each register's clock arrival is taken midway between its early and late
# arrival, so the derates drop out. Uncertainty and path pessimism removal are
# not counted. A level's skew is the latest minus the earliest arrival over
# its registers of one clock, and the skew across levels is the same spread
# over the registers of every level. Every level exchanges data with another,
# so that spread bounds the skew of every register pair that crosses a level
# boundary. Clock gates and memories are not registers here.
set levels $::env(FLAT_LEVELS)
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach instance $levels {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  dict lappend arrivals [list [get_name $clocks] $level] [expr {($early + $late) / 2.0}]
}
puts $report "SKEW"
puts $report "unclocked_registers $unclocked"
set across {}
dict for {key times} $arrivals {
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts $report [format "level %s %s registers %d spread_ps %.2f" {*}$key [llength $times] $spread]
  dict lappend across [lindex $key 0] {*}$times
}
dict for {clock times} $across {
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts $report [format "across %s registers %d spread_ps %.2f" $clock [llength $times] $spread]
}
puts $report "END"

# STROBE
# An output strobe and the data word that it qualifies, where the data is
# launched one period of the named clock before the strobe. The strobe's
# early rising arrival and each data pin's late arrival count from the
# clock's source edge, with the tree's latency.
if {[info exists ::env(FLAT_STROBE)] && $::env(FLAT_STROBE) ne ""} {
  lassign $::env(FLAT_STROBE) clock_name strobe_name data_pattern
  set clock [get_clocks $clock_name]
  set strobe [sta::find_pin $strobe_name]
  set data [get_ports $data_pattern]
  if {$clock eq "" || $strobe eq "NULL" || ![llength $data]} {
    error "strobe: no clock $clock_name, port $strobe_name or ports $data_pattern"
  }
  puts $report "STROBE"
  puts $report [format "strobe %s clock %s period_ps %.2f early_rise_ps %.2f" $strobe_name $clock_name \
    [get_property $clock period] [get_property $strobe arrival_min_rise]]
  foreach port $data {
    set pin [sta::find_pin [get_full_name $port]]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $report [format "data %s late_ps %.2f" [get_full_name $port] $late]
  }
  puts $report "END"
}
close $report
