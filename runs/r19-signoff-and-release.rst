=====================================================
R19 make signoff and release 1.0 of both revisions
=====================================================

1. Trial on R18's database
==========================

R17 and R18 left revision A's setup miss on the same path in every repair
round. The path runs from ``u_walker[3].pop_queue_count[1]`` to
``u_walker[3].read_count[1]``, and one stage on it, the sg13g2_nand3_1
``_21842_``, drives 300 um of wire to its single load with 2.2 ns of slew
and 1.79 ns of delay at the slow corner. Each round's setup repair swapped
two pins on the path and reported a slack of +0.081 ns, because the resizer
times every net that it changes without wire parasitics. The routed result
then missed again.

Commit b52c231 adds a pass ahead of every repair in the round. It reads the
paths within 0.05 ns of missing setup from the extracted timing and puts a
sg13g2_buf_8 beside each driver on them whose output slew exceeds 0.75 ns
(specification, section 12.5). One round of it on R18's final database of
revision A, in a copy of R18's build folder, gave the following verdicts.

=====  ===================================  =================================
Round  Input                                Verdict on the input
=====  ===================================  =================================
6      R18's final database                 setup -0.055 ns, one weak driver
7      round 6's output, routed, extracted  met, setup +0.087 ns, hold +0.050
=====  ===================================  =================================

2. Run
======

``make signoff RECORD=--record`` ran in a clean clone of commit 4ee1838,
with an empty build folder, on 15 cores, and took 2 hours 34 minutes. The
clone was brought to commit b52c231 while both flows were in detailed
routing, before the repair loop started. That commit changed only
flow/eco_repair.tcl, which no earlier stage reads, and the specification,
so both databases are those that b52c231 builds. The run ended with
``signoff: 6 passed, 1 failed``. Sign-off failed in both revisions on one
item only, the pending list's slack row, under which nothing failed any
more. Every check, slack included, passed in both revisions otherwise.

Commit 2daefff then emptied the pending list and added ``make release``.
The clone was brought to it, and ``make release`` ran the release bars of
both revisions on the same databases in 15 minutes. Both ended in SIGNOFF
PASS.

.. code-block:: text

   make signoff, commit b52c231:
     FAIL  slack   54 of 55 items passed
           fail pending/*: nothing fails under the pending row dormer:slack: remove the row
     FAIL  slack   54 of 55 items passed
           fail pending/*: nothing fails under the pending row dormer_revb:slack: remove the row
     signoff: 6 passed, 1 failed

   make release, commit 2daefff, same databases:
     PASS  record  20 of 20 items passed
     SIGNOFF PASS dormer: 30 passed; not applicable: frozen, rebuilt, levels, faults
     PASS  frozen  3 of 3 items passed   (pins, pin_order, outline: 0 changes)
     SIGNOFF PASS dormer_revb: 31 passed; not applicable: rebuilt, levels, faults

3. Repair loop
==============

Each round's verdict on its input, from the extracted database at the three
corners in the flow's mode, is given below with the buffers that the new
pass placed.

=====  =========================================  =========================================
Round  Revision A                                 Revision B
=====  =========================================  =========================================
1      setup -0.666 ns, hold +0.002 ns, slew 17,  setup -1.179 ns, hold -0.029 ns, slew 10,
       16 weak drivers buffered                   11 weak drivers buffered
2      setup -0.468 ns, hold -0.007 ns, slew 0,   setup +0.051 ns, hold +0.050 ns, slew 3,
       3 weak drivers buffered                    no weak driver
3      met, setup +0.038 ns, hold +0.040 ns       met, setup +0.059 ns, hold +0.051 ns
=====  =========================================  =========================================

4. Results
==========

The sign-off figures of both revisions are given below, from the release
run, with the project's own checks on the same databases.

=============================================  =====================  =====================
Figure                                         Revision A             Revision B
=============================================  =====================  =====================
Verdict, release bars                          SIGNOFF PASS           SIGNOFF PASS
Setup, func, slow corner                       +0.038 ns              +0.059 ns
Hold, worst of all modes, fast corner          +0.040 ns              +0.051 ns
Output hold, scan modes, fast corner           +0.062 ns              +0.063 ns
Clock slew, typical corner                     108 ps                 104 ps
Port register skew, func, slow corner          0.457 ns (hclk)        0.126 ns (clk_core)
clk_core insertion, slow / typical / fast      2.168/1.383/0.952 ns   2.406/1.533/1.054 ns
clk_core skew, slow / typical / fast           0.400/0.257/0.178 ns   0.456/0.292/0.199 ns
Idle standard-cell power                       5.7% (2.484 mW)        5.2% (2.285 mW)
Utilization                                    50.62%                 51.35%
Placed cells                                   39,696                 40,546
Cell area                                      783,982 um2            795,212 um2
Region cycles                                  2,231                  2,231
Mutants, all and control                       27 of 30, 18 of 20     27 of 30, 18 of 20
Coverage, lines and branches                   99.0%, 98.8%           99.0%, 98.8%
Static IR drop                                 0.051%                 0.059%
Power of the workload                          51.27 mW               51.12 mW
DRC, LVS, routing, antennas, electrical        pass                   pass
Scan chains                                    8 of 830 to 831        8 of 832 to 833
Hand-off views, abstract check                 built, pass            built, pass
=============================================  =====================  =====================

The pin comparison of the two abstracts read as follows.

.. code-block:: text

   pin-compare: identical, 245 pins with 302 shapes

5. Observations
===============

The clock figures equal R17's, since the stages up to the tree are the
same. The hclk port register skew of revision A, 0.457 ns against a limit
of 0.5 ns, and revision B's clk_core port register skew in the scan modes,
0.586 ns against 0.6 ns, have the least margin of the clock items.

6. Repeat, R20
==============

``make signoff RECORD=--record`` ran again in a clean clone of commit
2daefff, with an empty build folder, and ended with ``signoff: 7 passed, 0
failed``. Both revisions gave SIGNOFF PASS, and every figure that it wrote
into runs/signoff.csv equals R19's, so the flow repeats exactly with its
pinned thread counts.

.. code-block:: text

   SIGNOFF PASS dormer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dormer_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: 7 passed, 0 failed
