#!/usr/bin/env python3
# =============================================================================
# twe_model.py
# Reference model and cycle estimate of one region
# =============================================================================

import argparse
import collections
import pathlib
import sys

import numpy as np

# =============================================================================
# Region geometry and limits
# =============================================================================

WIDTH  = 64
HEIGHT = 32
PIXELS = WIDTH * HEIGHT
QUADS  = PIXELS // 4
BEATS  = PIXELS // 8

QUAD_ROWS    = HEIGHT // 2
QUAD_COLUMNS = WIDTH // 2

MAX_PASSES      = 1024
STACK_DEPTH     = 256
WALK_READ_LIMIT = 2047
QUEUE_DEPTH     = 8

# record flags
POINTER = 0
PENDING = 1
LABELED = 2
MINIMUM = 3

# pixel classes
DESCENDING = 0
PLATEAU    = 1
SINGLE     = 2

# neighbour codes 0 to 7 in raster order: UL U UR L R DL D DR
OFFSETS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

# cycle schedule
# Pass 0 of the RTL descent takes 512 cycles plus this fill. Later passes
# are taken to fill alike.
PASS_FILL      = 18
READOUT_FILL   = 4
READ_LATENCY   = 2
QUAD_READ_ROOM = 4

# A dispatched walker requests its first read one cycle after it takes the
# pixel, and its first relabel write one cycle after the label is known, to
# allow for the stack read that fetches the top entry.
DISPATCH_DELAY = 1
POP_DELAY      = 1

# A walk phase that runs this long after the later passes have ended has
# lost a start or a walker, so the estimate stops with an error instead of
# looping.
WALK_CYCLE_LIMIT = 100000


def neighbour_table():
    table = []
    for address in range(PIXELS):
        y, x = divmod(address, WIDTH)
        row = []
        for dy, dx in OFFSETS:
            ny, nx = y + dy, x + dx
            inside = 0 <= ny < HEIGHT and 0 <= nx < WIDTH
            row.append(ny * WIDTH + nx if inside else None)
        table.append(tuple(row))
    return tuple(table)


def quad_pixels(quad):
    q, k = divmod(quad, 32)
    top_left = 2 * q * WIDTH + 2 * k
    return (top_left, top_left + 1, top_left + WIDTH, top_left + WIDTH + 1)


def quad_of(address):
    y, x = divmod(address, WIDTH)
    return 32 * (y >> 1) + (x >> 1)


def bank_of(address):
    y, x = divmod(address, WIDTH)
    return 2 * (y & 1) + (x & 1)


NEIGHBOUR      = neighbour_table()
FORWARD_ORDER  = tuple(a for quad in range(QUADS) for a in quad_pixels(quad))
BACKWARD_ORDER = tuple(reversed(FORWARD_ORDER))
POSITION       = tuple(FORWARD_ORDER.index(a) for a in range(PIXELS))
ROW_PIXELS     = tuple(FORWARD_ORDER[4 * QUAD_COLUMNS * r:4 * QUAD_COLUMNS * (r + 1)]
                       for r in range(QUAD_ROWS))


def record_word(direction, flags, value):
    return (direction << 13) | (flags << 11) | value


def record_fields(word):
    return (word >> 13) & 7, (word >> 11) & 3, word & 0x7FF


# =============================================================================
# Pointer rule
# =============================================================================

def classify(gradient, delta):
    values = [int(v) for v in np.asarray(gradient).reshape(PIXELS)]
    kind   = []
    target = []
    equal  = []

    for address in range(PIXELS):
        lowest      = None
        lowest_code = 0
        equal_codes = []

        for code, neighbour in enumerate(NEIGHBOUR[address]):
            if neighbour is None:
                continue
            difference = values[address] - values[neighbour]
            if difference > delta:
                if lowest is None or values[neighbour] < lowest:
                    lowest      = values[neighbour]
                    lowest_code = code
            elif difference == 0:
                equal_codes.append(code)

        if lowest is not None:
            kind.append(DESCENDING)
        elif equal_codes:
            kind.append(PLATEAU)
        else:
            kind.append(SINGLE)
        target.append(lowest_code)
        equal.append(tuple(equal_codes))

    return kind, target, equal


