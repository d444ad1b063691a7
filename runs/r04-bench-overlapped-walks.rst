=====================================================
R04 Bench, walks alongside later passes
=====================================================

1. Run
======

``signoff run signoff/dormer.toml --only design,bench`` on commit aefa98b, with row skipping in
later passes, walks that start when pass 0 ends and abandon a walk that meets a pending plateau
record while passes run.

2. Result
=========

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 87 s
    figures: bench_region_cycles=2483

The reference model gave 2,460 cycles for the same schedule, so the RTL is 0.9% slower. The
difference comes from one-cycle sequencer states, a registered scan request and dispatch one
cycle after a queue write. The figure was still 3.5% over budget, so walker starts were limited
to pointers into a later quad (R05).
