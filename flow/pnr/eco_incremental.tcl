# ECO stage with an incremental reroute. The repair is the same as that of
# flow/pnr/eco.tcl, which stays as it is for the levels built with it. Only
# the nets whose pins changed or moved lose their wires; every other net keeps
# its detailed route and its guide. On tex_desc three rounds of repair on
# global-route estimates, each followed by a new global route of every net,
# lost 61 to 70 ps of the repaired worst setup slack, and the earlier ECO
# stage's detailed route of every net stood at 17 violations after 5 h 15 min
# (runs/desc_eco_incremental.rst).
set stage_input 6_route.odb
set clock_tree_built 1
set free_scan_enable 1
source [file dirname [info script]]/open.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer
set_propagated_clock [all_clocks]

# PARASITICS
# The placement estimate comes first so that the nets the repair changes are
# estimated again from their pins. Every other net keeps its extracted route.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_eco_input.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_eco_input.spef
}

# MASTERS BEFORE THE REPAIR
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# PLACES AND PINS BEFORE THE REPAIR
# A cell whose place, width or orientation changes, and a net whose pins
# change, are routed again.
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# LONG SCAN HOPS
# At the top a scan hop between distant clock leaves came out of the tree
# stage as a string of up to 40 small wire buffers, 260 ps over its budget at
# SS, and setup repair could not improve it. The buffers on scan hops that
# miss setup are removed here, so that slew and setup repair buffer the hop
# afresh.
set hop_buffers {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {[file tail [get_full_name [$path_end pin]]] ne "SI"} {
    continue
  }
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] ne [get_full_name [$path_end pin]]} {
    set pins [lreverse $pins]
  }
  foreach pin [lrange $pins 1 end] {
    if {[catch {[sta::sta_to_db_inst [$pin instance]] getMaster} master]
        || ![string match BUFx* [$master getName]]} {
      break
    }
    lappend hop_buffers [[sta::sta_to_db_inst [$pin instance]] getName]
  }
}
set hop_buffers [lsort -unique $hop_buffers]
puts "eco: [llength $hop_buffers] buffers removed from scan hops that miss setup"
if {[llength $hop_buffers] > 0} {
  remove_buffers {*}$hop_buffers
}

# SLEW
# The reroute after the repair moves slews by a few ps. At no margin 15 pins
# ended up to 1.7 ps over the limit, at 10 ps four pins of tex_slice up to
# 6.7 ps over, and at 20 ps two clock-gate enables of tex_slice 11.7 ps over.
repair_design -slew_margin 30

# REQUEST REGISTER CLOCKS
# The request input registers sit on the plain register tree, and at SS the
# setup check takes their early clock against the late clock of the budget's
# reference register. A register that misses setup from its port, is clocked
# before the reference and has slack to spare on its hold and on the paths it
# launches gets a delay buffer in front of its clock pin. One buffer serves the
# chosen pins of each leaf net. The delays below are those of the buffer on
# the routed slice. The reference registers themselves are left alone, since
# a delay on them moves every port budget of the session.
set delay_cell BUFx2_ASAP7_75t_$::env(CLOCK_VT)
set delay_ss_ps 23
set delay_ff_ps 16
set reference_pins {}
set reference_arrival 0
foreach key [array names ::clock_arrival::chosen] {
  lappend reference_pins [string range $key [expr {[string first , $key] + 1}] end]
  set reference_arrival [expr {max($reference_arrival, [get_property $::clock_arrival::chosen($key) arrival_max_rise])}]
}

# The hold test takes the buffer's SS delay, since hold is checked at SS too
# and a register chosen by the FF delay missed hold by 2.1 ps at SS.
# The path ends are read to names first, because a slack query searches the
# graph again and frees the paths they point to.
set misses {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  lappend misses [list [get_full_name [lindex [[$path_end path] pins] end]] [get_full_name [$path_end pin]]]
}
set delayed_pins [dict create]
foreach miss $misses {
  lassign $miss start end
  if {[string first / $start] >= 0 || [string first / $end] < 0} {
    continue
  }
  set data_pin [sta::find_pin $end]
  set clock_pin [sta::find_pin [file dirname $end]/CLK]
  set output_pin [sta::find_pin [file dirname $end]/QN]
  if {$clock_pin eq "NULL" || $output_pin eq "NULL" || [get_full_name $clock_pin] in $reference_pins} {
    continue
  }
  if {[get_property $clock_pin arrival_max_rise] >= $reference_arrival
      || [get_property $data_pin slack_min] < $delay_ss_ps + $::env(HOLD_MARGIN_PS)
      || [get_property $output_pin slack_max] < $delay_ss_ps + $::env(SETUP_MARGIN_PS)} {
    continue
  }
  set inst [sta::sta_to_db_inst [$data_pin instance]]
  dict lappend delayed_pins [[[$inst findITerm CLK] getNet] getName] [list $inst $clock_pin]
}
set dbu [$block getDbUnitsPerMicron]

