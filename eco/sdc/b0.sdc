# B0 LIMITS
# Raised by the reliability review after A0 was frozen. Setup uncertainty and
# the clock-net limit of 60 ps stay as in A0.
set_clock_uncertainty -hold 10 [all_clocks]
set data_slew_limit 80
set_max_transition $data_slew_limit [current_design]
