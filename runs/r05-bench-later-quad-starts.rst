=====================================================
R05 Bench, walker starts into later quads
=====================================================

1. Run
======

``signoff run signoff/dormer.toml --only design,bench`` on commit daa62d9. Walker starts are
pointers whose target lies in a later quad, the readout resolves pointers inside a quad, and
descent writes take only the banks they change.

2. Result
=========

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed
    figures: bench_region_cycles=2231

The budget is 2,400 cycles, so the throughput target is met with 7% margin on the testbench
images. The reference model gives 2,158 with the descent's reads also limited to the banks they
need, which the RTL does not do yet (descent reads still take all four banks). Before the
change the same bench with the old crossbar gave 2,250, so write-only bank sharing saves 19
cycles.

3. Walkers
==========

The reference model gives 2,296, 2,192 and 2,158 cycles a region for two, three and four
walkers. Synthesis of the same RTL (yosys, slow corner, generic flow in ``build/walkers``) gave
25,540, 27,110 and 28,358 cells. ``WALKERS`` stays at 4, because the specification's ten SRAMs
are two store buffers, four label banks and four walker stacks.
