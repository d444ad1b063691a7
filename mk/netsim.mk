# ============================================================================
# netsim.mk
# Scan shift and four-state simulations of a netlist
# ============================================================================

NETLIST     ?= $(FINAL_RESULTS)/6_final.v
NETSIM_WORK ?= $(CHECK_WORK)/netsim

.PHONY: scan-shift four-state netsim-netlist

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) --out $(NETSIM_WORK)/scan_shift

four-state:
	python3 scripts/four_state.py $(NETLIST) --out $(NETSIM_WORK)/four_state

# Netlist of an earlier stage, for runs before the final netlist exists
netsim-netlist:
	mkdir -p $(NETSIM_WORK)
	echo "read_db $(results)/$(STAGE).odb; write_verilog $(NETSIM_WORK)/$(STAGE).v" | openroad -exit -no_splash -no_init -threads 2
