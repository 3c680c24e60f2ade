create_clock -name scan_clk -period 10000 [get_ports clk]

# scan_en is held at 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set core_clock scan_clk
set scan_budget 5000
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tex_slice.sdc]

