# ============================================================================
# pdn.tcl
# Power grid of the block and its SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails feed the rows, horizontal Metal5 and vertical TopMetal1
# stripes carry the current. The block's supply pins are the TopMetal1
# stripes, and TopMetal2 stays free for the SoC's straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins

# Each Metal5 stripe runs midway between two rails, 14 rows apart for one
# net and 7 rows from the other net. A stripe right over a rail leaves the
# rails beside it without a via stack to TopMetal1 (PDN-0178, PDN-0179).
add_pdn_stripe  -grid core -layer Metal5    -width 2.00 -pitch 52.92 -offset 24.57 -starts_with GROUND
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.00 -pitch 60.0  -offset 15.0  -starts_with POWER

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 straps,
# and horizontal Metal5 stripes across each macro take them to TopMetal1.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
