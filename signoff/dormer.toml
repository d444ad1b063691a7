# ============================================================================
# dormer.toml
# Sign-off configuration of revision A
# ============================================================================

include = "signoff/dormer.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/dormer/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/dormer/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/dormer/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dormer.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/dormer.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/dormer.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches eight chains by placement"
