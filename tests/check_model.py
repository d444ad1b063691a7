#!/usr/bin/env python3
# =============================================================================
# check_model.py
# Checks the model's records against the specification's rules
# =============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import twe_model as model

CASES = pathlib.Path(__file__).resolve().parent / "cases"
NAMES = ("workload", "directed", "revb_d0", "revb_d3", "revb_d15")


def region_names(name):
    path = CASES / (name + "_regions.txt")
    if not path.exists():
        return {}
    names = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            number, text = line.split()
            names[int(number)] = text
    return names


# =============================================================================
# Corruption for the negative run
# =============================================================================

def corrupt(gradient, directions, flags, mode):
    """Changes one pointer record so that the checks must fail."""
    values = [int(v) for v in gradient.reshape(model.PIXELS)]
    for p in model.FORWARD_ORDER:
        if flags[p] not in (model.POINTER, model.LABELED):
            continue
        t = model.NEIGHBOUR[p][directions[p]]

        if mode == "cycle" and flags[t] in (model.POINTER, model.LABELED):
            directions[t] = model.NEIGHBOUR[t].index(p)
            return "pixel %d now points back to %d" % (t, p)

        if mode == "higher":
            for code, n in enumerate(model.NEIGHBOUR[p]):
                if n is not None and values[n] > values[p]:
                    directions[p] = code
                    return "pixel %d now points to higher pixel %d" % (p, n)
    raise ValueError("no record to corrupt")


# =============================================================================
# Checks of one region
# =============================================================================

def equal_component(values, start):
    seen = {start}
    todo = [start]
    while todo:
        a = todo.pop()
        for n in model.NEIGHBOUR[a]:
            if n is not None and n not in seen and values[n] == values[start]:
                seen.add(n)
                todo.append(n)
    return seen


def check_region(gradient, delta, result, expected_beats, expected_info, name, corruption):
    failures = []
    values = [int(v) for v in gradient.reshape(model.PIXELS)]
    descent = result["descent"]
    directions, flags, value = (list(field) for field in result["final"])

    if corruption:
        failures.append("corrupted: " + corrupt(gradient, directions, flags, corruption))
    beats = model.readout(directions, flags, value)

    # counters and expected output
    counters = (result["pass_limit"] << 16) | (result["walk_errors"] << 8) | result["passes"]
    if counters != expected_info:
        failures.append("counters %08x, expected %08x" % (counters, expected_info))
    if beats != expected_beats:
        wrong = sum(a != b for a, b in zip(beats, expected_beats))
        failures.append("%d readout beats differ from the expected labels" % wrong)

    # no pointer into a later quad left to the readout
    forward = model.walk_starts(directions, flags)
    if forward:
        failures.append("%d POINTER records point into a later quad after the walk, first %d" % (
            len(forward), forward[0]))

    # pointers lead to lower or equal neighbours
    for a in range(model.PIXELS):
        if flags[a] not in (model.POINTER, model.LABELED):
            continue
        t = model.NEIGHBOUR[a][directions[a]]
        if t is None:
            failures.append("pixel %d points outside the region" % a)
            continue
        difference = values[a] - values[t]
        if not (difference > delta or difference == 0):
            failures.append("pixel %d (%d) points to %d (%d)" % (a, values[a], t, values[t]))

    # chains checked on the records as sent
    directions, flags, value = sent_records(beats)
    unresolved = [a for a in range(model.PIXELS) if flags[a] == model.POINTER]
    if unresolved:
        failures.append("%d POINTER records sent, first %d" % (len(unresolved), unresolved[0]))

    # no cycle, and each label is its chain end's label
    for a in range(model.PIXELS):
        if flags[a] not in (model.POINTER, model.LABELED):
            continue
        end = a
        for _ in range(model.PIXELS):
            if flags[end] in (model.PENDING, model.MINIMUM):
                break
            end = model.NEIGHBOUR[end][directions[end]]
            if end is None:
                break
        if end is None:
            continue
        if flags[end] not in (model.PENDING, model.MINIMUM):
            failures.append("pointer cycle from pixel %d" % a)
            break
        if value[a] != value[end]:
            failures.append("pixel %d has label %d, its chain ends at %d with %d" % (
                a, value[a], end, value[end]))

    # one-pixel minima carry their own address
    for a in range(model.PIXELS):
        if result["kind"][a] == model.SINGLE and (flags[a], value[a]) != (model.MINIMUM, a):
            failures.append("single minimum %d holds %d" % (a, value[a]))

    # PENDING plateaus closed and carrying their lowest address
    if not result["pass_limit"]:
        pending = descent["flags"]
        candidate = descent["value"]
        checked = set()
        for a in range(model.PIXELS):
            if pending[a] != model.PENDING or a in checked:
                continue
            component = equal_component(values, a)
            checked |= component
            lowest = min(component)
            for p in component:
                if pending[p] != model.PENDING:
                    failures.append("plateau of %d has an exit at %d" % (a, p))
                    break
                if candidate[p] != lowest:
                    failures.append("pixel %d carries %d, plateau lowest %d" % (p, candidate[p], lowest))
                    break
                if result["kind"][p] != model.PLATEAU:
                    failures.append("PENDING pixel %d is not a plateau pixel" % p)
                    break

    # review finding R1
    output = [record_label(beats, a) for a in range(model.PIXELS)]
    if name == "r1_plateau":
        for a in (650, 651, 652):
            if output[a] != 652:
                failures.append("R1: pixel %d labeled %d, expected 652" % (a, output[a]))
    if name == "r1_bar":
        background = {output[a] for a in range(model.PIXELS) if values[a] == 0}
        if background != {0}:
            failures.append("R1: bar background labels %s, expected {0}" % sorted(background))

    return failures


