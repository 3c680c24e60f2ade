set level $::env(LEVEL)
set out $::env(OUT_DIR)
set corner $::env(CORNER)

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output.
switch $corner {
  ss {set libs [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)]}
  tt {set libs [concat $::env(TT_LIBS) $::env(MACRO_SS_LIBS)]}
  ff {set libs [concat $::env(FF_LIBS) $::env(MACRO_FF_LIBS)]}
}
foreach lib $libs {
  read_liberty $lib
}

# The constraints come without set_driving_cell, which the timing model
# would otherwise count into every arc.
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $out/$level.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
