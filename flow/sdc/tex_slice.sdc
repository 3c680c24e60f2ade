# SRAM DERATE
# The fakeregfile view is typical only, so its delays carry twice the design's on-chip variation.
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which is the clock edge itself
# until the flow sets ::clock_tree_built and reads this file again after the tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

# BANK REQUESTS
set request_inputs [get_ports {req_valid req_data}]
set_input_delay {*}$outside -max 785 $request_inputs
# tex_desc holds req_valid and req_data for 30 ps after its registers' mean
# arrival. The slice's port registers sit on the ungated tree, whose latency
# scales less from SS to FF than the gated majority that sets the mean, so
# with a minimum of 0 no delay fits both the setup and the hold check.
set_input_delay {*}$outside -min 30 $request_inputs
set_output_delay {*}$outside -max 805 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# DATA-BANK PORT
set bank_outputs [get_ports {bank_valid bank_data}]
set_output_delay {*}$outside -max 663 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max 663 [get_ports bank_credit]
set_input_delay {*}$outside -min 0 [get_ports bank_credit]

# RESET
# rst comes straight from the core reset synchronizer in the top's south strip.
set_input_delay {*}$outside -max 400 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# TOP REGISTERS
# slice_id is tied in the top, and is timed like a top register so that it needs no exception.
set top_inputs [get_ports {slice_id inv fill_valid fill_bank fill_entry miss_ready}]
set top_outputs [get_ports {miss_valid miss_data slice_idle evt_hit evt_miss}]
set_input_delay {*}$outside -max 400 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 615 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# SCAN PORTS
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
