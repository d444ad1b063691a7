# ============================================================================
# Makefile
# Build targets of the dormer block
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow

flow_config = $(CURDIR)/flow/config.mk
flow_work   = $(abspath $(FLOW_WORK))
results     = $(flow_work)/results/ihp-sg13g2/dormer/base

# Final database of the ECO variant, and the folder of the own checks on it
FINAL_RESULTS ?= $(flow_work)/results/ihp-sg13g2/dormer/eco
CHECK_WORK    ?= build/checks
orfs        = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(flow_config) WORK_HOME=$(flow_work)

.PHONY: synth floorplan place cts grt route eco final ci-flow check-floorplan timing-report layout-image clean-flow

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

synth floorplan place cts grt:
	$(orfs) $@

# Detailed route without the flow's fill, which the ECO variant places
route:
	$(orfs) grt
	$(orfs) $(results)/5_2_route.odb

# The ECO variant starts as a copy of the routed base variant. Each round of
# the repair loop extracts its input, times it at the three corners and, if
# anything misses, repairs and routes it again. The loop ends only on a round
# whose extracted input meets setup, hold, slew and capacitance, and that
# input stands as the routed database. A repaired database is never handed
# on untimed, so reaching ECO_ROUNDS without a met verdict fails the stage.
eco_results = $(flow_work)/results/ihp-sg13g2/dormer/eco
eco_spefs   = ECO_SPEF_SLOW=$(eco_results)/5_2_route_slow.spef ECO_SPEF_FAST=$(eco_results)/5_2_route_fast.spef
ECO_ROUNDS ?= 7

eco: route
	$(MAKE) --no-print-directory $(eco_results)/5_2_route.odb

