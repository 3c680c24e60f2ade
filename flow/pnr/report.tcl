set reports $::env(OUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
# The timer returns seconds.
set setup_wns [expr {[sta::worst_slack_scene $ss max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene $ff min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]

with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained_count [llength [regexp -all -inline -line {^\s+\S+} $unconstrained]]

# CELLS AND AREA
set cells 0
set physical 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Fill is left out, as the utilization targets are read without it.
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr physical
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
# Partitions count their macros as used area, the top counts only the area
# outside its blocks.
if {$::env(LEVEL) eq "pavia_tex"} {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
} else {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
}

# SUMMARY
set file [open $reports/$stage.txt w]
puts $file [format "level                  %s" $::env(LEVEL)]
puts $file [format "setup worst (ss)       %.1f ps" $setup_wns]
puts $file [format "setup TNS (ss)         %.1f ps" $setup_tns]
puts $file [format "hold worst (ff)        %.1f ps" $hold_wns]
puts $file [format "hold TNS (ff)          %.1f ps" $hold_tns]
puts $file [format "setup target           %s ps" $::env(SLACK_TARGET_PS)]
puts $file [format "unconstrained ends     %d" $unconstrained_count]
puts $file [format "cells                  %d" $cells]
puts $file [format "taps                   %d" $physical]
puts $file [format "SLVT share             %.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $file [format "cell area              %.1f um2" $cell_area]
puts $file [format "macro area             %.1f um2" $macro_area]
puts $file [format "core area              %.1f um2" $core_area]
puts $file [format "utilization            %.1f %%" [expr {100.0 * $utilization}]]
close $file

set file [open $reports/$stage.json w]
puts $file [format {{"level": "%s", "setup_wns_ps": %.2f, "setup_tns_ps": %.2f, "hold_wns_ps": %.2f, "hold_tns_ps": %.2f, "unconstrained_endpoints": %d, "cells": %d, "taps": %d, "slvt_cells": %d, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f, "utilization": %.4f}} \
  $::env(LEVEL) $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained_count $cells $physical $slvt $cell_area $macro_area $core_area $utilization]
close $file

# PATHS
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$stage.setup_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/$stage.setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/$stage.hold_paths.rpt
check_setup -verbose > $reports/$stage.check_setup.rpt

# Logic depth counts the cells between the launching and the capturing pin; a
# path launched by a register starts at its clock pin, past any clock gate.
set file [open $reports/$stage.worst_paths.txt w]
puts $file [format "%9s  %5s  %-60s  %s" "slack ps" depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set names {}
  set launch 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin is_register_clock]} {
      set launch [llength $names]
    }
    lappend names [get_full_name $pin]
  }
  set names [lrange $names $launch end]
  set start [lindex $names 0]
  set end [lindex $names end]
  set cells {}
  foreach name $names {
    if {[string first / $name] > 0} {
      lappend cells [file dirname $name]
    }
  }
  set cells [lsearch -all -inline -not -exact [lsort -unique $cells] [file dirname $start]]
  set cells [lsearch -all -inline -not -exact $cells [file dirname $end]]
  set depth [llength [lsort -unique $cells]]
  puts $file [format "%9.1f  %5d  %-60s  %s" [expr {[$path_end slack] * 1e12}] $depth $start $end]
}
close $file

# PICTURE
save_image -resolution [expr {max([$core dx], [$core dy]) / $dbu / 1500.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/$stage.png
