set stage_input 4_stitch.odb
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# CLOCK GATE FLAVOUR
# The clock gate wrapper names the RVT gate, while the tree is built of the
# flops' flavour. An RVT gate slows more from FF to SS than the buffers
# around it, which skews the gated branches against the plain ones in
# opposite directions at the two corners. Every gate takes the tree's flavour.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_$::env(CLOCK_VT)]
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped_gates
  }
}
puts "cts: $swapped_gates clock gates in the tree's flavour"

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
set tree_options {}
if {$::env(CLOCK_BUFFER_DISTANCE_UM) > 0} {
  lappend tree_options -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE_UM)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets {*}$tree_options
if {$::env(CLOCK_WIRE_MAX_UM) > 0} {
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_MAX_UM)
}

# CLOCK GATE INPUTS
# The tree builder clones clock gates with spread sinks, and on tex_desc at
# commit bb0a67e it left the clock pin of another gate unconnected, with 94
# registers behind it. Such a pin goes onto the net of the nearest gate that
# hangs on the same tree. A register clock pin left open stops the stage.
set gate_nets [dict create]
set open_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    lappend open_gates $inst
  } else {
    lassign [$inst getLocation] x y
    dict lappend gate_nets [$clock_pin getNet] [list $x $y]
  }
}
foreach inst $open_gates {
  lassign [$inst getLocation] gate_x gate_y
  set best_net NULL
  set best_distance -1
  dict for {net places} $gate_nets {
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  if {$best_net eq "NULL"} {
    error "cts: no clock net for the gate [$inst getName]"
  }
  [$inst findITerm CLK] connect $best_net
  puts "cts: open clock pin of [$inst getName] joined to [$best_net getName]"
}
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "cts: clock pin of [$inst getName] left open by the tree"
  }
}
puts "cts: [llength $open_gates] open clock gate pins joined"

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

  # ROOT REPEATERS
  # On tex_slice the pin stands 100 um from the tree's root buffers, and a
  # BUFx8 at the pin drove them at 92 ps at SS after routing. Repeaters of the
  # root's size are set along the way, one every CLOCK_REPEATER_UM.
  # The names that insert_buffer gives carry a number, so the net is found
  # from the port buffer.
  set tree_net NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[string match ${port_name}_port_buffer* [[$iterm getInst] getName]]} {
      set tree_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$tree_net eq "NULL"} {
    error "cts: no port buffer on $port_name"
  }
  set loads {}
  set load_x 0.0
  set load_y 0.0
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set load_x [expr {$load_x + $x / double($dbu)}]
      set load_y [expr {$load_y + $y / double($dbu)}]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set segments [expr {int(ceil($distance / $::env(CLOCK_REPEATER_UM)))}]
  for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$pin_x + ($load_x - $pin_x) * $step / double($segments)}]
    set y [expr {$pin_y + ($load_y - $pin_y) * $step / double($segments)}]
    insert_buffer -buffer_cell [lindex $clock_buffers end] -net [get_nets [$tree_net getName]] \
      -load_pins $loads -location [list $x $y] -buffer_name ${port_name}_root_repeater \
      -net_name ${port_name}_root
    set loads {}
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  puts [format "cts: %s pin %.1f um from its root buffers, %d repeaters" $port_name $distance [expr {max(0, $segments - 1)}]]
}

# TIMING AFTER THE TREE
set clock_tree_built 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF BALANCING
# The leaves are balanced before the SRAMs join the tree, so that the SRAMs
# are clocked at the registers' median after the balancing. Joined before
# it, the SRAMs of tex_desc stayed at the median of 455.7 ps while the
# balancing moved the mean to 553.4 ps, and the quad_desc inputs missed the
# descriptor SRAMs by 193.6 ps at global route.
if {$::env(CLOCK_SKEW_TARGET_PS) > 0} {
  source [file dirname [info script]]/clock_balance.tcl
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside it, fed from a net of
# the tree that reaches the port through buffers alone, never behind a clock
# gate. Of those nets, the one whose sinks plus the new buffer's 30 ps come
# closest to the registers' median arrival at SS is taken, less 1 ps for
# each micron between the pin and the net's nearest sink. Hung straight on
# the nearest leaf net of ungated registers, an SRAM in a corner of tex_desc
# was clocked 170 ps after the registers around it.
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

set register_arrivals {}
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]]} {
    lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts "cts: registers' median clock arrival $target ps at SS"

set tree_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_clock_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      dict lappend tree_sinks $net [list $x $y $arrival]
    }
  }
}

set halo_dbu [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set sram_buffer_master [[ord::get_db] findMaster BUFx$::env(SRAM_CLOCK_BUFFER)_ASAP7_75t_$::env(CLOCK_VT)]
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_cost -1
  dict for {net sinks} $tree_sinks {
    set distance -1
    set arrival 0
    foreach sink $sinks {
      lassign $sink x y sink_arrival
      set arrival [expr {max($arrival, $sink_arrival)}]
      set sink_distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance < 0 || $sink_distance < $distance} {
        set distance $sink_distance
      }
    }
    set cost [expr {abs($arrival + 30 - $target) + $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "no ungated clock net for [[$iterm getInst] getName]"
  }
  set sram_name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_buffer_master ${sram_name}_clock_buffer]
  set sram_net [odb::dbNet_create $block ${sram_name}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + $halo_dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $halo_dbu - [$sram_buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $sram_name fed from [$best_net getName]"
}
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  puts "cts: [[$iterm getInst] getName] clocked at [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] ps at SS"
}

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
if {![info exists legal_window]} {
  set legal_window {}
}
detailed_placement {*}$legal_window
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/5_cts.odb