$(eco_results)/5_2_route.odb: $(results)/5_2_route.odb flow/eco_extract.tcl flow/eco_repair.tcl
	for folder in results logs reports objects; do \
	    rm -rf $(flow_work)/$$folder/ihp-sg13g2/dormer/eco; \
	    cp -a $(flow_work)/$$folder/ihp-sg13g2/dormer/base $(flow_work)/$$folder/ihp-sg13g2/dormer/eco; \
	done
	rm -f $(eco_results)/5_2_route.* $(eco_results)/5_3_* $(eco_results)/5_route.* $(eco_results)/6_*
	cp $(results)/5_2_route.odb $(eco_results)/5_2_eco_0.odb
	set -e; round=0; \
	while true; do \
	    next=$$((round + 1)); \
	    $(orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	        RUN_LOG_NAME_STEM=5_2_eco_extract_$$next ECO_IN=$(eco_results)/5_2_eco_$$round.odb $(eco_spefs); \
	    $(orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl \
	        RUN_LOG_NAME_STEM=5_2_eco_repair_$$next ECO_IN=$(eco_results)/5_2_eco_$$round.odb $(eco_spefs) \
	        ECO_OUT=$(eco_results)/5_2_eco_$$next.odb ECO_STATUS=$(eco_results)/5_2_eco_$$next.status; \
	    echo "eco round $$next: $$(cat $(eco_results)/5_2_eco_$$next.status)"; \
	    if grep -q '^met' $(eco_results)/5_2_eco_$$next.status; then break; fi; \
	    if [ $$next -ge $(ECO_ROUNDS) ]; then \
	        echo "eco: FAIL, no met verdict in $(ECO_ROUNDS) rounds"; exit 1; \
	    fi; \
	    round=$$next; \
	done; \
	cp $(eco_results)/5_2_eco_$$next.sdc $(eco_results)/5_2_route.sdc; \
	cp $(eco_results)/5_2_eco_$$next.odb $@

final: eco
	$(orfs) FLOW_VARIANT=eco finish

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow:
	$(orfs) $(results)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(results)/3_3_place_gp.odb

PLACED_DB ?= $(results)/3_place.odb

check-floorplan:
	PLACED_DB=$(PLACED_DB) openroad -exit -no_splash scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

STAGE ?= 3_place

timing-report:
	TIMING_DB=$(results)/$(STAGE).odb openroad -exit -no_splash -threads 8 flow/report_timing.tcl

kit_lef  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
sram_lef = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

IMAGE_RESULTS ?= $(results)

layout-image:
	echo "read_db $(IMAGE_RESULTS)/$(STAGE).odb; write_def $(flow_work)/$(STAGE).def" | openroad -exit -no_splash -no_init
	LEFS="$(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(sram_lef)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(sram_lef)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(sram_lef)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef" \
	DEF=$(flow_work)/$(STAGE).def PNG=$(flow_work)/$(STAGE).png CONGESTION=$(CONGESTION) klayout -b -r flow/layout_image.py

clean-flow:
	rm -rf $(flow_work)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: ci model-check signoff-function signoff-early signoff-function-b signoff-early-b signoff

# Cores of the checks in CI, where both revisions' flows and function runs
# go side by side on 12 cores. The function runs take the larger share,
# because their Verilator builds and mutant runs gain more from cores than
# global placement does.
CI_FLOW_CORES     ?= 2
CI_FUNCTION_CORES ?= 4
CI_EARLY_CORES    ?= 2
CI_WORK           ?= build/flow-ci
CI_REVB_WORK      ?= build/flow-ci-revb

model-check:
	python3 tests/check_model.py

signoff-function:
	signoff run signoff/dormer.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff-function

signoff-early:
	signoff run signoff/dormer.toml --early $(results)/3_3_place_gp.odb -j $(CI_EARLY_CORES) --out build/signoff-early

# Revision B's checks read the copy that revb-design patched and do not
# patch it again, so that side-by-side steps never rewrite it under each other
signoff-function-b:
	signoff run signoff/dormer_revb.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff-function-revb

signoff-early-b:
	signoff run signoff/dormer_revb.toml --early $(results)/3_3_place_gp.odb -j $(CI_EARLY_CORES) -D flow_work=$(FLOW_WORK) --out build/signoff-early-revb

# The patch is applied before the lanes start, and both of revision B's
# lanes read its copy
ci:
	scripts/ci_steps.sh \
	    "model=$(MAKE) --no-print-directory model-check" :: \
	    "patch=$(MAKE) --no-print-directory revb-design" -- \
	    "flow=$(MAKE) --no-print-directory ci-flow FLOW_WORK=$(CI_WORK) NUM_CORES=$(CI_FLOW_CORES)" \
	    "early=$(MAKE) --no-print-directory signoff-early FLOW_WORK=$(CI_WORK)" :: \
	    "flow-b=$(MAKE) --no-print-directory ci-flow FLOW_WORK=$(CI_REVB_WORK) NUM_CORES=$(CI_FLOW_CORES) RTL_DIR=$(revb_rtl)" \
	    "early-b=$(MAKE) --no-print-directory signoff-early-b FLOW_WORK=$(CI_REVB_WORK)" :: \
	    "function=$(MAKE) --no-print-directory signoff-function" :: \
	    "function-b=$(MAKE) --no-print-directory signoff-function-b"

MODE   ?= func
CORNER ?= slow

mode-timing:
	TIMING_DB=$(results)/$(STAGE).odb MODE=$(MODE) CORNER=$(CORNER) openroad -exit -no_splash -threads 4 flow/report_mode_timing.tcl

# ----------------------------------------------------------------------------
# Antenna deck of the GDS
# ----------------------------------------------------------------------------

# Sign-off runs this copy of the kit's antenna deck on the GDS, SRAMs
# included, beside the kit's own decks. The kit's deck lets a diffusion
# that joins a gate's net on any layer protect every layer, so a driver
# that only a higher metal reaches hides the lower layers' ratio. The copy
# counts a layer's metal unless a diffusion of more than 0.16 um2 joins the
# gate through that layer or those below it, and judges every net against
# the ratio without a diode. It is written from the installed kit at build
# time, and the build stops if any of the four edits finds nothing to change.
PYTHON_EXE    ?= python3
kit_drc_decks = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna_deck  = build/decks/antenna_strict.drc

$(antenna_deck): $(kit_drc_decks)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|  script_dir = '$(kit_drc_decks)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval' $@.new
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new
	grep -q "^  script_dir = '$(kit_drc_decks)'" $@.new
	mv $@.new $@

antenna-deck: $(antenna_deck)

# The deck on three small layouts: an SRAM pin's long wire with no diode,
# with a diode joined on Metal1, and with one joined only through Metal3
antenna-probe: $(antenna_deck)
	$(PYTHON_EXE) tests/antenna_deck_probe.py $(antenna_deck) $(kit_drc_decks)/antenna.drc build/antenna-probe

# ----------------------------------------------------------------------------
# Sign-off of both revisions
# ----------------------------------------------------------------------------

# Revision B builds from the patched copy of the sources in its own flow
# folder, side by side with revision A and on fewer threads
REVB_WORK     ?= build/flow-revb
REVB_CORES    ?= 6
SIGNOFF_CORES ?= 7
RECORD        ?=

revb_rtl      = $(CURDIR)/build/revb/src/rtl
final_a       = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/dormer/eco
final_b       = $(abspath $(REVB_WORK))/results/ihp-sg13g2/dormer/eco

.PHONY: antenna-deck antenna-probe signoff-flows signoff-flow-a signoff-flow-b signoff-run-a signoff-run-b signoff-handoff-a signoff-handoff-b signoff-own-a signoff-own-b

signoff-flows:
	$(MAKE) --no-print-directory revb-sources
	$(MAKE) --no-print-directory -j2 signoff-flow-a signoff-flow-b

# Each flow runs serially inside, since the flow's own makefile is not
# written for parallel jobs
signoff-flow-a:
	$(MAKE) --no-print-directory -j1 final FLOW_WORK=$(FLOW_WORK)

signoff-flow-b:
	$(MAKE) --no-print-directory -j1 final FLOW_WORK=$(REVB_WORK) RTL_DIR=$(revb_rtl) NUM_CORES=$(REVB_CORES)

signoff-run-a: $(antenna_deck)
	$(MAKE) --no-print-directory ir-sources-check FIGURES_DB=$(final_a)/6_final.odb CHECK_WORK=build/checks-a
	signoff run signoff/dormer.toml -j $(SIGNOFF_CORES) $(RECORD) -D flow_work=$(FLOW_WORK) --out build/signoff/dormer

signoff-run-b: $(antenna_deck)
	$(MAKE) --no-print-directory revb-design
	$(MAKE) --no-print-directory ir-sources-check FIGURES_DB=$(final_b)/6_final.odb CHECK_WORK=build/checks-b
	signoff run signoff/dormer_revb.toml -j $(SIGNOFF_CORES) $(RECORD) -D flow_work=$(REVB_WORK) -D reva_work=$(FLOW_WORK) --out build/signoff/dormer_revb

# The project's own checks on one revision's final database
own_checks = scan-shift four-state utilization clock-report reset-paths idle-power clock-inventory

signoff-own-a:
	STEPS_LABEL=own-a STEPS_LOG_DIR=build/signoff/own-a scripts/ci_steps.sh \
	    $(foreach check,$(own_checks),"$(check)=$(MAKE) --no-print-directory $(check) FLOW_WORK=$(FLOW_WORK) FINAL_RESULTS=$(final_a) CHECK_WORK=build/checks-a CLOCK_MODELS=build/handoff")

signoff-own-b:
	STEPS_LABEL=own-b STEPS_LOG_DIR=build/signoff/own-b scripts/ci_steps.sh \
	    $(foreach check,$(own_checks),"$(check)=$(MAKE) --no-print-directory $(check) FLOW_WORK=$(REVB_WORK) FINAL_RESULTS=$(final_b) CHECK_WORK=build/checks-b CLOCK_MODELS=build/handoff-revb")

signoff-handoff-a:
	$(MAKE) --no-print-directory handoff FLOW_WORK=$(FLOW_WORK) HANDOFF=build/handoff

signoff-handoff-b:
	$(MAKE) --no-print-directory handoff FLOW_WORK=$(REVB_WORK) HANDOFF=build/handoff-revb

# Every step runs even when an earlier one fails, and the last line counts
# them. The hand-off views come before the own checks, whose clock report
# judges the limits on the views' clock arcs. The two revisions' views and
# own checks run side by side.
signoff:
	STEPS_LABEL=signoff STEPS_LOG_DIR=build/signoff/steps scripts/ci_steps.sh \
	    "flows=$(MAKE) --no-print-directory signoff-flows" \
	    "signoff=$(MAKE) --no-print-directory -j2 signoff-run-a signoff-run-b" \
	    "handoff=$(MAKE) --no-print-directory -k -j2 signoff-handoff-a signoff-handoff-b" \
	    "own=$(MAKE) --no-print-directory -k -j2 signoff-own-a signoff-own-b" \
	    "pins=$(MAKE) --no-print-directory pin-compare LEF_A=build/handoff/dormer.lef LEF_B=build/handoff-revb/dormer.lef"

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# The release bars on the databases that make signoff built; nothing may
# stand in the pending list
.PHONY: release release-a release-b

release:
	$(MAKE) --no-print-directory -j2 release-a release-b

release-a: $(antenna_deck)
	$(MAKE) --no-print-directory ir-sources-check FIGURES_DB=$(final_a)/6_final.odb CHECK_WORK=build/checks-a
	signoff run signoff/dormer.toml --release -j $(SIGNOFF_CORES) -D flow_work=$(FLOW_WORK) --out build/release/dormer

release-b: $(antenna_deck)
	$(MAKE) --no-print-directory revb-design
	$(MAKE) --no-print-directory ir-sources-check FIGURES_DB=$(final_b)/6_final.odb CHECK_WORK=build/checks-b
	signoff run signoff/dormer_revb.toml --release -j $(SIGNOFF_CORES) -D flow_work=$(REVB_WORK) -D reva_work=$(FLOW_WORK) --out build/release/dormer_revb

# ----------------------------------------------------------------------------
# Further targets
# ----------------------------------------------------------------------------

-include mk/*.mk
