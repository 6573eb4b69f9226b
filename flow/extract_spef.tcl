# ============================================================================
# extract_spef.tcl : extraction of a routed database in a session of its own
# ============================================================================

# Extraction drops the detailed router's patches from the database in
# memory, so a script that goes on editing and routing extracts its
# checkpoint here instead and reads the SPEF back.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
