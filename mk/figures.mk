# ============================================================================
# figures.mk
# Targets of the project's own figure scripts
# ============================================================================

# FIGURES_DB names the database of every target below, by default the final
# one. The netlist of idle-power is the Verilog file beside it.
FIGURES_DB        ?= $(FINAL_RESULTS)/6_final.odb
FIGURES_WORK      ?= $(CHECK_WORK)/figures

UTILIZATION_LIMIT ?= 53
CLOCK_CORNERS     ?= slow typical fast
CLOCK_SPEF        ?=
IDLE_POWER_LIMIT  ?= 15
SOURCES_TOML      ?= signoff/dormer.sources.toml

figures_openroad   = openroad -exit -no_splash -threads 2

.PHONY: utilization clock-report idle-power ir-sources

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

utilization:
	UTILIZATION_DB=$(FIGURES_DB) UTILIZATION_MAX=$(UTILIZATION_LIMIT) $(figures_openroad) scripts/utilization.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One session for each corner, since several corners loaded together mix
# their clock latencies
clock-report:
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	    CLOCK_DB=$(FIGURES_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) \
	        $(figures_openroad) scripts/clock_report.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report FAIL at$$failed"; exit 1; fi; \
	echo "clock-report pass at $(CLOCK_CORNERS)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

idle-power:
	python3 scripts/idle_power.py --database $(FIGURES_DB) --netlist $(basename $(FIGURES_DB)).v \
	    --work $(FIGURES_WORK)/idle-power --limit $(IDLE_POWER_LIMIT)

# Feed points at the SoC's strap crossings, for the static drop
ir-sources:
	SOURCES_DB=$(FIGURES_DB) SOURCES_TOML=$(SOURCES_TOML) $(figures_openroad) scripts/ir_sources.tcl
