create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_reg_clk -period 10000 [get_ports reg_clk]

# scan_en is held at 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set core_clock scan_clk
set register_clock scan_reg_clk
set scan_budget 4000
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] pavia_tex.sdc]

