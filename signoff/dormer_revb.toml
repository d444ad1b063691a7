# ============================================================================
# dormer_revb.toml
# Sign-off configuration of revision B
# ============================================================================

include  = ["signoff/dormer_revb.limits.toml", "signoff/dormer.sources.toml"]
design   = "build/revb/design.json"
patience = 4

[vars]
flow_work = "build/flow-revb"
variant   = "eco"
reva_work = "build/flow"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "$flow_work/results/ihp-sg13g2/dormer/base/1_2_yosys.v"
odb   = "$flow_work/results/ihp-sg13g2/dormer/$variant/6_final.odb"
gds   = "$flow_work/results/ihp-sg13g2/dormer/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The kit's antenna deck with each diffusion counted only from the metal
# that joins it, on the GDS with the SRAMs' own gates and wires. make
# writes it from the installed kit before each sign-off run.
[decks]
own = ["build/decks/antenna_strict.drc"]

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
# Scan capture clock and test ports
# ----------------------------------------------------------------------------

# Capture runs at the shift clock's period, with both domains on clk_core.
[[timing.clock]]
name           = "*"
modes          = ["scan_capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "core_rst_n"
driver = "sg13g2_buf_2"

# Functional ports keep their budgets in the scan modes.
[[timing.port]]
name      = "s_axis_grad_*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "m_axis_label_*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "s_ahb_*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "hresetn"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 4.5]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "irq"
modes     = ["scan_shift", "scan_capture"]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches eight chains by placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_config.request", "u_cdc_config.acknowledge", "u_cdc_status.request", "u_cdc_status.acknowledge", "u_cdc_events.toggle", "u_cdc_events.toggle_seen"]
reason = "handshake requests, acknowledges and event toggles, each one bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_config.held_data", "u_cdc_status.held_data"]
to     = ["u_cdc_config.destination_data", "u_cdc_status.destination_data"]
reason = "held words, captured only when the synchronized request toggles and stable until the acknowledge returns"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_crossing_reset.first_stage", "u_hclk_crossing_reset.first_stage"]
reason = "the core reset clears its own reset synchronizer and enters both crossing reset synchronizers as data, so each crossing half enters and leaves reset on its own clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_core_crossing_reset.first_stage"]
reason = "the AHB reset enters the core-side crossing reset synchronizer as data, so the core half enters and leaves reset on clk_core"

[[crossing]]
scheme = "other"
modes  = ["scan_capture"]
from   = ["core_rst_n"]
reason = "test mode bypasses the reset synchronizers, and the tester changes core_rst_n only while clk_core is stopped"

[[crossing]]
scheme = "other"
modes  = ["scan_capture"]
from   = ["hresetn"]
reason = "test mode bypasses the reset synchronizers, and the tester changes hresetn, like core_rst_n, only while clk_core is stopped"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_ahb_htrans[0]",
          "s_ahb_hwdata[4]", "s_ahb_hwdata[5]", "s_ahb_hwdata[6]", "s_ahb_hwdata[7]", "s_ahb_hwdata[12]", "s_ahb_hwdata[13]", "s_ahb_hwdata[14]", "s_ahb_hwdata[15]", "s_ahb_hwdata[16]", "s_ahb_hwdata[17]", "s_ahb_hwdata[18]", "s_ahb_hwdata[19]", "s_ahb_hwdata[20]", "s_ahb_hwdata[21]", "s_ahb_hwdata[22]", "s_ahb_hwdata[23]", "s_ahb_hwdata[24]", "s_ahb_hwdata[25]", "s_ahb_hwdata[26]", "s_ahb_hwdata[27]", "s_ahb_hwdata[28]", "s_ahb_hwdata[29]", "s_ahb_hwdata[30]", "s_ahb_hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ, and no register of revision B has a field in bits 7:4 or above bit 11"

# ----------------------------------------------------------------------------
# Frozen pins and outline
# ----------------------------------------------------------------------------

[frozen]
start  = "$reva_work/results/ihp-sg13g2/dormer/$variant/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "revision B is built in revision A's outline with the same pins, so that both revisions take one place in the SoC"
