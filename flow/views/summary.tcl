# SUMMARY
# Compared line by line between the session that writes an SDC and the one
# that reads it back.
set file [open $::env(VIEW_SUMMARY) w]
foreach corner {ss tt ff} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    puts $file [format "%s %s worst %.1f ps total %.1f ps" $corner $check $worst $total]
  }
}
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts $file "unconstrained endpoints [llength [regexp -all -inline -line {^\s+\S+} $unconstrained]]"
close $file
