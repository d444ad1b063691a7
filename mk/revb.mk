# ============================================================================
# revb.mk
# Revision B sources, function sign-off and area
# ============================================================================

.PHONY: revb-sources revb-design revb-function revb-mutants revb-area

revb_dir      = build/revb
revb_source   = $(revb_dir)/src
revb_patch    = eco/revb.patch
revb_stamp    = $(revb_source)/.applied
revb_design   = $(revb_dir)/design.json
revb_inputs   = $(shell find rtl tb tests -type f -not -name '*.pyc')
revb_cores    = 4

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The patch goes onto a fresh copy of revision A. An offset or fuzzy hunk
# stops the build as well as a rejected one, because either means that the
# patch was written against other sources.
$(revb_stamp): $(revb_patch) $(revb_inputs)
	rm -rf $(revb_source) $(revb_source).new
	mkdir -p $(revb_source).new
	cp -r rtl tb tests $(revb_source).new/
	if ! patch -p1 --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	        -d $(revb_source).new < $(revb_patch) > $(revb_dir)/patch.log \
	    || grep -q '^Hunk' $(revb_dir)/patch.log; then \
	    cat $(revb_dir)/patch.log; \
	    echo "revb-sources: FAIL, $(revb_patch) does not apply cleanly"; \
	    exit 1; \
	fi
	mv $(revb_source).new $(revb_source)
	touch $@
	echo "revb-sources: PASS, $$(grep -c '^patching file' $(revb_dir)/patch.log) files patched in $(revb_source)"

revb-sources: $(revb_stamp)

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# Revision A's description with the RTL and bench files of the copy. The
# bench still reads its cases from tests/cases, which the patch leaves alone.
$(revb_design): design.json $(revb_stamp)
	python3 -c 'import json, os, sys; \
	    design = json.load(open("design.json")); \
	    design["files"] = [os.path.join(sys.argv[1], name) for name in design["files"]]; \
	    design["bench"]["files"] = [os.path.join(sys.argv[1], name) for name in design["bench"]["files"]]; \
	    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]; \
	    missing and sys.exit("revb-design: FAIL, missing " + " ".join(missing)); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2); \
	    print("revb-design: PASS, %d RTL files from %s" % (len(design["files"]), sys.argv[1]))' \
	    $(revb_source) $@

revb-design: $(revb_design)

# ----------------------------------------------------------------------------
# Function sign-off
# ----------------------------------------------------------------------------

revb-function: $(revb_design)
	signoff run signoff/dormer_revb.toml --only lock,design,bench --out build/signoff-revb-function

revb-mutants: $(revb_design)
	signoff run signoff/dormer_revb.toml --only lock,design,coverage,mutants --out build/signoff-revb-mutants

# ----------------------------------------------------------------------------
# Synthesized area of both revisions
# ----------------------------------------------------------------------------

# Both revisions go through the flow's synthesis with the same settings. The
# standard-cell area is the chip area less the SRAMs, whose area comes from
# the kit's Liberty.
reva_synth_work = build/flow-reva-synth
revb_synth_work = build/flow-revb-synth
synth_stat      = reports/ihp-sg13g2/dormer/base/synth_stat.txt
sram_lib        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define revb_cell_area
$$3 ~ /^RM_IHPSG13_/     { count[$$3] = $$1 }
/Chip area for module/  { chip = $$NF }
END {
    if (chip == "" || length(count) == 0) {
        print "no chip area or SRAM count in " FILENAME > "/dev/stderr"
        exit 1
    }
    for (macro in count) {
        size = ""
        file = library "/" macro "_slow_1p08V_125C.lib"
        while ((getline line < file) > 0) {
            if (line ~ /^area[ \t]*:/) {
                split(line, field, /[ \t:;]+/)
                size = field[2]
                break
            }
        }
        if (size == "") {
            print "no area of " macro " in " file > "/dev/stderr"
            exit 1
        }
        chip -= count[macro] * size
    }
    printf "%.1f\n", chip
}
endef
export revb_cell_area

revb-area: $(revb_stamp)
	$(MAKE) --no-print-directory synth FLOW_WORK=$(reva_synth_work) RTL_DIR=$(CURDIR)/rtl NUM_CORES=$(revb_cores)
	$(MAKE) --no-print-directory synth FLOW_WORK=$(revb_synth_work) RTL_DIR=$(CURDIR)/$(revb_source)/rtl NUM_CORES=$(revb_cores)
	area_a=$$(awk -v library=$(sram_lib) "$$revb_cell_area" $(reva_synth_work)/$(synth_stat)) && \
	area_b=$$(awk -v library=$(sram_lib) "$$revb_cell_area" $(revb_synth_work)/$(synth_stat)) && \
	printf '%-34s %12s um2\n' "revision A standard-cell area" "$$area_a" "revision B standard-cell area" "$$area_b" && \
	awk -v a=$$area_a -v b=$$area_b 'BEGIN { printf "revb-area: PASS, B/A = %.4f (%+.1f%%)\n", b / a, 100 * (b / a - 1) }'
