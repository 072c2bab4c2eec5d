# Parasitics of the block at one corner

read_db $::env(VIEW_DB)
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
