read_db $::env(VIEW_DB)

# The kit's RCX rules hold a single process model, so one extraction serves
# the slow, typical and fast timing corners alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
