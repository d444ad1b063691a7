#!/usr/bin/env python3
# =============================================================================
# label_side_vectors.py
# Pass records, later-pass bank slots and expected beats
# =============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import twe_model as model  # noqa: E402

# =============================================================================
# Slot words
# =============================================================================

# One 88-bit word a bank slot of a later pass:
# [87:84] kind, [83:80] banks read or written, [76] pending, [72:64] quad, [63:0] data
SLOT_IDLE  = 0
SLOT_READ  = 1
SLOT_WRITE = 2
SLOT_END   = 3

# Lanes that a write leaves alone carry this word, which must never land
UNWRITTEN = 0xDEAD


# =============================================================================
# Gradient images
# =============================================================================

def smooth(seed, bumps=12, noise=2.0, scale=1.0):
    generator = np.random.default_rng(seed)
    y, x = np.mgrid[0:model.HEIGHT, 0:model.WIDTH]
    field = np.full((model.HEIGHT, model.WIDTH), 128.0)
    for _ in range(bumps):
        cy, cx = generator.uniform(-4, model.HEIGHT + 4), generator.uniform(-4, model.WIDTH + 4)
        width = generator.uniform(3.0, 12.0)
        height = generator.uniform(-140.0, 140.0)
        field += height * np.exp(-((y - cy) ** 2 + (x - cx) ** 2) / (2.0 * width ** 2))
    field = scale * field + generator.normal(0.0, noise, field.shape)
    return np.clip(np.rint(field), 0, 255).astype(np.uint8)


