read_db $::env(ECO_TIMING_ODB)

# parasitics as the views take them
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(ECO_TIMING_RULES)
write_spef $::env(ECO_TIMING_SPEF)
