#!/usr/bin/env python3
# =============================================================================
# four_state.py
# Four-state reset simulation of a netlist in Icarus
# =============================================================================

import argparse
import pathlib
import re
import sys
import time

import netlist as gates

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--out", type=pathlib.Path, default=gates.ROOT / "build/netsim/four_state")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--tie-reset", metavar="INSTANCE",
                    help="tie RESET_B of INSTANCE high in a copy of the netlist")
arguments = parser.parse_args()

started = time.time()
arguments.out.mkdir(parents=True, exist_ok=True)

try:
    design = gates.Netlist(arguments.netlist)
    if arguments.tie_reset:
        path = gates.tie_pin(design, arguments.tie_reset, "RESET_B", "1'b1", arguments.out / "faulty.v")
        print(f"fault: RESET_B of {arguments.tie_reset} tied high")
        design = gates.Netlist(path)
    models, _ = gates.write_cell_models(design, arguments.out / "models")
    code, log = gates.simulate("four_state", gates.ROOT / "tb/four_state_tb.sv", "four_state_tb",
                               design.path, models, arguments.out, [], arguments.timeout)
except gates.NetlistError as error:
    gates.fail(f"four-state: FAIL, {error}")

print(f"netlist {design.path}")
for line in log.splitlines():
    if re.match(r"^(ID read|\S+\s+unknown in|\s*\d+\s+in reset)", line):
        print(line.strip())

elapsed = time.time() - started
summary = re.search(r"^checked (\d+) control outputs over (\d+) clk_core and (\d+) hclk cycles after the release, "
                    r"(\d+) values wrong in reset", log, re.MULTILINE)
unknown = re.findall(r"^(\S+)\s+unknown in", log, re.MULTILINE)
id_reads = re.findall(r"^ID read .*: (0x[0-9a-f]{8}) OKAY$", log, re.MULTILINE)
passed = code == 0 and summary and len(id_reads) == 2 and re.search(r"^FOUR STATE PASS$", log, re.MULTILINE)
if not summary:
    gates.fail(f"four-state: FAIL, no summary in {arguments.out / 'four_state.log'}, {elapsed:.0f} s")

outputs, core_cycles, hclk_cycles, wrong_in_reset = (int(value) for value in summary.groups())
figure = (f"{outputs - len(unknown)} of {outputs} control outputs known over {core_cycles} clk_core and "
          f"{hclk_cycles} hclk cycles after reset, {wrong_in_reset} wrong in reset, "
          f"ID read {id_reads[0] if len(id_reads) == 2 else 'wrong'}, {elapsed:.0f} s")
if passed:
    print(f"four-state: PASS, {figure}")
    sys.exit(0)
gates.fail(f"four-state: FAIL, {figure}, unknown {' '.join(unknown) if unknown else 'none'}")
