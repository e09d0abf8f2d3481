# Extraction of the routed top, for use until the sign-off run has written its own

read_db $::env(OVER_BLOCK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(OVER_BLOCK_RULES)
write_spef $::env(OVER_BLOCK_OWN_SPEF)
