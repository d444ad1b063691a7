=====================================================
R28 trial of revision B in release 1.2's outline
=====================================================

1. Run
======

R28 builds revision B with release 1.2's flow in the first outline of
release 1.2, 290 rows by 3,489 sites (run R27), from the synthesized
netlist of R26 (synthesis does not change), with ``make final`` on six
threads. Its tree stage ran with the span rule of the time, which cut only
leaf gates of at most eight registers (commit c8d2fa4); the rule that cuts
every cluster over 600 µm (commit 2f282b6) came after it. Revision A and a
second trial of revision B with that rule ran beside it on four threads
each.

2. Placement and clock tree
===========================

Placement's repair held the clock nets out and applied the data net slew
limit.

.. code-block:: text

   Clock nets held out of repair: 87
   [INFO RSZ-0034] Found 935 slew violations.
   [INFO RSZ-0039] Resized 626 instances.
   [INFO RSZ-0038] Inserted 775 buffers in 626 nets.

The clock tree stage passed every bound.

.. code-block:: text

   Clock buffers after sizing 1219 cluster buffers: 2216, 43332 um2, sg13g2_buf_16 329 sg13g2_buf_2 983 sg13g2_buf_4 202 sg13g2_buf_8 702
   Clock buffer slew after sizing: worst 0.100 ns typical, target 0.100 ns
   Early sink buffers inserted: 150, none more than 0.45 ns early
   Test mode after 1 buffers: means clk_core 2.765, hclk registers 2.726 ns, spread 0.537 ns
   Clock spread scan       slow  rise 0.537 ns, 2.559 at u_regs.irq_status[3]$_DFF_PN0_/CLK to 3.097 at u_scan.pending[254]$_DFF_PN0_/CLK
   Clock spread functional slow  rise 0.450 ns, 2.647 at u_walker[2].stack_count[5]$_DFFE_PN0P_/CLK to 3.097 at u_scan.pending[254]$_DFF_PN0_/CLK
   Walker loop after the tree: 0.176 ns, u_walker[1].state[0]$_DFFE_PN0P_/Q -> u_walker[3].current_address[1]$_DFFE_PN0P_/D

The stage's clock group estimate was 11.3 mW at the typical corner with
default activity.

3. Global route
===============

Global routing ended without overflow, and the size recovery took back
2,114 µm².

.. code-block:: text

   Recovery after: 712941 um2 of standard cells (-2114 um2), setup 0.100 ns, hold 0.050 ns
   Total          1145967        348247           30.39%             0 /  0 /  0
   standard cells          713284 um2   36230 instances
   utilization pass 52.61% against a limit of 53%

The core less the SRAMs holds 1,355,721 µm². With release 1.1's growth of
3,696 µm² the projection is 52.89%, and the final database stays at or
below 53.0% for any growth up to 5,248 µm².

4. Routed repair loop
=====================

Round 1 found the routed and extracted input 0.746 ns short of setup, with
hold met.

.. code-block:: text

   eco round 1: repaired setup -0.746 ns, hold 0.024 ns, slew 0, capacitance 0
   Walker loop before repair: -0.166 ns, u_walker[1].state[0]$_DFFE_PN0P_/Q -> u_walker[3].pop_queue_count[1]$_DFF_PN0_/D

The worst path of the round's input, at the slow corner, starts at a bank
register, ``u_banks.bank_read_data[14]``, which the early-sink step had put
behind a buffer, and ends at ``u_walker[3].pop_queue_count[0]``. Its launch
clock arrives at 2.782 ns and its capture clock at 2.480 ns, so the tree
costs the walker loop 0.30 ns there. The data path itself holds loaded
weak stages within the data slew limit: a ``sg13g2_nor2_2`` driving 0.107 pF
at 0.697 ns of slew and 0.586 ns of delay, and placement's
``sg13g2_buf_1`` buffers on loaded nets at 0.39 ns of slew and 0.43 ns.

