# SCAN ENABLE
# Sign-off holds scan_en by case analysis in each mode, and it changes only
# while the chains stand still. The flow frees it, so that its net is buffered
# for slew and load and its minimum delay from the registers' mean clock
# arrival gets hold repair. It has no maximum delay, since no mode times it
# at the core clock.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] > 0} {
  unset_case_analysis $scan_enable
  set_input_delay {*}$::outside -min 0 $scan_enable
}
