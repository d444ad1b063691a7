# ============================================================================
# spoil_floorplan.tcl
# Placed database with a turned macro and no halo
# ============================================================================

# Deliberate fault for the floorplan check: PLACED_DB in, SPOILED_DB out.
# Bank 2 is turned to R0 and freed, and the first placement blockage is
# removed, so the check must report macros and halos.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set bank [$block findInst u_banks.u_bank_2.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0

odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
write_db $::env(SPOILED_DB)