def sent_records(beats):
    directions, flags, value = [], [], []
    for a in range(model.PIXELS):
        y, x = divmod(a, model.WIDTH)
        word = (beats[model.quad_of(a)] >> (16 * (2 * (y & 1) + (x & 1)))) & 0xFFFF
        fields = model.record_fields(word)
        directions.append(fields[0])
        flags.append(fields[1])
        value.append(fields[2])
    return directions, flags, value


def record_label(beats, address):
    y, x = divmod(address, model.WIDTH)
    quad = model.quad_of(address)
    slot = 2 * (y & 1) + (x & 1)
    return (beats[quad] >> (16 * slot)) & 0x7FF


# =============================================================================
# Cases
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Dormer-TWE model self-check")
    parser.add_argument("--corrupt", choices=("higher", "cycle"),
                        help="corrupt one record in the first region of each case")
    arguments = parser.parse_args()

    failed = 0
    for case in NAMES:
        if not (CASES / (case + "_grad.hex")).exists():
            print("%-9s missing" % case)
            failed += 1
            continue

        regions, delta, info = model.load_case(CASES, case)
        labels = model.read_hex(CASES / (case + "_label.hex"))
        names = region_names(case)
        if len(labels) != model.QUADS * len(regions):
            print("%-9s label file holds %d beats for %d regions" % (case, len(labels), len(regions)))
            failed += 1
            continue

        case_failures = 0
        for number, gradient in enumerate(regions):
            result = model.run_region(gradient, delta, walker_counts=(2, 4))
            expected = labels[model.QUADS * number:model.QUADS * (number + 1)]
            corruption = arguments.corrupt if number == 0 else None
            failures = check_region(gradient, delta, result, expected, info[number],
                                    names.get(number, ""), corruption)
            if [f for f in failures if not f.startswith("corrupted")]:
                case_failures += 1
                print("%-9s region %2d %s FAIL" % (case, number, names.get(number, "")))
                for failure in failures[:6]:
                    print("    " + failure)

        print("%-9s %2d regions, delta %2d, %s" % (
            case, len(regions), delta, "FAIL" if case_failures else "pass"))
        failed += case_failures

    print("CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