# =============================================================================
# Descent passes
# =============================================================================

def precedes(n, p, forward):
    return (POSITION[n] < POSITION[p]) == forward


def is_walk_start(p, directions, flags):
    return flags[p] == POINTER and quad_of(NEIGHBOUR[p][directions[p]]) > quad_of(p)


def plateau_banks(kind, pixels):
    return frozenset(bank_of(a) for a in pixels if kind[a] == PLATEAU)


def descend(kind, target, equal, selective=True):
    """Descent passes, skipping unchanged quad rows when selective. Each
    later pass also gives its bank slots in cycle order: None for a cycle
    without a bank access, ("read", quad, banks) and ("write", quad,
    changes), where changes maps each written pixel to its record."""
    directions = [0] * PIXELS
    flags      = [PENDING] * PIXELS
    value      = list(range(PIXELS))
    again_list = []
    snapshots  = []
    later      = []
    marked     = set(range(QUAD_ROWS))

    for index in range(MAX_PASSES):
        first   = index == 0
        forward = index % 2 == 0
        rows    = range(QUAD_ROWS) if forward else range(QUAD_ROWS - 1, -1, -1)
        columns = range(QUAD_COLUMNS) if forward else range(QUAD_COLUMNS - 1, -1, -1)

        next_marked  = set()
        processed    = 0
        reloads      = 0
        written      = 0
        slots        = [None] * PASS_FILL
        last_run     = True
        last_changed = False

        for position, row in enumerate(rows):
            if not (first or not selective or row in marked or last_changed):
                last_run, last_changed = False, False
                continue
            # line buffer reload
            # Only the pixel row next to the processed row is needed, and of
            # it only the plateau pixels, since every other state follows
            # from the gradients.
            if position > 0 and not last_run:
                reloads += 1
                neighbour_row = row - 1 if forward else row + 1
                for column in columns:
                    quad = QUAD_COLUMNS * neighbour_row + column
                    edge = quad_pixels(quad)[2:] if forward else quad_pixels(quad)[:2]
                    banks = plateau_banks(kind, edge)
                    slots.append(("read", quad, banks) if banks else None)
            processed += 1
            before = [(directions[a], flags[a], value[a]) for a in ROW_PIXELS[row]]

            for p in (ROW_PIXELS[row] if forward else reversed(ROW_PIXELS[row])):
                if flags[p] >= LABELED:
                    pass

                elif kind[p] == SINGLE:
                    directions[p], flags[p], value[p] = 0, MINIMUM, p

                elif kind[p] == DESCENDING or flags[p] == POINTER:
                    code = target[p] if kind[p] == DESCENDING else directions[p]
                    t = NEIGHBOUR[p][code]
                    if first and precedes(t, p, forward) and flags[t] >= LABELED:
                        directions[p], flags[p], value[p] = code, LABELED, value[t]
                    elif first:
                        directions[p], flags[p], value[p] = code, POINTER, 0

                else:
                    drained   = None
                    candidate = value[p]
                    for code in equal[p]:
                        n = NEIGHBOUR[p][code]
                        if not precedes(n, p, forward):
                            continue
                        if flags[n] != PENDING:
                            if drained is None:
                                drained = code
                        elif value[n] < candidate:
                            candidate = value[n]

                    if drained is not None:
                        n = NEIGHBOUR[p][drained]
                        if first and precedes(n, p, forward) and flags[n] >= LABELED:
                            directions[p], flags[p], value[p] = drained, LABELED, value[n]
                        else:
                            directions[p], flags[p], value[p] = drained, POINTER, 0
                    else:
                        directions[p], flags[p], value[p] = 0, PENDING, candidate

                for code in equal[p]:
                    n = NEIGHBOUR[p][code]
                    if precedes(n, p, forward) and flags[n] == PENDING:
                        if flags[p] != PENDING or value[p] < value[n]:
                            next_marked.add(n // (2 * WIDTH))

            # bank slots of the row
            # A later pass reads only the banks that hold plateau pixels and
            # writes only the records that changed, so a quad without a
            # plateau pixel takes no bank at all.
            changed = {}
            for i, a in enumerate(ROW_PIXELS[row]):
                if before[i] != (directions[a], flags[a], value[a]):
                    changed.setdefault(i // 4, {})[a] = (directions[a], flags[a], value[a])
            written += len(changed)
            last_run, last_changed = True, bool(changed)
            for column in columns:
                quad = QUAD_COLUMNS * row + column
                banks = plateau_banks(kind, quad_pixels(quad))
                slots.append(("read", quad, banks) if banks else None)
                if column in changed:
                    slots.append(("write", quad, changed[column]))

        again_list.append(bool(next_marked))
        snapshots.append((tuple(directions), tuple(flags), tuple(value)))
        if first:
            first_cycles = QUADS + PASS_FILL
        else:
            cycles = QUAD_COLUMNS * (processed + reloads) + written + PASS_FILL
            if cycles != len(slots):
                raise AssertionError("pass slots disagree with the pass cycle count")
            later.append({"rows": processed, "reloads": reloads, "written": written,
                          "cycles": cycles, "slots": slots})
        marked = next_marked
        if not next_marked:
            break

    return {
        "directions": directions,
        "flags":      flags,
        "value":      value,
        "again":      again_list,
        "snapshots":  snapshots,
        "later":      later,
        "cycles":     [first_cycles] + [entry["cycles"] for entry in later],
        "passes":     len(again_list),
        "pass_limit": int(again_list[-1]),
    }


# =============================================================================
# Walkers
# =============================================================================

def walk_starts(directions, flags):
    return [a for a in FORWARD_ORDER if is_walk_start(a, directions, flags)]


def walk(directions, flags, value, starts=None):
    """Walks every start pixel's chain in scan order and labels it."""
    flags = list(flags)
    value = list(value)
    walk_errors = 0
    overflows = 0

    if starts is None:
        starts = walk_starts(directions, flags)
    for start in starts:
        if flags[start] != POINTER:
            continue

        path = [start]
        address = start
        reads = 0
        label = None
        while True:
            following = NEIGHBOUR[address][directions[address]]
            reads += 1
            if flags[following] != POINTER:
                label = value[following]
                break
            if reads >= WALK_READ_LIMIT:
                break
            path.append(following)
            address = following

        if label is None:
            walk_errors += 1
            continue
        if len(path) > STACK_DEPTH:
            overflows += 1
        for address in path:
            flags[address], value[address] = LABELED, label

    return flags, value, walk_errors, overflows


def chain_lengths(directions, flags):
    """POINTER pixels from each POINTER pixel to its chain's end."""
    length = {}
    for start in FORWARD_ORDER:
        if flags[start] != POINTER:
            continue
        path = []
        address = start
        while flags[address] == POINTER and address not in length:
            if len(path) > PIXELS:
                raise ValueError("pointer cycle through %d" % start)
            path.append(address)
            address = NEIGHBOUR[address][directions[address]]
        tail = length.get(address, 0)
        for step, address in enumerate(reversed(path), start=1):
            length[address] = tail + step
    return length


# =============================================================================
# Walk phase cycle estimate
# =============================================================================

class Walker:
    def __init__(self):
        self.state    = "idle"
        self.earliest = 0
        self.start    = 0
        self.address  = 0
        self.stack    = []
        self.overflow = None
        self.rewalk   = False
        self.label    = 0
        self.reads    = 0
        self.record   = None


def round_robin(candidates, last, count):
    for step in range(1, count + 1):
        requester = (last + step) % count
        if requester in candidates:
            return requester
    return None


def slot_banks(slot):
    if slot is None:
        return frozenset()
    if slot[0] == "read":
        return slot[2]
    return frozenset(bank_of(a) for a in slot[2])


def walk_cycles(records, walkers, slots=()):
    """Cycle-stepped walk phase from the end of pass 0, alongside the later
    passes' bank slots: the scan over the pending bitmap, the dispatch queue,
    walkers and bank arbiters."""
    directions, flags, value = (list(field) for field in records)
    passes_end = len(slots)

    def target_of(address):
        return NEIGHBOUR[address][directions[address]]

    def is_start(address):
        return is_walk_start(address, directions, flags)

    bitmap = {quad for quad in range(QUADS) if any(is_start(a) for a in quad_pixels(quad))}

    crew       = [Walker() for _ in range(walkers)]
    last_grant = [walkers - 1] * 4
    queue      = collections.deque()
    in_flight  = []
    reserved   = 0
    scan_row   = -1
    row_bits   = []
    stats = {"walks": 0, "shortcuts": 0, "shared": 0, "overflows": 0, "walk_errors": 0,
             "conflicts": 0, "scan_cycles": 0, "sweeps": 0,
             "abandoned": 0, "pass_starts": 0}

    cycle = 0
    while True:
        in_passes = cycle < passes_end
        slot = slots[cycle] if in_passes else None

        # descent writes
        if slot is not None and slot[0] == "write":
            for a, record in slot[2].items():
                directions[a], flags[a], value[a] = record
            added = [a for a in slot[2] if is_start(a)]
            if added:
                bitmap.add(slot[1])
                stats["pass_starts"] += len(added)

        # scan data into the queue
        # Pixels labeled while their quad read is in flight are dropped here,
        # which assumes the queue compares walker writes with that read too.
        for item in [item for item in in_flight if item[0] == cycle]:
            in_flight.remove(item)
            reserved -= QUAD_READ_ROOM
            _, quad, quad_records = item
            for a in quad_pixels(quad):
                if quad_records[a][0] == POINTER and is_start(a) and a not in queue:
                    queue.append(a)

        # walker decisions on registered read data
        # A PENDING record read while the passes run may still drain. The walk
        # is abandoned and its start's quad goes back into the bitmap, even
        # when the data return after the passes have ended, since a pass write
        # may have followed the read.
        for walker in crew:
            if walker.state != "wait" or walker.earliest != cycle:
                continue
            record_flags, record_value, stale = walker.record
            if walker.rewalk:
                walker.state = "rewrite" if record_flags == POINTER else "idle"
            elif record_flags == PENDING and stale:
                walker.state = "idle"
                bitmap.add(quad_of(walker.start))
                stats["abandoned"] += 1
            elif record_flags == POINTER:
                if walker.reads >= WALK_READ_LIMIT:
                    stats["walk_errors"] += 1
                    walker.state = "idle"
                    continue
                if len(walker.stack) < STACK_DEPTH:
                    walker.stack.append(walker.address)
                elif walker.overflow is None:
                    walker.overflow = walker.address
                walker.address = target_of(walker.address)
                walker.reads += 1
                walker.state = "read"
            else:
                walker.label = record_value
                walker.state = "pop"
                if walker.reads == 1:
                    stats["shortcuts"] += 1
                else:
                    walker.earliest = cycle + POP_DELAY
                if walker.overflow is not None:
                    stats["overflows"] += 1

        # dispatch one queued pixel
        idle = [walker for walker in crew if walker.state == "idle"]
        if queue and idle:
            walker = idle[0]
            start = queue.popleft()
            walker.start = start
            walker.stack = [start]
            walker.overflow = None
            walker.rewalk = False
            walker.address = target_of(start)
            walker.reads = 1
            walker.state = "read"
            walker.earliest = cycle + DISPATCH_DELAY
            stats["walks"] += 1

        # scan sweep
        # The sweep moves one quad row a cycle and wraps to row 0 while the
        # passes run or the bitmap holds a quad, since later passes and
        # abandoned walks add starts behind it.
        held = slot_banks(slot)
        scan_request = False
        if not row_bits:
            if in_passes or bitmap:
                scan_row += 1
                if scan_row == QUAD_ROWS:
                    scan_row = 0
                    stats["sweeps"] += 1
                row_bits = sorted(q for q in bitmap if q // QUAD_COLUMNS == scan_row)
                bitmap.difference_update(row_bits)
        else:
            room = reserved + len(queue) <= QUEUE_DEPTH - QUAD_READ_ROOM
            scan_request = not held and room

        # walker requests
        requests = {}
        for number, walker in enumerate(crew):
            if walker.earliest > cycle:
                continue
            if walker.state in ("read", "rewrite"):
                requests[number] = bank_of(walker.address)
            elif walker.state == "pop":
                requests[number] = bank_of(walker.stack[-1])

        # arbitration
        # The descent takes the banks of its slot and the scan all four.
        # Walkers share the banks left over round-robin per bank, in the same
        # cycle as a descent access to other banks.
        granted = set()
        if scan_request:
            pending_quad = row_bits.pop(0)
            quad_records = {a: (flags[a], value[a]) for a in quad_pixels(pending_quad)}
            in_flight.append((cycle + READ_LATENCY, pending_quad, quad_records))
            reserved += QUAD_READ_ROOM
            stats["scan_cycles"] += 1
        else:
            for bank in range(4):
                if bank in held:
                    continue
                candidates = {r for r, b in requests.items() if b == bank}
                winner = round_robin(candidates, last_grant[bank], walkers)
                if winner is not None:
                    last_grant[bank] = winner
                    granted.add(winner)
        stats["conflicts"] += len(set(requests) - granted)
        if held:
            stats["shared"] += len(granted)

        # granted walker accesses
        for number, walker in enumerate(crew):
            if number not in granted:
                continue
            if walker.state == "read":
                walker.record = (flags[walker.address], value[walker.address], in_passes)
                walker.state = "wait"
                walker.earliest = cycle + READ_LATENCY
                continue

            address = walker.stack.pop() if walker.state == "pop" else walker.address
            flags[address], value[address] = LABELED, walker.label
            if address in queue:
                queue.remove(address)
            if walker.state == "rewrite":
                walker.address = target_of(address)
                walker.state = "read"
                walker.earliest = cycle + 1
            elif not walker.stack:
                if walker.overflow is not None:
                    walker.address = walker.overflow
                    walker.overflow = None
                    walker.rewalk = True
                    walker.state = "read"
                    walker.earliest = cycle + 1
                else:
                    walker.state = "idle"

        cycle += 1
        busy = any(walker.state != "idle" for walker in crew)
        walking = bitmap or row_bits or in_flight or queue or busy
        if not walking and cycle >= passes_end:
            break
        if cycle >= passes_end + WALK_CYCLE_LIMIT:
            raise AssertionError("walk phase did not end")

    return {
        "cycles":     cycle,
        "directions": directions,
        "flags":      flags,
        "value":      value,
        "stats":      stats,
    }


# =============================================================================
# Readout
# =============================================================================

def readout(directions, flags, value):
    """Beats of one region, with POINTER pixels resolved from the labels of
    the row above, the quad before and the quad itself."""
    beats = []
    line = [None] * WIDTH

    for quad in range(QUADS):
        q, k = divmod(quad, QUAD_COLUMNS)
        if k == 0:
            before = {}
        pixels = quad_pixels(quad)
        own = {}
        inside = {}

        # labels from outside the quad
        for a in pixels:
            if flags[a] != POINTER:
                own[a] = value[a]
                continue
            t = NEIGHBOUR[a][directions[a]]
            if t in pixels:
                inside[a] = t
            elif t in before:
                own[a] = before[t]
            elif t is not None and t // WIDTH == 2 * q - 1:
                own[a] = line[t % WIDTH]
            else:
                own[a] = None

        # pointers inside the quad
        # They form no cycle, so three steps in dependency order resolve
        # every chain of the four pixels. A chain that ends in an
        # unresolved pixel stays unresolved.
        for _ in range(3):
            for a, t in list(inside.items()):
                if t in own:
                    own[a] = own[t]
                    del inside[a]
        for a in inside:
            own[a] = None

        beat = 0
        for slot, a in enumerate(pixels):
            if flags[a] == POINTER and own[a] is None:
                word = record_word(directions[a], POINTER, value[a])
            elif flags[a] == POINTER:
                word = record_word(directions[a], LABELED, own[a])
            elif flags[a] == PENDING:
                word = record_word(0, MINIMUM, value[a])
            else:
                word = record_word(directions[a], flags[a], value[a])
            beat |= word << (16 * slot)
        beats.append(beat)

        # line buffer
        # The bottom-right label enters the line buffer one quad late, because
        # the next quad still reads the old entry in that column (review R4).
        top_left, top_right, bottom_left, bottom_right = pixels
        line[2 * k] = own[bottom_left]
        if k > 0:
            line[2 * k - 1] = before[bottom_right - 2]
        if k == QUAD_COLUMNS - 1:
            line[2 * k + 1] = own[bottom_right]
        before = {top_right: own[top_right], bottom_right: own[bottom_right]}

    return beats


# =============================================================================
# One region
# =============================================================================

def run_region(gradient, delta=0, walker_counts=(2, 3, 4)):
    kind, target, equal = classify(gradient, delta)

    # passes, skipped rows against full passes
    descent = descend(kind, target, equal, selective=True)
    full    = descend(kind, target, equal, selective=False)
    if descent["snapshots"] != full["snapshots"] or descent["again"] != full["again"]:
        raise AssertionError("skipped quad rows changed the records after the passes")
    directions = descent["directions"]

    # walk, then no POINTER pixel points into a later quad
    flags, value, walk_errors, overflows = walk(directions, descent["flags"], descent["value"])
    forward_left = walk_starts(directions, flags)
    if forward_left and not walk_errors:
        raise AssertionError("POINTER pixel %d points into a later quad after the walk"
                             % forward_left[0])

    # resolved stream against the stream of fully walked records
    every = [a for a in FORWARD_ORDER if full["flags"][a] == POINTER]
    full_flags, full_value, full_errors, _ = walk(directions, full["flags"], full["value"], every)
    beats = readout(directions, flags, value)
    reference = readout(directions, full_flags, full_value)
    if not walk_errors and not full_errors and beats != reference:
        raise AssertionError("resolved readout differs from the fully walked records")

    starts = walk_starts(directions, descent["flags"])
    lengths = chain_lengths(directions, descent["flags"])
    slots = [slot for entry in descent["later"] for slot in entry["slots"]]
    readout_cycles = QUADS + READOUT_FILL

    # walk phase from the end of pass 0, alongside the later passes
    walk_phase = {}
    for walkers in walker_counts:
        sim = walk_cycles(descent["snapshots"][0], walkers, slots)
        if sim["stats"]["walk_errors"] == 0 and walk_errors == 0:
            if (sim["directions"], sim["flags"], sim["value"]) != (directions, flags, value):
                raise AssertionError("walk schedule changed the records")
        walk_phase[walkers] = sim

    first_pass = descent["cycles"][0]
    return {
        "kind":             kind,
        "descent":          descent,
        "final":            (directions, flags, value),
        "beats":            beats,
        "passes":           descent["passes"],
        "pass_limit":       descent["pass_limit"],
        "walk_errors":      walk_errors,
        "overflows":        overflows,
        "starts":           len(starts),
        "walk_pixels":      len(lengths),
        "resolved":         sum(1 for f in flags if f == POINTER),
        "chain_max":        max(lengths.values(), default=0),
        "chain_mean":       sum(lengths.values()) / len(lengths) if lengths else 0.0,
        "first_pass":       first_pass,
        "later_cycles":     len(slots),
        "full_pass_cycles": full["cycles"],
        "walk_cycles":      {w: s["cycles"] for w, s in walk_phase.items()},
        "walk_stats":       {w: s["stats"] for w, s in walk_phase.items()},
        "readout_cycles":   readout_cycles,
        "region_cycles":    {w: first_pass + s["cycles"] + readout_cycles
                             for w, s in walk_phase.items()},
    }


def record_beats(directions, flags, value):
    """Records as stored in the banks, one quad a word {BR, BL, TR, TL}."""
    beats = []
    for quad in range(QUADS):
        beat = 0
        for slot, a in enumerate(quad_pixels(quad)):
            beat |= record_word(directions[a], flags[a], value[a]) << (16 * slot)
        beats.append(beat)
    return beats


# =============================================================================
# Stream and case files
# =============================================================================

def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def gradient_from_beats(beats):
    gradient = np.zeros((HEIGHT, WIDTH), dtype=np.uint8)
    for n, beat in enumerate(beats):
        tile, y, word = n >> 7, (n >> 2) & 31, n & 3
        for i in range(8):
            gradient[y, 32 * tile + 8 * word + i] = (beat >> (8 * i)) & 0xFF
    return gradient


def beats_from_gradient(gradient):
    beats = []
    for n in range(BEATS):
        tile, y, word = n >> 7, (n >> 2) & 31, n & 3
        beat = 0
        for i in range(8):
            beat |= int(gradient[y, 32 * tile + 8 * word + i]) << (8 * i)
        beats.append(beat)
    return beats


def load_case(directory, name):
    directory = pathlib.Path(directory)
    beats = read_hex(directory / (name + "_grad.hex"))
    info = read_hex(directory / (name + "_info.hex"))
    count, delta = info[0], info[1]
    regions = [gradient_from_beats(beats[BEATS * r:BEATS * (r + 1)]) for r in range(count)]
    return regions, delta, info[2:2 + count]


# =============================================================================
# Command line
# =============================================================================

def histogram_text(values):
    counts = collections.Counter(values)
    return ", ".join("%d x %d" % (counts[n], n) for n in sorted(counts)) or "none"


def report_case(directory, case, counts, table):
    regions, delta, _ = load_case(directory, case)
    print("case %s, %d regions, delta %d" % (case, len(regions), delta))

    if table:
        print()
        print("region passes again     rows                 starts resolved chain     later  "
              + "  ".join("walk%d" % w for w in counts) + "  abandon%d readout  " % counts[-1]
              + " ".join("total%d" % w for w in counts))

    results = []
    for number, gradient in enumerate(regions):
        result = run_region(gradient, delta, counts)
        results.append(result)
        if table:
            again = "".join("1" if a else "0" for a in result["descent"]["again"])
            rows = ",".join(str(entry["rows"]) for entry in result["descent"]["later"]) or "-"
            print("%6d %6d %-9s %-20s %6d %8d %4d/%-5.1f %6d  %s  %8d %7d  %s" % (
                number, result["passes"], again, rows, result["starts"], result["resolved"],
                result["chain_max"], result["chain_mean"], result["later_cycles"],
                "  ".join("%5d" % result["walk_cycles"][w] for w in counts),
                result["walk_stats"][counts[-1]]["abandoned"], result["readout_cycles"],
                " ".join("%6d" % result["region_cycles"][w] for w in counts)))
    if table:
        print()

    later = [entry for r in results for entry in r["descent"]["later"]]
    print("  pass 0 %d, later passes mean %.0f (full passes %.0f), readout %.0f" % (
        results[0]["first_pass"], np.mean([r["later_cycles"] for r in results]),
        np.mean([sum(r["full_pass_cycles"][1:]) for r in results]),
        np.mean([r["readout_cycles"] for r in results])))
    for walkers in counts:
        totals = [r["region_cycles"][walkers] for r in results]
        stats = [r["walk_stats"][walkers] for r in results]
        tails = [r["walk_cycles"][walkers] - r["later_cycles"] for r in results]
        worst = int(np.argmax(totals))
        print("  walkers %d: region mean %.0f, walk phase mean %.0f (%.0f after the passes), "
              "worst region %d with %d (later passes %d, walk phase %d)" % (
                  walkers, np.mean(totals), np.mean([r["walk_cycles"][walkers] for r in results]),
                  np.mean(tails), worst, totals[worst], results[worst]["later_cycles"],
                  results[worst]["walk_cycles"][walkers]))
        print("             walks abandoned on PENDING %.1f a region (%d in all, %d regions), "
              "walks %.0f, walker accesses beside a pass access %.0f, sweeps %.1f" % (
                  np.mean([s["abandoned"] for s in stats]), sum(s["abandoned"] for s in stats),
                  sum(1 for s in stats if s["abandoned"]), np.mean([s["walks"] for s in stats]),
                  np.mean([s["shared"] for s in stats]), np.mean([s["sweeps"] for s in stats])))
    print("  regions by pass count: " + histogram_text(r["passes"] for r in results))
    print("  later passes by rows processed: " + histogram_text(e["rows"] for e in later))
    if later:
        print("  later passes: %d, rows %.1f, reloads %.2f, written quads %.1f, cycles %.0f "
              "on average" % (
                  len(later), np.mean([e["rows"] for e in later]),
                  np.mean([e["reloads"] for e in later]), np.mean([e["written"] for e in later]),
                  np.mean([e["cycles"] for e in later])))
    print("  walk starts %.0f (%.1f added by later passes), pixels left to the readout %.0f, "
          "POINTER pixels after the passes %.0f on average" % (
              np.mean([r["starts"] for r in results]),
              np.mean([r["walk_stats"][counts[-1]]["pass_starts"] for r in results]),
              np.mean([r["resolved"] for r in results]),
              np.mean([r["walk_pixels"] for r in results])))
    print("  pass limit in %d regions, walk errors %d, stack overflows %d" % (
        sum(r["pass_limit"] for r in results), sum(r["walk_errors"] for r in results),
        sum(r["overflows"] for r in results)))
    print("  every region: skipped-row passes equal full passes, walks alongside the passes "
          "leave the records of a walk after them, no POINTER into a later quad after the walk, "
          "resolved stream equals the fully walked stream")
    print()
    return results


SLOT_IDLE  = 0
SLOT_READ  = 1
SLOT_WRITE = 2
SLOT_END   = 3


def slot_code(slot):
    if slot is None:
        return SLOT_IDLE << 13
    kind = SLOT_READ if slot[0] == "read" else SLOT_WRITE
    mask = sum(1 << bank for bank in slot_banks(slot))
    return (kind << 13) | (mask << 9) | slot[1]


def write_records(directory, case, results):
    """Post-pass records and later-pass bank slots of every region, for the
    unit benches."""
    directory.mkdir(parents=True, exist_ok=True)
    lines = ["// generated by model/twe_model.py: post-pass records {BR, BL, TR, TL}, "
             "512 a region, %s case" % case]
    for result in results:
        descent = result["descent"]
        beats = record_beats(descent["directions"], descent["flags"], descent["value"])
        lines.extend("%016x" % beat for beat in beats)
    path = directory / (case + "_records.hex")
    path.write_text("\n".join(lines) + "\n")
    print("  records written to %s" % path)

    lines = ["// generated by model/twe_model.py: later-pass bank slots {kind[14:13], "
             "banks[12:9], quad[8:0]}, kind 0 idle, 1 read, 2 write, 3 end of pass, "
             "%s case" % case]
    for result in results:
        for entry in result["descent"]["later"]:
            lines.extend("%04x" % slot_code(slot) for slot in entry["slots"])
            lines.append("%04x" % (SLOT_END << 13))
    path = directory / (case + "_slots.hex")
    path.write_text("\n".join(lines) + "\n")
    print("  bank slots written to %s" % path)
    print()


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Dormer-TWE region model")
    parser.add_argument("--case", action="append", required=True, help="case name in tests/cases")
    parser.add_argument("--cases", default=root / "tests" / "cases")
    parser.add_argument("--regions", action="store_true", help="print one line a region")
    parser.add_argument("--records", nargs="?", const=root / "build" / "model", type=pathlib.Path,
                        metavar="DIRECTORY",
                        help="write the post-pass records and later-pass bank slots of each "
                             "case (default build/model)")
    arguments = parser.parse_args()

    for case in arguments.case:
        results = report_case(arguments.cases, case, (2, 3, 4), arguments.regions)
        if arguments.records is not None:
            write_records(arguments.records, case, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
