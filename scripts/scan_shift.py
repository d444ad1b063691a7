#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# =============================================================================

import argparse
import json
import pathlib
import re
import sys
import time

import netlist as gates

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--out", type=pathlib.Path, default=gates.ROOT / "build/netsim/scan_shift")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--tie-scan-enable", metavar="CHAIN", type=int,
                    help="tie SCE of the middle flip-flop of CHAIN low in a copy of the netlist")
parser.add_argument("--break-link", metavar="CHAIN", type=int,
                    help="tie SCD of the middle flip-flop of CHAIN low in a copy of the netlist")
arguments = parser.parse_args()

started = time.time()
arguments.out.mkdir(parents=True, exist_ok=True)

try:
    design = gates.Netlist(arguments.netlist)
    models, outputs = gates.write_cell_models(design, arguments.out / "models")
    chains, unchained = gates.trace_chains(design, outputs, CHAINS)

    # Faults for the demonstration of a failing run
    fault = None
    for chain_index, pin in ((arguments.tie_scan_enable, "SCE"), (arguments.break_link, "SCD")):
        if chain_index is None:
            continue
        victim = chains[chain_index].flops[len(chains[chain_index].flops) // 2]
        path = gates.tie_pin(design, victim, pin, "1'b0", arguments.out / "faulty.v")
        fault = f"{pin} of {victim} (chain {chain_index}) tied low"
        print(f"fault: {fault}")
        design = gates.Netlist(path)
        chains, unchained = gates.trace_chains(design, outputs, CHAINS)
except gates.NetlistError as error:
    gates.fail(f"scan-shift: FAIL, {error}")

# ----------------------------------------------------------------------------
# Chains found in the netlist
# ----------------------------------------------------------------------------

record = {"netlist": str(arguments.netlist), "fault": fault, "chains": []}
faults = []
for chain in chains:
    record["chains"].append({"chain": chain.index, "length": len(chain.flops), "inverted": chain.inverted,
                             "end": chain.end, "faults": chain.faults, "flops": chain.flops})
    faults.extend(f"chain {chain.index} {text}" for text in chain.faults)
if unchained:
    faults.append(f"{len(unchained)} flip-flops outside the chains, first {unchained[0]}")
(arguments.out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")

lengths = [len(chain.flops) for chain in chains]
print(f"netlist {design.path}")
print(f"chains  {' '.join(str(length) for length in lengths)}  "
      f"({sum(lengths)} flip-flops, spread {max(lengths) - min(lengths)})")
if faults:
    for text in faults:
        print(f"trace   {text}")
    gates.fail(f"scan-shift: FAIL, {len(faults)} faults in the chain trace ({faults[0]}), "
               f"{time.time() - started:.0f} s")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

plusargs = []
for chain in chains:
    plusargs += [f"+length{chain.index}={len(chain.flops)}", f"+invert{chain.index}={int(chain.inverted)}"]
try:
    code, log = gates.simulate("scan_shift", gates.ROOT / "tb/scan_shift_tb.sv", "scan_shift_tb",
                               design.path, models, arguments.out, plusargs, arguments.timeout)
except gates.NetlistError as error:
    gates.fail(f"scan-shift: FAIL, {error}")

results = re.findall(r"^chain (\d+)\s+length\s+(\d+)\s+(pass|FAIL)\s+(.*)$", log, re.MULTILINE)
for chain, length, verdict, detail in results:
    print(f"chain {chain}  {int(length):4d} flip-flops  {verdict}  {detail}")
elapsed = time.time() - started
passed = (code == 0 and len(results) == CHAINS and all(verdict == "pass" for _, _, verdict, _ in results)
          and re.search(r"^SCAN SHIFT PASS$", log, re.MULTILINE) is not None)
failed = [chain for chain, _, verdict, _ in results if verdict != "pass"]
if passed:
    print(f"scan-shift: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops, "
          f"{sum(lengths)} in all, {elapsed:.0f} s")
    sys.exit(0)
reason = f"chains {' '.join(failed)} wrong" if failed else f"{len(results)} of {CHAINS} chains reported"
gates.fail(f"scan-shift: FAIL, {reason}, {elapsed:.0f} s, see {arguments.out / 'scan_shift.log'}")
