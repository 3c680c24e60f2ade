set stage_input 6_b0_route.odb
set clock_tree_built 1
set free_scan_enable 1
source [file join [file dirname [info script]] .. flow pnr open.tcl]

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The repair stage estimated its new nets from their pins, and on the twelfth
# tex_slice A0 a repair to +2.5 ps of setup read -2.6 ps once routed. This
# stage reads the extraction of the routed B0 database and changes only
# threshold flavours, which keep footprint and pins, so every wire stays.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_touch_input.spef
}

set setup_margin $::env(B0_TOUCH_SETUP_MARGIN_PS)
set hold_margin $::env(B0_TOUCH_HOLD_MARGIN_PS)
set changes {}

proc worst {min_max} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 0.0
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc state {when} {
  set line [format "b0 touch: %s, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    $when [worst max] [worst min] [sta::max_slew_violation_count]]
  puts $line
  return $line
}

# Flavours from the fastest to the slowest.
set flavours {SL L R}

proc twin {master vt} {
  if {![regsub {_(L|R|SL)$} $master _$vt name] || $name eq $master || [$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc flavour {master} {
  return [regsub {.*_} $master ""]
}

# The tree is frozen, so a cell with a pin on a clock net keeps its master,
# and so does every register.
proc changeable {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The data cells along a path from its endpoint back, as output pin names.
proc path_outputs {pins} {
  set outputs {}
  foreach name [lreverse $pins] {
    if {[string first / $name] < 0} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[changeable [sta::sta_to_db_inst [$pin instance]]]} {
      lappend outputs $name
    }
  }
  return $outputs
}

# The path ends are read to names first, because a slack query searches the
# graph again and frees the paths they point to.
proc misses {min_max margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pins {}
    foreach pin [[$path_end path] pins] {
      lappend pins [get_full_name $pin]
    }
    lappend found [list [get_full_name [$path_end pin]] $pins]
  }
  return $found
}

set first_state [state "before"]

# SETUP
# A cell on a path that misses setup takes a faster flavour, one cell at a
# time from the endpoint back, while the paths through it keep the hold
# margin and no new pin goes over the slew limit.
foreach miss [misses max $setup_margin] {
  lassign $miss end pins
  set end_pin [sta::find_pin $end]
  foreach name [path_outputs $pins] {
    if {[get_property $end_pin slack_max] >= $setup_margin} {
      break
    }
    set pin [sta::find_pin $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set original [[$inst getMaster] getName]
    set index [lsearch $flavours [flavour $original]]
    if {$index <= 0} {
      continue
    }
    set option [twin $original [lindex $flavours [expr {$index - 1}]]]
    if {$option eq ""} {
      continue
    }
    set before [get_property $end_pin slack_max]
    set slew_pins [sta::max_slew_violation_count]
    $inst swapMaster [$db findMaster $option]
    if {[get_property $pin slack_min] < $hold_margin || [get_property $end_pin slack_max] <= $before
        || [sta::max_slew_violation_count] > $slew_pins} {
      $inst swapMaster [$db findMaster $original]
    } else {
      lappend changes [list [$inst getName] $original $option setup]
    }
  }
}

# HOLD
# A cell on a path that misses hold takes a slower flavour, from the endpoint
# back, while the paths through it keep the setup margin and no new pin goes
# over the slew limit. Hold buffers would need space and wires; a flavour
# needs neither.
foreach miss [misses min $hold_margin] {
  lassign $miss end pins
  set end_pin [sta::find_pin $end]
  foreach name [path_outputs $pins] {
    set pin [sta::find_pin $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set original [[$inst getMaster] getName]
    set best $original
    foreach vt [lrange $flavours [expr {[lsearch $flavours [flavour $original]] + 1}] end] {
      if {[get_property $end_pin slack_min] >= $hold_margin} {
        break
      }
      set option [twin $original $vt]
      if {$option eq ""} {
        break
      }
      set before [get_property $end_pin slack_min]
      set slew_pins [sta::max_slew_violation_count]
      $inst swapMaster [$db findMaster $option]
      if {[get_property $pin slack_max] < $setup_margin || [get_property $end_pin slack_min] <= $before
          || [sta::max_slew_violation_count] > $slew_pins} {
        $inst swapMaster [$db findMaster $best]
        break
      }
      set best $option
    }
    if {$best ne $original} {
      lappend changes [list [$inst getName] $original $best hold]
    }
    if {[get_property $end_pin slack_min] >= $hold_margin} {
      break
    }
  }
}

set last_state [state "after"]
set file [open $reports/6_b0_touch_changes.txt w]
puts $file $first_state
puts $file $last_state
puts $file "[llength $changes] cells changed flavour"
foreach change $changes {
  puts $file [join $change " "]
}
close $file
puts "b0 touch: [llength $changes] cells changed flavour"

global_connect
write_db $out/6_b0_touch.odb