def terraces(seed, levels=6):
    """Coarse steps with wide plateaus, so that later passes drain many pixels."""
    field = smooth(seed, bumps=8, noise=0.0)
    return (field // (256 // levels) * (256 // levels)).astype(np.uint8)


def plateau_r1():
    gradient = np.full((model.HEIGHT, model.WIDTH), 9, dtype=np.uint8)
    gradient[10, 10] = 5
    gradient[10, 11] = 5
    gradient[10, 12] = 3
    return gradient


def bar():
    gradient = np.zeros((model.HEIGHT, model.WIDTH), dtype=np.uint8)
    gradient[0:21, 10] = 9
    return gradient


def ramp():
    y, x = np.mgrid[0:model.HEIGHT, 0:model.WIDTH]
    return (x + y + 10).astype(np.uint8)


def noise(seed):
    return np.random.default_rng(seed).integers(0, 256, (model.HEIGHT, model.WIDTH)).astype(np.uint8)


def workload_region(number):
    root = pathlib.Path(__file__).resolve().parents[2]
    regions, _, _ = model.load_case(root / "tests" / "cases", "workload")
    return regions[number]


def passes_from_gradient(gradient):
    kind, target, equal = model.classify(gradient, 0)
    descent = model.descend(kind, target, equal)
    return descent["snapshots"][0], descent["later"], descent["snapshots"][-1]


# =============================================================================
# Record sets written directly
# =============================================================================

def step_code(source, destination):
    sy, sx = divmod(source, model.WIDTH)
    dy, dx = divmod(destination, model.WIDTH)
    return model.OFFSETS.index((dy - sy, dx - sx))


def snake():
    """One chain through every pixel, row by row, ending in a minimum."""
    order = []
    for y in range(model.HEIGHT):
        columns = range(model.WIDTH) if y % 2 == 0 else reversed(range(model.WIDTH))
        order.extend(model.WIDTH * y + x for x in columns)
    directions = [0] * model.PIXELS
    flags = [model.POINTER] * model.PIXELS
    value = [0] * model.PIXELS
    for here, there in zip(order, order[1:]):
        directions[here] = step_code(here, there)
    flags[order[-1]] = model.MINIMUM
    value[order[-1]] = order[-1]
    records = (directions, flags, value)
    return records, [], records


def loop():
    """Two pixels that point at each other, which no descent can produce."""
    directions = [0] * model.PIXELS
    flags = [model.MINIMUM] * model.PIXELS
    value = list(range(model.PIXELS))
    directions[0], flags[0], value[0] = 4, model.POINTER, 0
    directions[1], flags[1], value[1] = 3, model.POINTER, 0
    records = (directions, flags, value)
    return records, [], records


# =============================================================================
# Files
# =============================================================================

def has_start(directions, flags, quad):
    return any(model.is_walk_start(a, directions, flags) for a in model.quad_pixels(quad))


def slot_word(kind, enable=0, pending=0, quad=0, data=0):
    return (kind << 84) | (enable << 80) | (pending << 76) | (quad << 64) | data


def later_slots(first, later):
    """Bank slots of every later pass, each pass closed by an end word. A
    written quad is marked pending when it holds a start afterwards."""
    directions, flags, value = (list(field) for field in first)
    words = []
    for entry in later:
        for slot in entry["slots"]:
            if slot is None:
                words.append(slot_word(SLOT_IDLE))
            elif slot[0] == "read":
                enable = sum(1 << bank for bank in slot[2])
                words.append(slot_word(SLOT_READ, enable, quad=slot[1]))
            else:
                quad, changes = slot[1], slot[2]
                enable = 0
                data = 0
                for lane, a in enumerate(model.quad_pixels(quad)):
                    if a in changes:
                        directions[a], flags[a], value[a] = changes[a]
                        enable |= 1 << lane
                        data |= model.record_word(*changes[a]) << (16 * lane)
                    else:
                        data |= UNWRITTEN << (16 * lane)
                pending = int(has_start(directions, flags, quad))
                words.append(slot_word(SLOT_WRITE, enable, pending, quad, data))
        words.append(slot_word(SLOT_END))
    return words


def write_case(directory, number, case):
    first, later, final = case
    directions, flags, value = final
    final_flags, final_value, walk_errors, _ = model.walk(directions, flags, value)
    beats = model.readout(directions, final_flags, final_value)
    words = [model.record_word(d, f, v) for d, f, v in zip(*first)]
    slots = later_slots(first, later)
    stem = directory / ("case_%02d" % number)
    header = "// generated by tests/unit/label_side_vectors.py\n"
    (stem.parent / (stem.name + "_records.hex")).write_text(
        header + "".join("%04x\n" % w for w in words))
    (stem.parent / (stem.name + "_slots.hex")).write_text(
        header + "".join("%022x\n" % w for w in slots))
    (stem.parent / (stem.name + "_expected.hex")).write_text(
        header + "".join("%016x\n" % b for b in beats))
    pointers = sum(1 for f in flags if f == model.POINTER)
    return walk_errors, 1 + len(later), len(slots), pointers


def main():
    parser = argparse.ArgumentParser(description="label-side bench vectors")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    directory = pathlib.Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)

    cases = [
        ("smooth 1",   passes_from_gradient(smooth(1))),
        ("smooth 2",   passes_from_gradient(smooth(2, bumps=20))),
        ("smooth 3",   passes_from_gradient(smooth(3, noise=0.5, scale=1.6))),
        ("flat",       passes_from_gradient(np.zeros((model.HEIGHT, model.WIDTH), dtype=np.uint8))),
        ("plateau",    passes_from_gradient(plateau_r1())),
        ("bar",        passes_from_gradient(bar())),
        ("ramp",       passes_from_gradient(ramp())),
        ("noise",      passes_from_gradient(noise(4))),
        ("snake",      snake()),
        ("loop",       loop()),
        ("smooth 5",   passes_from_gradient(smooth(5))),
        ("terraces 6", passes_from_gradient(terraces(6))),
        ("terraces 7", passes_from_gradient(terraces(7, levels=4))),
        ("workload 2", passes_from_gradient(workload_region(2))),
        ("workload 8", passes_from_gradient(workload_region(8))),
        ("workload 16", passes_from_gradient(workload_region(16))),
        ("workload 26", passes_from_gradient(workload_region(26))),
    ]

    summary = ["// generated by tests/unit/label_side_vectors.py", "%02x" % len(cases)]
    for number, (name, case) in enumerate(cases):
        walk_errors, passes, slots, pointers = write_case(directory, number, case)
        summary.append("%02x" % walk_errors)
        summary.append("%02x" % passes)
        print("case %2d %-11s passes %d, later-pass slots %5d, pointer pixels %4d, walk errors %d"
              % (number, name, passes, slots, pointers, walk_errors))
    (directory / "cases.hex").write_text("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
