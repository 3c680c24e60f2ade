set stage_input $::env(TOUCH_INPUT).odb
set clock_tree_built 1
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# Only threshold flavours change in this stage. They share their footprint
# and pins, so every wire stays, and the extraction read here is the one the
# result is judged on.
remove_fillers
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_touch_input.spef
}

set setup_margin $::env(TOUCH_SETUP_MARGIN_PS)
set hold_margin $::env(TOUCH_HOLD_MARGIN_PS)
set changes {}

proc worst {min_max} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 0.0
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc state {when} {
  set line [format "touch: %s, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    $when [worst max] [worst min] [sta::max_slew_violation_count]]
  puts $line
  return $line
}

# A master's twin in another flavour, or an empty string.
proc twin {master vt} {
  if {![regsub {_(L|R|SL)$} $master _$vt name] || $name eq $master || [$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc swap {inst master} {
  $inst swapMaster [$::db findMaster $master]
}

proc pin_slack {inst pin min_max} {
  return [get_property [get_pins [$inst getName]/$pin] slack_$min_max]
}

# The registers that a clock net reaches through clock buffers and gates. A
# gate's enable pins are collected too, since its clock moves with them. Any
# other load (a macro, say) makes the net unfit to move.
proc clock_loads {net registers_name gates_name} {
  upvar $registers_name registers $gates_name gates
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
      lappend registers $inst
    } elseif {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
      if {[string match ICG* $master]} {
        lappend gates $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && ![clock_loads [$output getNet] registers gates]} {
          return 0
        }
      }
    } else {
      return 0
    }
  }
  return 1
}

set reference_pins {}
foreach key [array names ::clock_arrival::chosen] {
  lappend reference_pins [string range $key [expr {[string first , $key] + 1}] end]
}

set first_state [state "before"]

# PORT REGISTERS
# Scan flops are kept from the resizer, so a port register stays in the
# flavour that the scan swap gave it. A register that misses at its port takes
# the flavour with the best slack on that side while its data hold and the
# hold of the paths it starts keep the hold margin. On the ninth routed
# tex_slice an SLVT flop took req_ready[2] from -4.8 to +12.8 ps and gave the
# in_valid registers 3 ps of setup time.
proc register_side_slack {inst side} {
  return [pin_slack $inst [expr {$side eq "capture" ? "D" : "QN"}] max]
}

proc register_hold {inst} {
  return [expr {min([pin_slack $inst D min], [pin_slack $inst QN min])}]
}

proc register_flavour {inst side} {
  global hold_margin changes
  set original [[$inst getMaster] getName]
  set best [list $original [register_side_slack $inst $side]]
  foreach vt {SL L} {
    set option [twin $original $vt]
    if {$option eq ""} {
      continue
    }
    swap $inst $option
    set slack [register_side_slack $inst $side]
    if {[register_hold $inst] >= $hold_margin && $slack > [lindex $best 1] + 0.5} {
      set best [list $option $slack]
    }
  }
  swap $inst [lindex $best 0]
  if {[lindex $best 0] ne $original} {
    lappend changes [list [$inst getName] $original [lindex $best 0]]
    puts [format "touch: %s from %s to %s, %.1f ps at its %s" [$inst getName] $original \
      [lindex $best 0] [lindex $best 1] $side]
  }
}

# LEAF BUFFERS
# The tree is balanced to a few ps, so no leaf net near a port register is
# late or early enough to move the register to. Instead the flavour of its
# leaf buffer changes, by which every register of the leaf moves: an RVT
# BUFx8 in place of the LVT one clocks the leaf about 9 ps later at SS. The
# change stands only if every register of the leaf keeps the hold margin on
# both sides and the setup margin on the side that loses.
proc leaf_flavour {inst side} {
  global setup_margin hold_margin reference_pins changes
  set leaf [[$inst findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set registers {}
  set gates {}
  if {![clock_loads $leaf registers gates]} {
    puts "touch: [$inst getName], leaf [$leaf getName] clocks more than registers and gates"
    return
  }
  foreach register $registers {
    if {[get_full_name [get_pins [$register getName]/CLK]] in $reference_pins} {
      puts "touch: [$inst getName], leaf [$leaf getName] clocks a reference register"
      return
    }
  }
  set original [[$driver getMaster] getName]
  set order [expr {$side eq "capture" ? {SL L R} : {R L SL}}]
  set index [lsearch $order [regsub {.*_} $original ""]]
  foreach vt [lrange $order [expr {$index + 1}] end] {
    set option [twin $original $vt]
    if {$option eq ""} {
      continue
    }
    swap $driver $option
    set fits [expr {[register_side_slack $inst $side] >= $setup_margin}]
    foreach register $registers {
      set losing [expr {$side eq "capture" ? [pin_slack $register QN max] : [pin_slack $register D max]}]
      if {[register_hold $register] < $hold_margin || $losing < $setup_margin} {
        set fits 0
      }
    }
    foreach gate $gates {
      foreach pin {ENA SE} {
        set gate_pin [get_pins -quiet [$gate getName]/$pin]
        if {$gate_pin ne "" && ([get_property $gate_pin slack_min] < $hold_margin
                                || [get_property $gate_pin slack_max] < $setup_margin)} {
          set fits 0
        }
      }
    }
    if {$fits} {
      lappend changes [list [$driver getName] $original $option]
      puts [format "touch: %s from %s to %s for %s, %.1f ps, %d registers and %d gates moved" \
        [$driver getName] $original $option [$inst getName] [register_side_slack $inst $side] \
        [llength $registers] [llength $gates]]
      return
    }
  }
  swap $driver $original
  puts [format "touch: %s still %.1f ps, no flavour of leaf buffer %s keeps its leaf's margins" \
    [$inst getName] [register_side_slack $inst $side] [$driver getName]]
}

proc output_register {port} {
  set net [[$::block findBTerm $port] getNet]
  set inst NULL
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    return NULL
  }
  return $inst
}

# The path ends are read to names first, because a slack query searches the
# graph again and frees the paths they point to.
set misses {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins [get_full_name $pin]
  }
  lappend misses [list [lindex $pins end] [get_full_name [$path_end pin]] $pins]
}
set port_registers {}
foreach miss $misses {
  lassign $miss start end
  if {[string first / $start] < 0 && [string first / $end] >= 0} {
    set side capture
    set inst [sta::sta_to_db_inst [[sta::find_pin $end] instance]]
  } elseif {[string first / $end] < 0} {
    set side launch
    set inst [output_register $end]
  } else {
    continue
  }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  register_flavour $inst $side
  lappend port_registers [list $inst $side]
}

# Every register takes its flavour before any leaf moves, since a leaf's
# margins count the registers' own changes.
foreach entry $port_registers {
  lassign $entry inst side
  if {[register_side_slack $inst $side] < $setup_margin} {
    leaf_flavour $inst $side
  }
}

# DATA PATH CELLS
# Any other miss takes SLVT cells along its path, one at a time from the
# endpoint back, while the paths through each cell keep the hold margin.
foreach miss $misses {
  lassign $miss start end pins
  set end_pin [sta::find_pin $end]
  foreach name $pins {
    if {[get_property $end_pin slack_max] >= $setup_margin} {
      break
    }
    set pin [sta::find_pin $name]
    if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set original [[$inst getMaster] getName]
    set option [twin $original SL]
    if {$option eq "" || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set before [get_property $end_pin slack_max]
    swap $inst $option
    if {[get_property $pin slack_min] < $hold_margin || [get_property $end_pin slack_max] <= $before} {
      swap $inst $original
    } else {
      lappend changes [list [$inst getName] $original $option]
    }
  }
}

# SLEW
# A driver whose load pins are over the limit takes its SLVT flavour.
report_check_types -max_slew -violators > $reports/6_touch_slew.rpt
set file [open $reports/6_touch_slew.rpt]
set slew_report [read $file]
close $file
set slew_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name limit]} {
    lappend slew_pins $name $limit
  }
}
foreach {name limit} $slew_pins {
  set pin [sta::find_pin $name]
  if {[get_property $pin slew_max] <= $limit} {
    continue
  }
  set net [[sta::sta_to_db_inst [$pin instance]] findITerm [file tail $name]]
  set driver [[$net getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set option [twin $original SL]
  if {$option eq ""} {
    puts "touch: $name over the slew limit, its driver [$inst getName] has no faster flavour"
    continue
  }
  swap $inst $option
  set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  if {[get_property $output slack_min] < $hold_margin} {
    swap $inst $original
    puts "touch: $name over the slew limit, [$inst getName] in SLVT would break hold"
  } else {
    lappend changes [list [$inst getName] $original $option]
  }
}

set last_state [state "after"]
set file [open $reports/6_touch_changes.txt w]
puts $file $first_state
puts $file $last_state
puts $file "[llength $changes] cells changed flavour"
foreach change $changes {
  puts $file [join $change " "]
}
close $file
puts "touch: [llength $changes] cells changed flavour"

global_connect
write_db $out/6_touch.odb
