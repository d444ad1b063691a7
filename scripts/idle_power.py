#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Idle against workload standard-cell power of the final netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

project = Path(__file__).resolve().parent.parent
kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

period_ns = 8.333
windows = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(reason):
    print(f"idle power FAIL {reason}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=project, **options)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} stopped with code {result.returncode}, see {log}")
    return Path(log).read_text()


def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

flow_work = Path(os.environ.get("FLOW_WORK", "build/flow"))
results = flow_work / "results/ihp-sg13g2/dormer/base"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(results / "6_final.v"))
parser.add_argument("--database", default=str(results / "6_final.odb"))
parser.add_argument("--spef", default=None, help="default: 6_final.spef beside the database, else extraction")
parser.add_argument("--work", default="build/figures/idle-power")
parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of the workload's")
arguments = parser.parse_args()

netlist = (project / arguments.netlist).resolve()
database = (project / arguments.database).resolve()
work = (project / arguments.work).resolve()
for path in (netlist, database):
    if not path.is_file():
        fail(f"no file {path}")

if arguments.spef is not None:
    spef = (project / arguments.spef).resolve()
    if not spef.is_file():
        fail(f"no file {spef}")
elif (database.parent / "6_final.spef").is_file() and database.name == "6_final.odb":
    spef = database.parent / "6_final.spef"
else:
    spef = None
work.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys models every cell from its Liberty function, except the clock
# gate, whose latch has no function there and is written here
cells = work / "cells.v"
if not cells.is_file():
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; "
         f"write_verilog -noattr {cells}"], work / "cells.log")
clock_gate = work / "clock_gate_cell.v"
write_if_changed(clock_gate,
    "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);\n"
    "  reg enable_latch;\n"
    "  always @(*) if (!CLK) enable_latch = GATE | SCE;\n"
    "  assign GCLK = CLK & enable_latch;\n"
    "endmodule\n")

modelled = set(re.findall(r"^module (\S+?)\s*\(", cells.read_text() + clock_gate.read_text(), re.M)) | set(macros)
used = set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+\S+\s*\(", netlist.read_text(), re.M))
if not used:
    fail(f"no kit cells found in {netlist}")
if used - modelled:
    fail(f"no model for {', '.join(sorted(used - modelled))}")

# ----------------------------------------------------------------------------
# Simulation of the final netlist
# ----------------------------------------------------------------------------

# The bench runs unchanged below this top, which traces the block from time
# zero to +window_end_ns. A window's activity is the difference of two such
# traces, because a trace that Verilator starts late counts the time before
# it as low.
window_top = work / "activity_window.sv"
write_if_changed(window_top,
    "`timescale 1ns/1ps\n"
    "module activity_window;\n"
    "  dormer_tb bench ();\n"
    "  initial begin\n"
    "    real   end_ns;\n"
    "    string file;\n"
    "    if ($value$plusargs(\"window_end_ns=%f\", end_ns) && $value$plusargs(\"window_file=%s\", file)) begin\n"
    "      $dumpfile(file);\n"
    "      $dumpvars(0, bench.dut);\n"
    "      #(end_ns);\n"
    "      $finish;\n"
    "    end\n"
    "  end\n"
    "endmodule\n")

simulator = work / "obj" / "activity"
sram_models = [sram / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"verilog/{name}.v" for name in macros]
sources = [cells, clock_gate, *sram_models, netlist, project / "tb/dormer_tb_pkg.sv", project / "tb/dormer_tb.sv", window_top]
built = simulator.is_file() and simulator.stat().st_mtime > max(path.stat().st_mtime for path in sources)
# The flow names most cells and nets with a leading underscore, which
# Verilator leaves out of a trace unless told. Depth 4 reaches the pins of
# the cells, by which the timer reads the activity.
if not built:
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--trace-depth", "4",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "activity_window", "-j", "2",
         "--Mdir", str(simulator.parent), "-o", simulator.name, *map(str, sources)], work / "build.log")

bench = ["+test=workload", f"+period_ns={period_ns}"]
output = run([str(simulator), *bench], work / "workload.log")
if "BENCH PASS" not in output or "BENCH FAIL" in output:
    fail(f"the workload run does not pass on the netlist, see {work / 'workload.log'}")
figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M)}
for name in [figure for window in windows.values() for figure in window]:
    if name not in figures:
        fail(f"the workload run prints no FIGURE {name}")

# Two traces run at a time, within the two threads of the task
ends = sorted({figures[figure] for window in windows.values() for figure in window})
traces = {}
pending = list(ends)
while pending:
    batch, pending = pending[:2], pending[2:]
    processes = []
    for end in batch:
        traces[end] = work / f"trace_{end:.0f}.saif"
        log = open(work / f"trace_{end:.0f}.log", "w")
        processes.append((end, log, subprocess.Popen(
            [str(simulator), *bench, f"+window_end_ns={end}", f"+window_file={traces[end]}"],
            stdout=log, stderr=subprocess.STDOUT, cwd=project)))
    for end, log, process in processes:
        if process.wait() != 0:
            fail(f"the trace to {end:.0f} ns stopped with code {process.returncode}")
        log.close()

# ----------------------------------------------------------------------------
# Window activity
# ----------------------------------------------------------------------------

record = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def read_trace(path):
    """Counts of the block's ports and cell pins, keyed by instance and name"""
    scope = []
    counts = {}
    duration = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith("(DURATION "):
            duration = int(text[10:-1])
        elif text.startswith("(INSTANCE "):
            scope.append(text[10:])
        elif text == "(NET":
            scope.append("")
        elif text == ")":
            if scope:
                scope.pop()
        elif scope[:3] == ["activity_window", "bench", "dut"] and len(scope) in (4, 5) and scope[-1] == "":
            match = record.match(text)
            if not match:
                fail(f"unread line {number} of {path}: {text}")
            instance = scope[3] if len(scope) == 5 else ""
            counts[(instance, match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif not (text.startswith("(") and text.endswith(")")) and not text.startswith("(SAIFILE") \
                and not text.startswith("//") and text:
            fail(f"unread line {number} of {path}: {text}")
    if duration is None or not counts:
        fail(f"{path} holds no duration or no activity of the block")
    return duration, counts


def write_window(name, start_ns, end_ns):
    start_duration, start = read_trace(traces[start_ns])
    end_duration, end = read_trace(traces[end_ns])
    for wanted, found in ((start_ns, start_duration), (end_ns, end_duration)):
        if abs(found - wanted * 1000) > 1:
            fail(f"a trace meant to end at {wanted:.0f} ns ends at {found / 1000:.0f} ns")
    duration = end_duration - start_duration

    by_instance = {}
    for key, later in end.items():
        earlier = start.get(key)
        if earlier is None:
            fail(f"{key} is missing from the trace to {start_ns:.0f} ns")
        difference = [b - a for a, b in zip(earlier, later)]
        if min(difference) < 0 or sum(difference[:4]) != duration:
            fail(f"inconsistent counts of {key} in {name}")
        by_instance.setdefault(key[0], []).append((key[1], difference))

    # The bench rounds each half period to the picosecond
    clock = dict(by_instance[""]).get("clk_core")
    expected = 2 * duration / (period_ns * 1000)
    if clock is None or abs(clock[5] - expected) > max(2, 0.001 * expected):
        fail(f"clk_core toggles {clock[5] if clock else 0} times in {name}, {expected:.0f} expected")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "dormer")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})", " (INSTANCE dormer"]
    for instance in sorted(by_instance):
        indent = "  " if instance == "" else "   "
        if instance:
            lines.append(f"  (INSTANCE {instance}")
        lines.append(f"{indent}(NET")
        for signal, (t0, t1, tz, tx, tb, tc) in by_instance[instance]:
            lines.append(f"{indent} ({signal} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))")
        lines.append(f"{indent})")
        if instance:
            lines.append("  )")
    lines += [" )", ")"]
    path = work / f"{name}.saif"
    path.write_text("\n".join(lines) + "\n")
    return path, duration / 1000.0


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The clock inventory sums its roles' power on the same windows, and must
# not find the record of an earlier run if this one stops
clock_record = work / "clock_power.json"
clock_record.unlink(missing_ok=True)

power = {}
clock_power = {}
for name, (start_figure, end_figure) in windows.items():
    activity, length_ns = write_window(name, figures[start_figure], figures[end_figure])
    report = work / f"{name}_power.json"
    environment = dict(os.environ, POWER_DB=str(database), POWER_SAIF=str(activity),
                       POWER_SPEF=str(spef) if spef else "", POWER_JSON=str(report))
    text = run(["openroad", "-exit", "-no_splash", "-threads", "2", "scripts/window_power.tcl"],
               work / f"{name}_power.log", env=environment)
    parasitics = re.search(r"^parasitics (.*)$", text, re.M).group(1)

    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not missing or not report.is_file():
        fail(f"no annotation count or power report for {name}, see {work / (name + '_power.log')}")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
    if share < 0.95:
        fail(f"only {100 * share:.1f}% of the pins have activity in {name}")

    groups = json.loads(report.read_text())
    cells_mw = 1000 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
    power[name] = cells_mw
    clock_power[name] = {"clock_mw": round(1000 * groups["Clock"]["total"], 6), "activity": str(activity),
                         "start_ns": figures[start_figure], "end_ns": figures[end_figure]}
    print(f"{name:5s} {figures[start_figure]:9.0f} to {figures[end_figure]:9.0f} ns ({length_ns:7.0f} ns), "
          f"{100 * share:5.1f}% of pins annotated, standard cells {cells_mw:8.3f} mW "
          f"(sequential {1000 * groups['Sequential']['total']:.3f}, combinational "
          f"{1000 * groups['Combinational']['total']:.3f}, clock {1000 * groups['Clock']['total']:.3f}), "
          f"SRAMs {1000 * groups['Macro']['total']:.3f} mW left out")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"netlist     {netlist}")
print(f"database    {database}")
print(f"parasitics  {parasitics}, typical corner")
clock_record.write_text(json.dumps({"database": str(database), "netlist": str(netlist),
                                    "parasitics": str(spef) if spef else "", **clock_power}, indent=2) + "\n")
print(f"clock group busy {clock_power['busy']['clock_mw']:.3f} mW, idle {clock_power['idle']['clock_mw']:.3f} mW, "
      f"written to {clock_record}")
if power["busy"] <= 0:
    fail("the workload window draws no power")
ratio = 100 * power["idle"] / power["busy"]
figure = f"idle {power['idle']:.3f} mW, busy {power['busy']:.3f} mW, ratio {ratio:.1f}% (limit {arguments.limit:g}%)"
if ratio > arguments.limit:
    fail(figure)
print(f"idle power pass {figure}")
