# ============================================================================
# eco_extract.tcl
# Parasitics of the routed database for its repair
# ============================================================================

# Extraction runs in a session of its own, because it drops the router's
# patches from the wires in memory, and the repair session routes again.
# The kit's extraction rules are nominal only, so the slow and fast views
# scale the capacitance by 1.12 and 0.88, as sign-off does for maximum and
# minimum RC. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(ECO_IN)
source [file join [file dirname [info script]] kit_vias.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules

# The typical view, for the typical Liberty's limits, stands beside the slow one
write_spef [file join [file dirname $::env(ECO_SPEF_SLOW)] 5_2_route_typical.spef]

adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF_SLOW)

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_SPEF_FAST)