dict for {net_name pins} $delayed_pins {
  set x 0.0
  set y 0.0
  set load_pins {}
  foreach pin $pins {
    lassign $pin inst clock_pin
    lassign [$inst getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
    lappend load_pins $clock_pin
  }
  insert_buffer -buffer_cell $delay_cell -net [get_nets $net_name] -load_pins $load_pins \
    -location [list $x $y] -buffer_name request_clock_delay -net_name request_clock_late
  set delayed_net [[$inst findITerm CLK] getNet]
  $delayed_net setSigType CLOCK
  puts "eco: [llength $pins] clock pins of $net_name behind [[[$delayed_net getFirstOutput] getInst] getName]"
}

# CLOCK PORT BUFFER
# The tree stage puts a BUFx4 at each clock pin. On the slice's outline for
# 54% it drove the wire to the tree's root at 100.9 ps, so a port buffer
# whose loads see more than 80 ps at SS takes the next size.
foreach port_name {clk reg_clk} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUFx4_* [[$buffer getMaster] getName]]} {
      continue
    }
    set slew 0.0
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew > 80} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::env(CLOCK_VT)]
      puts [format "eco: %s to BUFx8, its loads at %.1f ps" [$buffer getName] $slew]
    }
  }
}

# OUTPUT REGISTER CLOCKS
# A register that launches straight to an output port has its clock-to-Q, an
# inverter and the port buffer inside the budget, which left the slice's
# req_ready 14.5 ps short at SS with every cell at its best size. A register
# that misses at its port moves from its leaf net to the net in front of the
# leaf buffer, which clocks it earlier by that buffer, when the paths into it
# and the port's hold keep slack for the change.
foreach miss $misses {
  set end [lindex $miss 1]
  if {[string first / $end] >= 0} {
    continue
  }
  # Walk back from the port through its buffers and inverters to a register.
  set net [[$block findBTerm $end] getNet]
  set inst NULL
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  if {[get_full_name $clock_pin] in $reference_pins} {
    continue
  }
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf_driver [$leaf_net getFirstOutput]
  if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer_input [[$leaf_driver getInst] findITerm A]
  set gain [expr {[get_property $clock_pin arrival_max_rise]
                  - [get_property [get_pins [[$leaf_driver getInst] getName]/A] arrival_max_rise]}]
  set port [get_ports $end]
  if {[get_property [get_pins [$inst getName]/D] slack_max] < $gain + 10
      || [get_property $port slack_min] < $gain + $::env(HOLD_MARGIN_PS)} {
    continue
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [$buffer_input getNet]
  puts [format "eco: %s clocked %.1f ps earlier for %s" [$inst getName] $gain $end]
}

# OUTPUT PORT BUFFERS
# Where the register could not move, the port buffer of an output that still
# misses is removed when the port's hold keeps slack for its delay, and
# setup repair then sizes the cell that drives the port. A port buffer whose
# input comes straight from logic stays, because sign-off wants a buffer
# between every port and the logic behind it; removed in front of the
# slice's req_ready register, it failed that check.
set port_buffers {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [$path_end pin]]
  if {[string first / $end] >= 0} {
    continue
  }
  set driver [[[$block findBTerm $end] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [[[$driver getInst] findITerm A] getNet]
  if {$source eq "NULL" || [$source getFirstOutput] eq "NULL"
      || ![string match BUF* [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set buffer_name [[$driver getInst] getName]
  set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
  if {[get_property [get_ports $end] slack_min] >= $delay + $::env(HOLD_MARGIN_PS)} {
    lappend port_buffers $buffer_name
  }
}
puts "eco: [llength $port_buffers] port buffers removed from outputs that miss setup"
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}

# SETUP AND HOLD
# The reroute moved setup by up to 15 ps and hold by up to 9 ps, so the repair
# keeps 15 ps in hand for setup and 4 ps more than the flow's for hold. Hold
# repair keeps the same 15 ps of setup: with none, three hold buffers went in
# front of a register output of the slice that also starts a setup path, and
# the reroute left that path 7.0 ps short.
repair_timing -setup -setup_margin 15 -skip_last_gasp
# The kit's hold buffers (HB*) carry the xp tag that the platform bars, but
# give the most delay for their area, so hold repair may use them.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_PS) + 4}] -setup_margin 15 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while
# the placement is legalized. The routed cells keep their places, so no
# padding is asked of them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The threshold flavours share their footprint and pins, so a cell that only
# changed flavour keeps its wires.
if {[$block findBTerm VDD] eq "NULL"} {
  error "eco: the incremental reroute needs a level with supply pins"
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getWidth] [$inst getOrient]]
  if {![dict exists $place_before $name] || [dict get $place_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets changed, $rerouted of them lose their wires"

if {[llength $::env(GRT_ADJUSTMENT)] == 1} {
  set_global_routing_layer_adjustment $::env(SIGNAL_MIN_LAYER)-$max_layer $::env(GRT_ADJUSTMENT)
} else {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# The global router skips a net that still has wires and keeps its guide, so
# only the changed nets get new guides. A net of two or more pins that has
# neither wires nor a guide would be left open.
global_route -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt -verbose
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1
      && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets with neither wires nor a guide after the global route"
}

# DETAILED ROUTE, HANDED ON
# The detailed router routes every regular net that has guides from scratch,
# over its own wires: run here on the whole level, its first pass on tex_desc
# went from 0 to 3.8 million violations and left nets open. The changed nets
# are therefore routed by the B0 stage's route rounds (eco/route_changed.py
# and eco/route_check.tcl), which turn every kept net into a special net for
# the route, in the folder eco_route. The access points are saved here, since
# the router of those rounds sees the kept nets as special and would find
# none for their pins.
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend changed [$net getName]
  }
}
file mkdir $out/eco_route/reports
set file [open $out/eco_route/b0_changed_nets.txt w]
puts $file [join $changed \n]
close $file
puts "eco: [llength $changed] nets to route"
global_connect
pin_access
write_db $out/eco_route/6_b0_repair.odb
