set stage_input 4_stitch.odb
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set block [ord::get_db_block]
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer

# The platform estimates clock wires at 51 ohm/um, about M3. The tree is routed
# on M4 and up, so it is estimated on M5.
set_wire_rc -clock -layer M5

# TIE CELLS
# Synthesis leaves one tie cell for many constant pins (spare tag bits, the
# unused entry bit), and its long net breaks the slew limit. Each load gets a
# tie of its own beside it.
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  repair_tie_fanout -separation 0.5 [lindex $tie 0]/[lindex $tie 1]
}

# PORT BUFFERS
# A buffer at every input and output gives hold repair a cell to work on at
# the ports, whose minimum delay counts from the registers' mean clock arrival.
buffer_ports -inputs -outputs

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that talk to them. Their clock pins come off the
# net now and go onto the leaf net of the nearest register after the tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAMS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins off the tree"

# CLOCK TREE
set clock_buffers {}
foreach size $::env(CTS_BUFFER_SIZES) {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$::env(CLOCK_VT)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets

# The top balances its own registers against the partitions' insertion
# delays, which their timing models carry.
if {$::env(LEVEL) eq "pavia_tex"} {
  source [file dirname [info script]]/top_clock.tcl
}

# CLOCK PORT BUFFER
# The clock pin stands on the spine side, far from the root of the tree, and
# the port's driver would see the whole root wire. A small buffer at the pin
# drives that wire instead, which keeps the pin's slew and load low.
foreach port_name {clk reg_clk} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    continue
  }
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(CLOCK_VT) -net [get_nets [[$port getNet] getName]] \
    -location [list $pin_x $pin_y] -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port_tree
}

# Each SRAM clock pin joins the leaf net of the closest register that is
# clocked from the port through buffers alone, never behind a clock gate.
proc ungated_clock_net {net} {
  global ungated
  if {[info exists ungated($net)]} {
    return $ungated($net)
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set input [[$iterm getInst] findITerm A]
        set result [expr {[$input getNet] ne "NULL" && [ungated_clock_net [$input getNet]]}]
      }
    }
  }
  set ungated($net) $result
  return $result
}

foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![ungated_clock_net $net]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "no ungated register clock net for [[$iterm getInst] getName]"
  }
  $iterm connect $best_net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best_net getName]"
}

# TIMING AFTER THE TREE
set clock_tree_built 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
# The kit's hold buffers (HB*) carry the xp tag that the platform bars, but
# give the most delay for their area, so hold repair may use them.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/5_cts.odb
