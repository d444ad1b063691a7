#!/usr/bin/env python3
# =============================================================================
# record_cycles.py
# Records the bench's region cycles into the case files
# =============================================================================
#
# Usage: record_cycles.py LOG...
#
# Each LOG is the output of a bench run that prints REGION_CYCLES lines, the
# workload, directed and plateaus runs of both revisions (run.test=workload.log,
# run.test=directed.log and run.test=plateaus.log in the bench folders of
# build/signoff/dormer and build/signoff/dormer_revb). Every case named in the
# logs gets a <case>_cycles.hex beside its other files, one word a region. A
# region given twice with different cycles stops the script, and so does a
# case whose regions are not all given.

import collections
import pathlib
import re
import sys

CASES = pathlib.Path(__file__).resolve().parent
NOTE  = ("// recorded by tests/cases/record_cycles.py from bench runs: cycles from "
         "the first gradient beat to the last label beat, a region")
LINE  = re.compile(r"^REGION_CYCLES (\S+) (\d+) (\d+)\s*$")


def region_count(case):
    words = [line for line in (CASES / (case + "_info.hex")).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    return int(words[0], 16)


def main(paths):
    if not paths:
        print("usage: record_cycles.py LOG...", file=sys.stderr)
        return 2

    cycles = collections.defaultdict(dict)
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = LINE.match(line)
            if not match:
                continue
            case, region, count = match.group(1), int(match.group(2)), int(match.group(3))
            if cycles[case].get(region, count) != count:
                print("%s region %d: %d and %d cycles" % (case, region, cycles[case][region], count),
                      file=sys.stderr)
                return 1
            cycles[case][region] = count

    if not cycles:
        print("no REGION_CYCLES lines in %s" % " ".join(paths), file=sys.stderr)
        return 1

    for case, regions in sorted(cycles.items()):
        expected = region_count(case)
        if sorted(regions) != list(range(expected)):
            print("%s: %d of %d regions given" % (case, len(regions), expected), file=sys.stderr)
            return 1
        lines = [NOTE] + ["%08x" % regions[region] for region in range(expected)]
        (CASES / (case + "_cycles.hex")).write_text("\n".join(lines) + "\n")
        print("%s: %d regions, %d to %d cycles" % (case, expected, min(regions.values()),
                                                   max(regions.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