The first attempt of round 2 (input -0.165 ns, hold +0.048 ns) stopped in
the setup repair.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'input5955/X' and net 'net5954' at grid (1638000, 1119600): found route to 1 pins, expected 2
   Error: eco_repair.tcl, 185 RSZ-0074

The repair's rebuffering could not rebuild the global route of an input
port's buffer net. Commit 6da3e31 repeats a setup repair that stops in this
way without buffering, and the loop was started again from round 1.

In the second start every later round hit the same net, and the setup
repair without buffering did not move the input.

.. code-block:: text

   eco round 2: repaired setup -0.165 ns, hold 0.048 ns, slew 0, capacitance 0
   Setup repair stopped (RSZ-0074), repeated without buffering
   eco round 3: repaired setup -0.171 ns, hold 0.053 ns, slew 0, capacitance 0
   eco round 4: repaired setup -0.177 ns, hold 0.053 ns, slew 0, capacitance 0
   round 5 input: setup -0.174 ns, hold 0.053 ns, slew 0, capacitance 0

The failing nets lie in the second row from the core's north edge, at a
y of 1,119.6 µm, in both revisions: revision A's third round stopped on
``_14168_`` at (1,616.4, 1,119.6) µm in the same way. Release 1.1's outline,
with six more rows, did not show it in R25 or R26.

Revision A and the second trial of revision B, both with the 600 µm span
rule, gave these rounds beside it.

.. code-block:: text

   A   eco round 1: repaired setup -0.429 ns, hold -0.118 ns, slew 0, capacitance 0
   A   eco round 2: repaired setup -0.075 ns, hold 0.023 ns, slew 5, capacitance 0
   A   eco round 3: repaired setup -0.075 ns, hold 0.025 ns, slew 0, capacitance 0
   B2  eco round 1: repaired setup -0.368 ns, hold -0.005 ns, slew 0, capacitance 0
   B2  eco round 2: repaired setup -1.071 ns, hold 0.048 ns, slew 0, capacitance 0
   B2  eco round 3: repaired setup -0.669 ns, hold 0.051 ns, slew 0, capacitance 0

5. Final database for measurement
=================================

So that growth, utilization and the clock could be measured, the output of
round 4 (the input of round 5, setup -0.174 ns, hold +0.053 ns) was copied
into a folder of its own and taken through fill and the final stage by
hand. This database misses setup and is not a routed database of the
flow, which hands on only a met verdict.

.. code-block:: text

   core less macros       1355721 um2
   standard cells          714003 um2   36274 instances
   utilization pass 52.67% against a limit of 53%

The picture below shows this database in the 290-row outline.

.. image:: r28-trial-routed.png
   :width: 640
   :alt: Revision B of release 1.2's trial, round 4's output taken to the final stage, run R28

The growth from global route to this database is 719 µm² (release 1.1:
3,696 µm² in R25), and the utilization of 52.67% lies inside the band of
52.3% to 53.0%, so the outline of 290 rows is kept.


6. Sign-off's clock and timing checks
=====================================

``signoff run signoff/dormer_revb.toml --only clocks,slack,electrical,power``
ran on this database into a folder of its own.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 180 s
   PASS  slack        54 of 54 items passed, 180 s
   PASS  power        4 of 4 items passed, 215 s
   PASS  clocks       18 of 18 items passed, 283 s
   figures: power_mw=41.298 period_ns=8.333 setup_slack_ns=0.020166 hold_slack_ns=0.042852

Sign-off's timing of the sign-off modes found setup met by 0.020 ns at the
slow corner on the database whose flow-mode verdict in the loop read
-0.174 ns. The loop times the flow's own mode, in which ``test_mode`` and
``scan_en`` are free and the scan modes' budgets are added, and its worst
paths there are paths that the sign-off modes time more leniently. Release
1.1's loop verdicts had agreed with sign-off's; here the flow's mode alone
kept the loop from a met verdict.

