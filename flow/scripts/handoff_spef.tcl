read_db $::env(HANDOFF_ODB)

# EXTRACTION
define_process_corner -ext_model_index $::env(HANDOFF_RCX_MODEL) $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
