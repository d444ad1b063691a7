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

MAX_PASSES      = 8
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
PASS_FILL      = 8
CLASSIFY_LEAD  = 32
READOUT_FILL   = 4
READ_LATENCY   = 2
QUAD_READ_ROOM = 4

# A dispatched walker requests its first read one cycle after it takes the
# pixel, and its first relabel write one cycle after the label is known, to
# allow for the stack read that fetches the top entry.
DISPATCH_DELAY = 1
POP_DELAY      = 1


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


def follows_forward(p, directions):
    return POSITION[NEIGHBOUR[p][directions[p]]] > POSITION[p]


def descend(kind, target, equal, selective=True, label_later=False, exits_all=False):
    """Descent passes, skipping unchanged quad rows when selective. With
    exits_all a plateau pixel also drains to an equal descending neighbour
    that follows it."""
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
        label   = first or label_later
        rows    = range(QUAD_ROWS) if forward else range(QUAD_ROWS - 1, -1, -1)

        next_marked  = set()
        processed    = 0
        reloads      = 0
        classified   = 0
        written      = 0
        bank_use     = []
        last_run     = True
        last_changed = False

        for position, row in enumerate(rows):
            run = first or not selective or row in marked or last_changed
            if not run:
                # The row after a processed row is classified for its exits
                # even when it is skipped, which takes the store but not the banks.
                if exits_all and position > 0 and last_run:
                    classified += 1
                    bank_use += [False] * QUAD_COLUMNS
                last_run, last_changed = False, False
                continue
            if position > 0 and not last_run:
                reloads += 1
                bank_use += [True] * QUAD_COLUMNS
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
                    if label and precedes(t, p, forward) and flags[t] >= LABELED:
                        directions[p], flags[p], value[p] = code, LABELED, value[t]
                    elif first:
                        directions[p], flags[p], value[p] = code, POINTER, 0

                else:
                    drained   = None
                    candidate = value[p]
                    for code in equal[p]:
                        n = NEIGHBOUR[p][code]
                        if exits_all and kind[n] == DESCENDING:
                            if drained is None:
                                drained = code
                            continue
                        if not precedes(n, p, forward):
                            continue
                        if flags[n] != PENDING:
                            if drained is None:
                                drained = code
                        elif value[n] < candidate:
                            candidate = value[n]

                    if drained is not None:
                        n = NEIGHBOUR[p][drained]
                        if label and precedes(n, p, forward) and flags[n] >= LABELED:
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

            after = [(directions[a], flags[a], value[a]) for a in ROW_PIXELS[row]]
            changed = {i // 4 for i in range(len(after)) if before[i] != after[i]}
            written += len(changed)
            last_run, last_changed = True, bool(changed)

            # banks taken by plateau quad reads and their write stalls
            quads = range(QUAD_COLUMNS) if forward else range(QUAD_COLUMNS - 1, -1, -1)
            for column in quads:
                bank_use.append(any(kind[a] == PLATEAU for a in ROW_PIXELS[row][4 * column:4 * column + 4]))
                if column in changed:
                    bank_use.append(True)

        again_list.append(bool(next_marked))
        snapshots.append((tuple(directions), tuple(flags), tuple(value)))
        lead = CLASSIFY_LEAD if exits_all else 0
        if first:
            first_cycles = QUADS + lead + PASS_FILL
            cycles = first_cycles
        elif selective:
            cycles = QUAD_COLUMNS * (processed + reloads + classified) + written + PASS_FILL
        else:
            cycles = QUADS + written + PASS_FILL
        if not first:
            later.append({"rows": processed, "reloads": reloads, "classified": classified,
                          "written": written, "cycles": cycles,
                          "bank_use": bank_use + [False] * PASS_FILL})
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
    return [a for a in FORWARD_ORDER if flags[a] == POINTER and follows_forward(a, directions)]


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


def walk_cycles(directions, flags, value, walkers, follow=False, bank_use=(), early=(),
                quad_hint=False):
    """Cycle-stepped scan, dispatch queue, walkers, bank arbiters and, when
    follow is set, the readout behind the walk front. While bank_use lasts,
    the later passes hold the banks in its marked cycles and only the early
    starts are walked. With quad_hint a start whose target lies in its own
    quad takes the target record from the scan's quad read."""
    flags = list(flags)
    value = list(value)
    passes_end = len(bank_use)

    def target_of(address):
        return NEIGHBOUR[address][directions[address]]

    def is_start(address):
        return flags[address] == POINTER and follows_forward(address, directions)

    def pending_quads(allowed):
        return [quad for quad in range(QUADS)
                if any(is_start(a) and allowed(a) for a in quad_pixels(quad))]

    pending = pending_quads(lambda a: a in early) if passes_end else pending_quads(lambda a: True)

    crew       = [Walker() for _ in range(walkers)]
    last_grant = [walkers - 1] * 4
    queue      = collections.deque()
    in_flight  = []
    hints      = {}
    reserved   = 0
    scan_next  = 0
    read_quad  = 0 if follow else QUADS
    read_flags = list(flags)
    read_value = list(value)
    stats = {"walks": 0, "shortcuts": 0, "hinted": 0, "overflows": 0, "walk_errors": 0,
             "conflicts": 0, "scan_cycles": 0, "readout_waits": 0}

    cycle = 0
    while True:
        if passes_end and cycle == passes_end:
            pending = pending_quads(lambda a: True)
            scan_next = 0
        in_passes = cycle < passes_end

        # scan data into the queue
        # Pixels labeled while their quad read is in flight are dropped here,
        # which assumes the queue compares walker writes with that read too.
        for item in [item for item in in_flight if item[0] == cycle]:
            in_flight.remove(item)
            reserved -= QUAD_READ_ROOM
            for a in quad_pixels(item[1]):
                if is_start(a) and a not in queue and (not in_passes or a in early):
                    queue.append(a)
                    if quad_hint and target_of(a) in item[2]:
                        hints[a] = item[2][target_of(a)]

        # walker decisions on registered read data
        for walker in crew:
            if walker.state != "wait" or walker.earliest != cycle:
                continue
            record_flags, record_value = walker.record
            if walker.rewalk:
                walker.state = "rewrite" if record_flags == POINTER else "idle"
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
            if start in hints:
                walker.record = hints.pop(start)
                walker.state = "wait"
                stats["hinted"] += 1

        # walk front
        # The readout may read a quad only when no start at or before it is
        # still queued, in flight or ahead of the scan.
        front = [pending[scan_next]] if scan_next < len(pending) else []
        front += [item[1] for item in in_flight]
        front += [quad_of(a) for a in queue]
        front += [quad_of(w.start) for w in crew if w.state != "idle"]
        front = min(front, default=QUADS)

        # requests
        held = in_passes and bank_use[cycle]
        room = reserved + len(queue) <= QUEUE_DEPTH - QUAD_READ_ROOM
        scan_request = not held and scan_next < len(pending) and room
        readout_request = not in_passes and read_quad < QUADS and read_quad < front
        if read_quad < QUADS and not readout_request:
            stats["readout_waits"] += 1
        requests = {}
        for number, walker in enumerate(crew):
            if walker.earliest > cycle or held:
                continue
            if walker.state in ("read", "rewrite"):
                requests[number] = bank_of(walker.address)
            elif walker.state == "pop":
                requests[number] = bank_of(walker.stack[-1])

        # arbitration
        # The scan, and then the readout, take all four banks whenever they
        # request. Walkers share what is left round-robin per bank.
        granted = set()
        if scan_request:
            pending_quad = pending[scan_next]
            quad_records = {a: (flags[a], value[a]) for a in quad_pixels(pending_quad)}
            in_flight.append((cycle + READ_LATENCY, pending_quad, quad_records))
            reserved += QUAD_READ_ROOM
            scan_next += 1
            stats["scan_cycles"] += 1
        elif readout_request:
            for a in quad_pixels(read_quad):
                read_flags[a], read_value[a] = flags[a], value[a]
            read_quad += 1
        else:
            for bank in range(4):
                candidates = {r for r, b in requests.items() if b == bank}
                winner = round_robin(candidates, last_grant[bank], walkers)
                if winner is not None:
                    last_grant[bank] = winner
                    granted.add(winner)
        stats["conflicts"] += len(set(requests) - granted)

        # granted walker accesses
        for number, walker in enumerate(crew):
            if number not in granted:
                continue
            if walker.state == "read":
                walker.record = (flags[walker.address], value[walker.address])
                walker.state = "wait"
                walker.earliest = cycle + READ_LATENCY
                continue

            address = walker.stack.pop() if walker.state == "pop" else walker.address
            flags[address], value[address] = LABELED, walker.label
            if address in queue:
                queue.remove(address)
                hints.pop(address, None)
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
        walking = scan_next < len(pending) or in_flight or queue or busy
        if not walking and read_quad >= QUADS and cycle > passes_end:
            break

    return {
        "cycles":     cycle,
        "flags":      flags,
        "value":      value,
        "read_flags": read_flags,
        "read_value": read_value,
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
        own = {}
        beat = 0

        for slot, a in enumerate(quad_pixels(quad)):
            if flags[a] == POINTER:
                t = NEIGHBOUR[a][directions[a]]
                ty, tx = divmod(t, WIDTH) if t is not None else (None, None)
                if t in own:
                    label = own[t]
                elif t in before:
                    label = before[t]
                elif ty == 2 * q - 1:
                    label = line[tx]
                else:
                    label = None
                if label is None:
                    word = record_word(directions[a], POINTER, value[a])
                else:
                    word = record_word(directions[a], LABELED, label)
            elif flags[a] == PENDING:
                label = value[a]
                word = record_word(0, MINIMUM, label)
            else:
                label = value[a]
                word = record_word(directions[a], flags[a], label)
            own[a] = label
            beat |= word << (16 * slot)
        beats.append(beat)

        # line buffer
        # The bottom-right label enters the line buffer one quad late, because
        # the next quad still reads the old entry in that column (review R4).
        top_left, top_right, bottom_left, bottom_right = quad_pixels(quad)
        line[2 * k] = own[bottom_left]
        if k > 0:
            line[2 * k - 1] = before[bottom_right - 2]
        if k == QUAD_COLUMNS - 1:
            line[2 * k + 1] = own[bottom_right]
        before = {top_right: own[top_right], bottom_right: own[bottom_right]}

    return beats


def early_starts(directions, flags, kind):
    """Starts whose chains hold no plateau quad and end at a final label,
    judged on the records after pass 0."""
    plateau_quads = {quad_of(a) for a in range(PIXELS) if kind[a] == PLATEAU}
    early = set()
    for start in walk_starts(directions, flags):
        address = start
        while flags[address] == POINTER and quad_of(address) not in plateau_quads:
            address = NEIGHBOUR[address][directions[address]]
        if flags[address] in (LABELED, MINIMUM):
            early.add(start)
    return early


def label_view(snapshot):
    """Records with walker or pass labels taken back to POINTER."""
    directions, flags, value = snapshot
    view_flags = tuple(POINTER if f == LABELED else f for f in flags)
    view_value = tuple(0 if f == LABELED else v for f, v in zip(flags, value))
    return directions, view_flags, view_value


# =============================================================================
# One region
# =============================================================================

OPTIONS = ("follow_front", "label_later", "walk_in_passes", "exits_all", "quad_hint")


def run_region(gradient, delta=0, walker_counts=(2, 3, 4), options=()):
    kind, target, equal = classify(gradient, delta)
    label_later = "label_later" in options
    follow      = "follow_front" in options
    overlap     = "walk_in_passes" in options
    exits_all   = "exits_all" in options
    quad_hint   = "quad_hint" in options
    if label_later and overlap:
        raise ValueError("label_later and walk_in_passes would both write the same quads")

    # passes, skipped rows against full passes
    descent = descend(kind, target, equal, selective=True, label_later=label_later,
                      exits_all=exits_all)
    full    = descend(kind, target, equal, selective=False, exits_all=exits_all)
    if label_later:
        same = [label_view(s) for s in descent["snapshots"]] == \
               [label_view(s) for s in full["snapshots"]]
    else:
        same = descent["snapshots"] == full["snapshots"]
    if not same or descent["again"] != full["again"]:
        raise AssertionError("skipped quad rows changed the records after the passes")
    directions = descent["directions"]

    # walk, then every remaining POINTER pixel points backward
    flags, value, walk_errors, overflows = walk(directions, descent["flags"], descent["value"])
    forward_left = [a for a in range(PIXELS)
                    if flags[a] == POINTER and follows_forward(a, directions)]
    if forward_left and not walk_errors:
        raise AssertionError("POINTER pixel %d points forward after the walk" % forward_left[0])

    # resolved stream against the stream of fully walked records
    every = [a for a in FORWARD_ORDER if full["flags"][a] == POINTER]
    full_flags, full_value, full_errors, _ = walk(directions, full["flags"], full["value"], every)
    beats = readout(directions, flags, value)
    reference = readout(directions, full_flags, full_value)
    if not walk_errors and not full_errors and beats != reference:
        raise AssertionError("resolved readout differs from the fully walked records")

    starts = walk_starts(directions, descent["flags"])
    lengths = chain_lengths(directions, descent["flags"])
    pass_cycles = descent["cycles"]
    readout_cycles = READOUT_FILL if follow else QUADS + READOUT_FILL

    # starts that may be walked while the later passes run
    bank_use, early = [], set()
    if overlap:
        bank_use = [busy for entry in descent["later"] for busy in entry["bank_use"]]
        early = early_starts(directions, descent["snapshots"][0][1], kind)
        pass_cycles = pass_cycles[:1]

    walk_phase = {}
    for walkers in walker_counts:
        sim = walk_cycles(directions, descent["flags"], descent["value"], walkers, follow,
                          bank_use, early, quad_hint)
        if sim["stats"]["walk_errors"] == 0 and walk_errors == 0:
            if sim["flags"] != flags or sim["value"] != value:
                raise AssertionError("walk schedule changed the records")
            if follow and readout(directions, sim["read_flags"], sim["read_value"]) != reference:
                raise AssertionError("readout behind the walk front sent other labels")
        walk_phase[walkers] = sim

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
        "pass_cycles":      pass_cycles,
        "full_pass_cycles": full["cycles"],
        "walk_cycles":      {w: s["cycles"] for w, s in walk_phase.items()},
        "walk_stats":       {w: s["stats"] for w, s in walk_phase.items()},
        "readout_cycles":   readout_cycles,
        "region_cycles":    {w: sum(pass_cycles) + s["cycles"] + readout_cycles
                             for w, s in walk_phase.items()},
    }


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


def report_case(directory, case, counts, options, table):
    regions, delta, _ = load_case(directory, case)
    print("case %s, %d regions, delta %d, options %s" % (
        case, len(regions), delta, ",".join(options) or "none"))

    if table:
        print()
        print("region passes again     rows      starts resolved chain   "
              "passes  " + "  ".join("walk%d" % w for w in counts) + " readout  "
              + " ".join("total%d" % w for w in counts))

    results = []
    for number, gradient in enumerate(regions):
        result = run_region(gradient, delta, counts, options)
        results.append(result)
        if table:
            again = "".join("1" if a else "0" for a in result["descent"]["again"])
            rows = ",".join(str(entry["rows"]) for entry in result["descent"]["later"]) or "-"
            print("%6d %6d %-9s %-9s %6d %8d %3d/%-4.1f %6d  %s %7d  %s" % (
                number, result["passes"], again, rows, result["starts"], result["resolved"],
                result["chain_max"], result["chain_mean"], sum(result["pass_cycles"]),
                "  ".join("%5d" % result["walk_cycles"][w] for w in counts),
                result["readout_cycles"],
                " ".join("%6d" % result["region_cycles"][w] for w in counts)))
    if table:
        print()

    later = [entry for r in results for entry in r["descent"]["later"]]
    print("  passes mean %.0f (full passes %.0f), readout mean %.0f" % (
        np.mean([sum(r["pass_cycles"]) for r in results]),
        np.mean([sum(r["full_pass_cycles"]) for r in results]),
        np.mean([r["readout_cycles"] for r in results])))
    for walkers in counts:
        totals = [r["region_cycles"][walkers] for r in results]
        worst = int(np.argmax(totals))
        print("  walkers %d: region mean %.0f, walk mean %.0f, worst region %d with %d "
              "(passes %d, walk %d, readout %d)" % (
                  walkers, np.mean(totals), np.mean([r["walk_cycles"][walkers] for r in results]),
                  worst, totals[worst], sum(results[worst]["pass_cycles"]),
                  results[worst]["walk_cycles"][walkers], results[worst]["readout_cycles"]))
    print("  regions by pass count: " + histogram_text(r["passes"] for r in results))
    print("  later passes by rows processed: " + histogram_text(e["rows"] for e in later))
    if later:
        print("  later passes: %d, rows %.1f, reloads %.2f, rows only classified %.2f, written quads %.1f, "
              "cycles %.0f on average" % (
                  len(later), np.mean([e["rows"] for e in later]), np.mean([e["reloads"] for e in later]),
                  np.mean([e["classified"] for e in later]), np.mean([e["written"] for e in later]),
                  np.mean([e["cycles"] for e in later])))
    if "quad_hint" in options:
        print("  walks taken from the quad read %.0f of %.0f a region with %d walkers" % (
            np.mean([r["walk_stats"][counts[-1]]["hinted"] for r in results]),
            np.mean([r["walk_stats"][counts[-1]]["walks"] for r in results]), counts[-1]))
    print("  walk starts %.0f, pixels left to the readout %.0f, POINTER pixels after the passes %.0f "
          "on average" % (
              np.mean([r["starts"] for r in results]), np.mean([r["resolved"] for r in results]),
              np.mean([r["walk_pixels"] for r in results])))
    print("  pass limit in %d regions, walk errors %d, stack overflows %d" % (
        sum(r["pass_limit"] for r in results), sum(r["walk_errors"] for r in results),
        sum(r["overflows"] for r in results)))
    print("  every region: skipped-row passes equal full passes, no forward POINTER after the walk, "
          "resolved stream equals the fully walked stream")
    print()
    return results


def main():
    parser = argparse.ArgumentParser(description="Dormer-TWE region model")
    parser.add_argument("--case", action="append", required=True, help="case name in tests/cases")
    parser.add_argument("--cases", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--option", action="append", default=[], choices=OPTIONS,
                        help="schedule option to estimate")
    parser.add_argument("--regions", action="store_true", help="print one line a region")
    arguments = parser.parse_args()

    for case in arguments.case:
        report_case(arguments.cases, case, (2, 3, 4), tuple(arguments.option), arguments.regions)
    return 0


if __name__ == "__main__":
    sys.exit(main())
