# ============================================================================
# eco_extract.tcl
# Parasitics of the routed database for its repair
# ============================================================================

# Extraction runs in a session of its own, because it drops the router's
# patches from the wires in memory, and the repair session routes again.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(ECO_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
