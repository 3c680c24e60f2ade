create_clock -name clk -period 943 [get_ports clk]

# The tester holds scan_en at 0 except while the chains shift.
set_case_analysis 0 [get_ports scan_en]

set core_clock clk
# The SI setup check of the scan flop does not depend on SE in the Liberty, so case analysis
# leaves scan_in timed and the scan ports get a budget that fits the cycle.
set scan_budget 400
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tex_desc.sdc]
