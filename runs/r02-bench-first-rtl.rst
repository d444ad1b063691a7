=====================================================
R02 Bench, first full RTL
=====================================================

1. Run
======

``signoff run signoff/dormer.toml --only lock,design,bench`` on commit 5d1c4ff, the first
integration of every unit at full size.

2. Result
=========

All ten bench runs passed on the first build. The workload run printed the region figure.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 71 s
    figures: bench_region_cycles=3429

The RTL then had full-length later passes and the readout's resolution of backward pointers.
The figure is 43% over the 2,400-cycle budget, which confirmed the model's finding in R01.
