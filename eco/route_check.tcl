set out $::env(OUT_DIR)
set round $::env(B0_ROUTE_ROUND)
read_db $out/6_b0_route.odb

# SQUARES AND ROUTED NETS
# The lists and the router's report escape the brackets in net names, so
# names are compared without backslashes. Compared as written, a marker
# between a kept net and a routed net with brackets in its name was taken
# for a marker between kept nets and left out.
set file [open $out/b0_check_boxes_$round.txt]
set boxes [split [string trim [read $file]] \n]
close $file
set routed [dict create]
for {set earlier 1} {$earlier <= $round} {incr earlier} {
  set file [open $out/b0_routed_nets_$earlier.txt]
  foreach name [split [read $file] \n] {
    dict set routed [string map {\\ ""} $name] 1
  }
  close $file
}

# ROUTER CHECK
# Sign-off runs this check too. With every net regular, it holds corner
# spacing as sign-off does, which the route session's own check only
# approaches. A marker that names a net routed in any round joins the
# round's report, so that the next round routes the nets it names. Markers
# between kept nets only are left out. Here the check also reports
# end-of-line and spacing markers between A0 wires (400 over the whole of
# tex_slice) that A0's sign-off did not.
set report $out/reports/b0_route_drc_$round.rpt
set markers 0
set kept_only 0
set index 0
foreach box $boxes {
  set part $out/reports/b0_route_check_$round.$index
  drt::check_drc -box $box -output_file $part -marker_name b0_check_$index
  set file [open $part]
  set found [read $file]
  close $file
  file delete $part
  set file [open $report a]
  foreach entry [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*\n} $found] {
    set ours 0
    foreach source [regexp -all -inline {net:\S+} $entry] {
      if {[dict exists $routed [string map {\\ ""} [string range $source 4 end]]]} {
        set ours 1
      }
    }
    if {$ours} {
      puts -nonewline $file $entry
      incr markers
    } else {
      incr kept_only
    }
  }
  close $file
  incr index
}
puts "b0: round $round, the router's check of [llength $boxes] squares found $markers violations on routed nets\
  and $kept_only between kept nets"
