# =============================================================================
# netlist.py
# Gate netlist reading, scan chain tracing and Icarus runs
# =============================================================================

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
ANY_FLOP = re.compile(r"^sg13g2_(s?df|dlh|dll)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna|tap)|^(fill|tap|decap)", re.IGNORECASE)

# Flip-flop outputs get this delay in the run-time model copy (ns)
Q_DELAY = 0.1


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def net_bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(net_bits(part))
        return bits
    if expression.startswith("\\"):
        return [expression.split()[0]]
    return [expression.replace(" ", "")]


def split_concatenation(text):
    parts = []
    current = ""
    escaped = False
    for character in text:
        if character == "\\":
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        self.read()

    def read(self):
        text = re.sub(r"//[^\n]*", "", self.text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_port(words)
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                for target, source in zip(net_bits(left), net_bits(right)):
                    self.aliases[target] = source
                continue
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise NetlistError(f"unread statement: {statement.strip()[:120]}")
            cell, name, body = match.groups()
            pins = {pin: net_bits(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name.split()[0]] = (cell, pins)

    def read_port(self, words):
        direction = words[0]
        rest = " ".join(words[1:])
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in rest.split(","):
                self.ports[name.strip()] = direction

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def model_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                module = header.group(1)
                outputs[module] = set()
            declared = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if module and declared:
                outputs[module].update(name.strip() for name in declared.group(1).split(","))
    return outputs


def write_cell_models(netlist, folder):
    """Run-time copy of the kit's cell models with delayed flip-flop outputs.

    With zero-delay cells a flip-flop behind a deeper clock branch samples
    its neighbour's new Q, so each flip-flop's Q and Q_N buffer gets Q_DELAY.
    Cells without a model (fill, tap, antenna) get an empty stub.
    """
    folder.mkdir(parents=True, exist_ok=True)
    source = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    copy = []
    module = ""
    for line in source.splitlines():
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            module = header.group(1)
        if ANY_FLOP.match(module) and re.match(r"\s*buf \((Q|Q_N),", line):
            line = line.replace("buf (", f"buf #({Q_DELAY}) (", 1)
        copy.append(line)
    cells = folder / "sg13g2_stdcell_delayed.v"
    cells.write_text("\n".join(copy) + "\n")

    known = model_outputs([cells] + sram_models(netlist))
    stubs = []
    for cell in sorted(netlist.cells() - set(known)):
        if not PHYSICAL_ONLY.match(cell):
            raise NetlistError(f"no simulation model for cell {cell}")
        pins = sorted({pin for kind, pins in netlist.instances.values() if kind == cell for pin in pins})
        stubs.append(f"module {cell} ({', '.join(pins)});\n" +
                     "".join(f"  input {pin};\n" for pin in pins) + "endmodule\n")
    stub_file = folder / "physical_stubs.v"
    stub_file.write_text("`timescale 1ns/10ps\n" + "".join(stubs))
    return [CELL_MODELS / "sg13g2_udp.v", cells, stub_file] + sram_models(netlist), known


def sram_models(netlist):
    models = [SRAM_MODELS / f"{cell}.v" for cell in sorted(netlist.cells()) if cell.startswith("RM_IHPSG13")]
    if models:
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return models


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = False
        self.end = None
        self.faults = []


def trace_chains(netlist, outputs, count):
    """Follows each chain from scan_in[i] through buffers, delay cells and
    inverters to the one SCD pin or scan output that it continues to."""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, cell, pin))
    for target, source in netlist.aliases.items():
        loads.setdefault(source, []).append((target, "assign", "A"))

    def sinks(start, inverted):
        found = []
        pending = [(start, inverted)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
                found.append(("port", net, parity))
            for name, cell, pin in loads.get(net, []):
                if cell == "assign":
                    pending.append((name, parity))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    flip = bool(INVERTER.match(cell))
                    for out_pin in outputs.get(cell, ()):
                        for bit in netlist.instances[name][1].get(out_pin, []):
                            pending.append((bit, parity ^ flip))
        return found

    def flop_outputs(name):
        pins = netlist.instances[name][1]
        return [(bit, pin == "Q_N") for pin in ("Q", "Q_N") for bit in pins.get(pin, [])]

    chains = []
    chained = set()
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            chain.faults.append(f"no port {port}")
            continue
        fronts = [(port, False)]
        while True:
            found = []
            for net, parity in fronts:
                found.extend(sinks(net, parity))
            where = chain.flops[-1] if chain.flops else port
            if not found:
                chain.faults.append(f"broken after {where}")
                break
            if len(found) > 1:
                chain.faults.append(f"forks after {where} to {', '.join(item[1] for item in found[:4])}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                chain.end = name
                chain.inverted = parity
                if name != f"scan_out[{index}]":
                    chain.faults.append(f"ends on {name}")
                break
            if name in chained:
                chain.faults.append(f"loops or merges at {name}")
                break
            chained.add(name)
            chain.flops.append(name)
            fronts = [(bit, parity ^ negated) for bit, negated in flop_outputs(name)]

    every_flop = {name for name, (cell, _) in netlist.instances.items() if ANY_FLOP.match(cell)}
    return chains, sorted(every_flop - chained)


# -----------------------------------------------------------------------------
# Faults for the demonstration of a failing check
# -----------------------------------------------------------------------------

def tie_pin(netlist, instance, pin, value, destination):
    """Copy of the netlist with one pin of one instance tied to a constant."""
    escaped = re.escape(instance)
    statement = re.compile(rf"(^\s*\S+\s+{escaped}\s*\()(.*?)(\);)", re.DOTALL | re.MULTILINE)
    match = statement.search(netlist.text)
    if not match:
        raise NetlistError(f"no instance {instance}")
    body, count = re.subn(rf"\.{pin}\s*\(((?:\\\S+\s|[^()])*?)\)", f".{pin}({value})", match.group(2))
    if count != 1:
        raise NetlistError(f"instance {instance} has no pin {pin}")
    text = netlist.text[:match.start(2)] + body + netlist.text[match.end(2):]
    destination.write_text(text)
    return destination


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def simulate(name, bench, top, netlist_path, models, folder, plusargs, timeout):
    folder = folder.resolve()
    binary = folder / f"{name}.vvp"
    compile_log = folder / f"{name}.compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", top,
               str(bench), str(pathlib.Path(netlist_path).resolve())] + [str(pathlib.Path(model).resolve()) for model in models]
    code = run(command, compile_log, timeout)
    if code != 0:
        raise NetlistError(f"iverilog failed ({'time-out' if code is None else code}), see {compile_log}")
    run_log = folder / f"{name}.log"
    code = run(["vvp", "-n", str(binary)] + plusargs, run_log, timeout)
    if code is None:
        raise NetlistError(f"vvp timed out, see {run_log}")
    return code, run_log.read_text()


def fail(message):
    print(message)
    sys.exit(1)