The table below compares the figures of release 1.1's revision B (R25 for
sign-off's, R26 for the idle check's) with this database.

====================================  ===============  ===============
Figure (sign-off, revision B)         Release 1.1      R28
====================================  ===============  ===============
Clock group, workload                 24.72 mW         14.12 mW
Standard cells and SRAMs, workload    51.89 mW         41.30 mW
Sequential, workload                  n/a              16.12 mW
Clock slew, typical                   124 ps           106 ps
Port register skew                    0.173 ns         0.257 ns
clock_skew_ns figure                  0.644 ns         0.652 ns
Setup, func, slow                     +0.056 ns        +0.020 ns
Hold, every mode, fast                +0.051 ns        +0.043 ns
Utilization                           52.87%           52.67%
====================================  ===============  ===============

The clock group's workload power is 42.9% below release 1.1's, inside the
target of at most 14.83 mW. The clock slew of 106 ps, read on extracted
wires, lies 6 ps above the tree stage's target of 100 ps at the clusters,
so the margin of 50 ps to sign-off's limit holds with 44 ps to spare.
Sign-off's ``clock_skew_ns`` figure, which R25 read as 0.644 ns, reads
0.652 ns.

7. Clock report, idle power and inventory
=========================================

The hand-off views were built from this database, and the clock report
judged their arcs. The functional limits pass with little room, and the
scan modes' spread misses its limit at the slow corner.

.. code-block:: text

   clock slow func pass model insertion 2.961 ns (limit 3.0), skew 0.587 ns (limit 0.6), sinks within 0.005 ns of the arcs
   clock slow scan_shift FAIL spread 0.652 ns (limit 0.6) over 6668 sinks, latest 2.961 ns, earliest 2.309 ns
   clock typical func pass model insertion 1.841 ns (limit 3.0), skew 0.342 ns (limit 0.6), sinks within 0.005 ns of the arcs
   clock typical scan_shift pass spread 0.391 ns (limit 0.6) over 6668 sinks, latest 1.841 ns, earliest 1.450 ns
   clock fast func pass model insertion 1.236 ns (limit 3.0), skew 0.235 ns (limit 0.6), sinks within 0.005 ns of the arcs
   clock fast scan_shift pass spread 0.239 ns (limit 0.6) over 6668 sinks, latest 1.224 ns, earliest 0.986 ns

At the tree stage the same tree read a functional spread of 0.450 ns, a
scan-mode spread of 0.537 ns and a latest sink of 3.097 ns at the slow
corner. On the extracted wires the spreads grew by 0.137 and 0.115 ns, and
the latest sink on the arcs came 0.136 ns earlier. A tree stage bound of
0.6 ns therefore does not hold the limit of the final database; it needs
about 0.15 ns of margin, which the next tree must find without spending the
insertion delay.

The idle power check and the clock inventory ran on the same database.

.. code-block:: text

   clock group busy 14.288 mW, idle 1.559 mW
   idle power pass idle 2.053 mW, busy 33.830 mW, ratio 6.1% (limit 15%)
   clock inventory pass 2583 cells driving clock nets, 50335 um2, clock group busy 14.288 mW, idle 1.559 mW

Against release 1.1's revision B (R26) the clock cells fall from 104,941 to
50,335 µm², the clock group from 25.019 to 14.288 mW on the workload window
and from 2.085 to 1.559 mW in idle, and the standard cells' idle power from
2.585 to 2.053 mW. By role, the cluster buffers fall from 53,343 to
10,424 µm² and from 11.395 to 3.411 mW. The tree builder's 126 delay buffers
inside the branches are still ``sg13g2_buf_16``, 5,715 µm².

8. Not run
==========

Sign-off's other checks, the scan shift and four-state simulations, the pin
comparison and the IR drop were not run on this database, which misses the
flow's own setup verdict. Revision A reached its third routed round and the
second trial of revision B its third; neither reached a final database in
this run.
