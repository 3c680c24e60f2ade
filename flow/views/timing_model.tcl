# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints come without set_driving_cell, which the model would
# otherwise count into every input arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(VIEW_LIBERTY)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
