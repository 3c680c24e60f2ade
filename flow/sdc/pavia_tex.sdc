# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which is the clock edge itself
# until the flow sets ::clock_tree_built and reads this file again after the tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

# QUAD PORT (WEST)
set quad_inputs [get_ports {quad_valid quad_u quad_v quad_level quad_desc quad_layer quad_view quad_tag quad_mask}]
set_input_delay {*}$outside -max 377 $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs
set_output_delay {*}$outside -max 377 [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# MISS AND FILL PORTS (NORTH)
set north_inputs [get_ports {miss_ready fill_valid fill_bank fill_entry}]
set north_outputs [get_ports {miss_valid miss_data fill_ready}]
set_input_delay {*}$outside -max 472 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 472 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# DATA-BANK PORT AND TEXEL RECORD (EAST)
set east_inputs [get_ports {bank_credit texel_credit}]
set east_outputs [get_ports {bank_valid bank_data texel_valid texel_data}]
set_input_delay {*}$outside -max 613 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 613 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SCAN PORTS
# Chains 0 to 21 are in the core clock domain and chain 22 in the register clock domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set register_outside [at_mean_arrival $register_clock]
set_input_delay {*}$register_outside -max $scan_budget [get_ports {scan_in[22]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$register_outside -max $scan_budget [get_ports {scan_out[22]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[22]}]

# REGISTER PORT (SOUTH)
# The master is asynchronous to both clocks, and reg_req passes a synchronizer. The pins carry a zero
# delay against the register clock so that their paths start and end at the pins, where a one-period
# bound replaces the register clock's cycle and no hold check is made.
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay -clock $register_clock 0 $register_inputs
set_output_delay -clock $register_clock 0 $register_outputs
set_max_delay -ignore_clock_latency 943 -from $register_inputs
set_false_path -hold -from $register_inputs
set_max_delay -ignore_clock_latency 943 -to $register_outputs
set_false_path -hold -to $register_outputs

# RESETS
# Each reset pin is asynchronous and enters the two-flop synchronizer of its own domain, bounded like the register port.
set_input_delay -clock $core_clock 0 [get_ports rst_n]
set_input_delay -clock $register_clock 0 [get_ports reg_rst_n]
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# Every path between the two clocks ends at a synchronizer or at a word that a synchronized four-phase
# handshake holds still. One clk period bounds each, which keeps the bits of a word within one sample
# of each other and well ahead of the second synchronizer edge that releases them. Hold is not checked
# between unrelated clocks. Any other path between the clocks is timed as if they were related and fails.

# core_req enters a two-flop synchronizer on the core clock.
set core_request_sync [get_cells u_reg_core.u_request_sync.stage1_reg]
set_max_delay -ignore_clock_latency 943 -from [get_clocks $register_clock] -to $core_request_sync
set_false_path -hold -from [get_clocks $register_clock] -to $core_request_sync

# The front end holds the access word while core_req is 1, and the core copies it only after its
# synchronized request has risen.
set access_copy [get_cells u_reg_core.command_*_reg]
set_max_delay -ignore_clock_latency 943 -from [get_clocks $register_clock] -to $access_copy
set_false_path -hold -from [get_clocks $register_clock] -to $access_copy

# core_ack and core_busy enter two-flop synchronizers on the register clock.
set front_end_sync [get_cells {u_reg_frontend.u_ack_sync.stage1_reg u_reg_frontend.u_busy_sync.stage1_reg}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks $core_clock] -to $front_end_sync
set_false_path -hold -from [get_clocks $core_clock] -to $front_end_sync

# The core loads the read data with core_ack and holds it until core_ack falls, and the front end
# loads it only after the synchronized acknowledge has risen.
set read_copy [get_cells reg_rdata*_reg]
set_max_delay -ignore_clock_latency 943 -from [get_clocks $core_clock] -to $read_copy
set_false_path -hold -from [get_clocks $core_clock] -to $read_copy
