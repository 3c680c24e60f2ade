# The extraction re-encodes every wire of the database it runs on, and a
# database written after it lost four M2 shapes in its DEF on tex_slice. So
# it runs in a session of its own, which writes the SPEF and no database.
read_db $::env(OUT_DIR)/$::env(TOUCH_INPUT).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/6_touch_input.spef
