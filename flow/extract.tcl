# Extraction in a session of its own: extract_parasitics drops the router's patch metal from
# the wires, so no session that writes a database extracts before it writes.
source flow/common.tcl

read_db $::env(EXTRACT_DB)
set_parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
