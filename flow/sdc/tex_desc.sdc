# SRAM DERATE
# The fakeram views are typical only, so their delays carry twice the design's on-chip variation.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which is the clock edge itself
# until the flow sets ::clock_tree_built and reads this file again after the tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

# QUAD PORT
set quad_inputs [get_ports {quad_valid quad_u quad_v quad_level quad_desc quad_layer quad_view quad_tag quad_mask}]
set_input_delay {*}$outside -max 427 $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs
set_output_delay {*}$outside -max 427 [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# BANK REQUESTS
set request_outputs [get_ports {req_valid req_data}]
set_output_delay {*}$outside -max 145 $request_outputs
# The requests must hold for 30 ps after the mean arrival, which the slice's
# input minimum counts on.
set_output_delay {*}$outside -min -30 $request_outputs
set_input_delay {*}$outside -max 125 [get_ports req_ready]
set_input_delay {*}$outside -min 0 [get_ports req_ready]

# RESET
# rst comes straight from the core reset synchronizer in the top's south strip.
set_input_delay {*}$outside -max 400 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# TOP REGISTERS
set top_inputs [get_ports {quad_hold cfg_valid cfg_target cfg_index cfg_data rec_credit}]
set top_outputs [get_ports {rec_valid rec_data desc_idle evt_quad evt_lines evt_stall}]
set_input_delay {*}$outside -max 400 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 615 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# SCAN PORTS
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
