# ============================================================================
# Makefile
# Build targets of the dormer block
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow

flow_config = $(CURDIR)/flow/config.mk
flow_work   = $(abspath $(FLOW_WORK))
results     = $(flow_work)/results/ihp-sg13g2/dormer/base
orfs        = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(flow_config) WORK_HOME=$(flow_work)

.PHONY: synth floorplan place cts route final ci-flow check-floorplan clean-flow

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

synth floorplan place cts route:
	$(orfs) $@

final:
	$(orfs) finish

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow:
	$(orfs) $(results)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(results)/3_3_place_gp.odb

PLACED_DB ?= $(results)/3_place.odb

check-floorplan:
	PLACED_DB=$(PLACED_DB) openroad -exit -no_splash scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(flow_work)
