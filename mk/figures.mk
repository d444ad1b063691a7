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
CLOCK_MODELS      ?= $(HANDOFF)
CLOCK_TOLERANCE   ?= 0.005
IDLE_POWER_LIMIT  ?= 15
INVENTORY_POWER   ?= $(FIGURES_WORK)/idle-power/clock_power.json
INVENTORY_ROUTED  ?= 1
SOURCES_TOML      ?= signoff/dormer.sources.toml

figures_openroad   = openroad -exit -no_splash -threads 2

.PHONY: utilization clock-report clock-inventory reset-paths idle-power ir-sources ir-sources-check

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

utilization:
	UTILIZATION_DB=$(FIGURES_DB) UTILIZATION_MAX=$(UTILIZATION_LIMIT) $(figures_openroad) scripts/utilization.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One session for each corner and mode, since several corners loaded
# together mix their clock latencies. The functional session judges the
# limits on the hand-off timing models in CLOCK_MODELS, which must be built
# first. The shift session records the scan spread on the parasitics that
# the functional session extracted.
clock_spef = $(FIGURES_WORK)/clock/dormer_clock_$$corner.spef

clock-report:
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	    rm -f $(clock_spef); \
	    CLOCK_DB=$(FIGURES_DB) CLOCK_CORNER=$$corner CLOCK_MODE=func CLOCK_MODELS=$(CLOCK_MODELS) \
	    CLOCK_TOLERANCE=$(CLOCK_TOLERANCE) CLOCK_WORK=$(FIGURES_WORK)/clock \
	        $(figures_openroad) scripts/clock_report.tcl || failed="$$failed $$corner"; \
	    CLOCK_DB=$(FIGURES_DB) CLOCK_CORNER=$$corner CLOCK_MODE=scan_shift CLOCK_SPEF=$(clock_spef) \
	        $(figures_openroad) scripts/clock_report.tcl || failed="$$failed $$corner/scan_shift"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report FAIL at$$failed"; exit 1; fi; \
	echo "clock-report pass at $(CLOCK_CORNERS), models in $(CLOCK_MODELS)"

# Every cell that drives a clock net of either clock, by role. The power
# columns take the activity windows of idle-power on the same database, so
# idle-power runs first. An empty INVENTORY_POWER leaves them out.
clock-inventory:
	INVENTORY_DB=$(FIGURES_DB) INVENTORY_WORK=$(FIGURES_WORK)/clock-inventory INVENTORY_POWER=$(INVENTORY_POWER) \
	    INVENTORY_ROUTED=$(INVENTORY_ROUTED) $(figures_openroad) scripts/clock_inventory.tcl

# ----------------------------------------------------------------------------
# Crossing resets
# ----------------------------------------------------------------------------

# The paths from the crossing reset synchronizers through the clear pins of
# the crossing registers, on the hand-off views' slow-corner parasitics
reset-paths:
	RESET_DB=$(FIGURES_DB) RESET_SPEF=$(CLOCK_MODELS)/dormer_slow.spef $(figures_openroad) scripts/reset_paths.tcl

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

idle-power:
	python3 scripts/idle_power.py --database $(FIGURES_DB) --netlist $(basename $(FIGURES_DB)).v \
	    --work $(FIGURES_WORK)/idle-power --limit $(IDLE_POWER_LIMIT)

# Feed points at the SoC's strap crossings, for the static drop
ir-sources:
	SOURCES_DB=$(FIGURES_DB) SOURCES_TOML=$(SOURCES_TOML) $(figures_openroad) scripts/ir_sources.tcl

# The committed feed points must come from the database's own grid, so that
# the drop check never runs on the points of another outline
ir-sources-check:
	mkdir -p $(FIGURES_WORK)
	SOURCES_DB=$(FIGURES_DB) SOURCES_TOML=$(FIGURES_WORK)/$(notdir $(SOURCES_TOML)) $(figures_openroad) scripts/ir_sources.tcl
	@if cmp -s $(FIGURES_WORK)/$(notdir $(SOURCES_TOML)) $(SOURCES_TOML); then \
	    echo "ir-sources-check pass, $(SOURCES_TOML) matches the grid of $(FIGURES_DB)"; \
	else \
	    diff $(SOURCES_TOML) $(FIGURES_WORK)/$(notdir $(SOURCES_TOML)) | head -8; \
	    echo "ir-sources-check FAIL, $(SOURCES_TOML) does not match the grid of $(FIGURES_DB); run make ir-sources"; \
	    exit 1; \
	fi
