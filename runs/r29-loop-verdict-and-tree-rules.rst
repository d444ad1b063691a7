=====================================================
R29 loop verdict and tree rules of release 1.2
=====================================================

1. Run
======

R29 answers the two findings that kept R28 from a met verdict and from the
scan-mode spread. It times the routed databases of R28 again with the flow
mode's constraints of commit 5d2bad6, and it runs the clock tree stage of
both revisions on the placements of R28's second trials (the 600 µm span
rule, commit 2f282b6) in release 1.2's outline, with ``make do-4_1_cts`` on
seven threads, later three. Its tree-stage variants ran between commits
50bf642 and 0c07f4c.

2. Loop verdict in the flow mode
================================

The rounds of R28 read setup in the flow's own mode, in which ``test_mode``
is free. The worst endpoints of revision B's fifth input were hclk
registers in the path delay group.

.. code-block:: text

   u_regs.access_write$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.660    7.834   -0.174 (VIOLATED)
   u_regs.access_read$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)     7.669    7.809   -0.140 (VIOLATED)
   u_regs.hresp$_DFF_PN0_/D (sg13g2_sdfrbpq_1)             7.667    7.734   -0.067 (VIOLATED)

Each path starts at a bus input, ``s_ahb_haddr[1]`` for ``u_regs.hresp``,
whose input delay counts from ``hclk``, and ends at a register clocked by
``clk_core`` through the test clock multiplexer. The crossing bound of 8 ns
from ``hclk`` to ``clk_core`` then applied. No mode of the block has the
path, since in ``func`` the register takes ``hclk`` and in the scan modes
the bus counts from ``clk_core``'s reference. The rounds could not repair
it, and their setup repair stopped on RSZ-0074 at the input buffer of
``s_ahb`` in the second row from the north edge. The flow mode now bounds
the path by the tester's cycle of 16 ns, like the other test-mode paths.

The same inputs timed with the new constraints, at the slow and fast
corners on the round's extracted parasitics, read met in both revisions.

.. list-table:: Flow-mode verdict of R28's round-4 outputs
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - Before (R28)
     - With the bound of the tester's cycle
   * - A
     - setup -0.075 ns, hold +0.025 ns
     - setup +0.052 ns, hold +0.024 ns
   * - B
     - setup -0.174 ns, hold +0.053 ns
     - setup +0.020 ns, hold +0.053 ns

Revision B's +0.020 ns equals sign-off's setup on the same database taken
through the final stage (run R28).

3. Tree stage
=============

R28's tree of revision B set its insertion at the scan branch. The branch
was 0.61 ns wide before balancing, and its chain, chosen by the branch's
middle latency, took its latest sink to 3.097 ns, 0.18 ns after any other
branch's latest. The scan-mode spread then grew from 0.537 ns at the stage
to 0.652 ns on the models' arcs. Three changes were tried in turn.

1. Each chain stops where its branch's latest sink meets the latest sink of
   the tree as built.
2. The early-sink step reads the latest sink once, before its first pass,
   and raises a buffer that takes its sinks past it to the next larger
   cell. With the chain cap alone, a ``sg13g2_buf_2`` ahead of the store
   SRAM's clock pin added 0.378 ns and became the latest sink at 2.983 ns,
   and the second pass then buffered 357 nets, 484 in all. With the fixed
   reference, four buffers were raised and 71 inserted.
3. In the scan modes the ``hclk`` registers were the latest sinks of both
   revisions, ``u_regs.hresp`` in A at 3.148 ns and
   ``u_cdc_events.g_event[2].u_toggle_sync.first_stage`` in B at 2.980 ns,
   where the test clock chain, which only delays them, took no buffer. A
   pass with ``test_mode`` held at 1 buffers the ``clk_core`` sinks early
   against them, none later than the latest ``clk_core`` sink in
   ``func``.

The three changes together left the clock cells at 53,492 µm² in revision A
and 53,452 µm² in revision B, above the targets of 51,226 µm² and
52,470 µm². The tree builder's 149 and 143 in-branch delay buffers were
``sg13g2_buf_16``. Sized by slew like cluster buffers, they took
``sg13g2_buf_2`` and moved the latest sink before balancing from 3.027 to
3.239 ns in revision A and from 2.809 to 3.059 ns in revision B, so that
variant was stopped. As the tree buffer, ``sg13g2_buf_8``, they moved it by
0.010 and 0.019 ns, and this is the stage of commit f834065.

The following table compares the variants at the slow corner on the later
edge, with estimated parasitics. The clock cell area is the clock
inventory's on the stage's database, dummy loads left out.

.. list-table:: Tree-stage variants
   :header-rows: 1
   :widths: 24 13 13 12 12 13 13

   * - Variant
     - Latest sink
     - Spread, func
     - Spread, scan
     - Chain buffers
     - Early-sink buffers
     - Clock cells
   * - B, R28's rules
     - 3.097 ns
     - 0.450 ns
     - 0.537 ns
     - 58
     - 150
     - not measured
   * - B, changes 1 to 3
     - 2.865 ns
     - 0.359 ns
     - 0.450 ns
     - 45
     - 71 and 349
     - 53,452 µm²
   * - B, with delay buffers as tree buffers
     - 2.894 ns
     - 0.396 ns
     - 0.449 ns
     - 46
     - 69 and 167
     - 48,441 µm²
   * - A, changes 1 to 3
     - 3.042 ns
     - 0.372 ns
     - 0.450 ns
     - 60
     - 104 and 270
     - 53,492 µm²
   * - A, with delay buffers as tree buffers
     - 3.034 ns
     - 0.394 ns
     - 0.450 ns
     - 59
     - 116 and 198
     - 49,618 µm²

The early-sink buffers are given as the functional pass of both clocks and
the scan-mode pass. The stage of commit f834065 gave these further figures.

.. code-block:: text

   revision A
   Clock buffers after sizing 1214 cluster buffers and setting 149 delay buffers: 2212, 40684 um2, sg13g2_buf_16 213 sg13g2_buf_2 998 sg13g2_buf_4 181 sg13g2_buf_8 820
   Clock spread scan       slow  fall 0.450 ns, 2.674 at u_descent.u_line.pair[826]$_DFFE_PP_/CLK to 3.124 at u_regs.hresp$_DFF_PN0_/CLK
   Clock spread functional slow  rise 0.394 ns, 2.612 at u_walker[3].label[4]$_DFFE_PN0P_/CLK to 3.006 at u_scan.pending[194]$_DFF_PN0_/CLK
   [INFO RSZ-0032] Inserted 424 hold buffers.
   Walker loop after the tree: 0.153 ns, u_walker[1].state[0]$_DFFE_PN0P_/Q -> u_walker[3].read_count[1]$_DFFE_PN0P_/D
   clock inventory pass 2760 cells driving clock nets, 49618 um2

   revision B
   Clock buffers after sizing 1221 cluster buffers and setting 143 delay buffers: 2206, 40289 um2, sg13g2_buf_16 205 sg13g2_buf_2 996 sg13g2_buf_4 193 sg13g2_buf_8 812
   Clock spread scan       slow  fall 0.449 ns, 2.500 at u_descent.u_line.pair[156]$_DFFE_PP_/CLK to 2.950 at u_cdc_events.g_event[2].u_toggle_sync.first_stage$_DFF_PN0_/CLK
   Clock spread functional slow  rise 0.396 ns, 2.472 at u_walker[1].label[9]$_DFFE_PN0P_/CLK to 2.868 at u_scan.pending[254]$_DFF_PN0_/CLK
   [INFO RSZ-0032] Inserted 461 hold buffers.
   Walker loop after the tree: 0.189 ns, u_walker[1].state[0]$_DFFE_PN0P_/Q -> u_walker[3].current_address[1]$_DFFE_PN0P_/D
   clock inventory pass 2661 cells driving clock nets, 48441 um2

The stage's clock group estimate at the typical corner with default
activity was 10.4 mW in revision A and 10.6 mW in revision B, against
11.3 mW in R28.

4. First release attempt
========================

``make signoff RECORD=--record`` started from a clean clone of commit
f834065 and was stopped in revision A's first routed round, after its tree
stage had shown a fourth hazard in revision B. An early-sink buffer ahead of
the store SRAM's clock pin ``u_store.u_buffer_1.u_macro/A_CLK``, raised to
``sg13g2_buf_16`` and still late, followed a ``sg13g2_buf_2`` cluster buffer
at 0.233 ns of slew and added 0.254 ns. The pin became the latest sink at
2.993 ns, 0.23 ns after every other sink, and widened both spreads.

.. code-block:: text

   Early clk_core sink pass 1: 423 nets buffered, 6 buffers raised
   Clock spread scan       slow  rise 0.526 ns, 2.441 at u_cdc_events.g_event[3].u_toggle_sync.data_out$_DFF_PN0_/CLK to 2.967 at u_store.u_buffer_1.u_macro/A_CLK
   Clock spread functional slow  rise 0.486 ns, 2.481 at u_banks.u_bank_0.u_macro/A_CLK to 2.967 at u_store.u_buffer_1.u_macro/A_CLK

A buffer still past the latest sink as the largest cell is now taken out
again, and its sinks are left early. The tree stage of commit 0c07f4c's
early-sink rule, run on the attempt's own placements, gave the following.
Revision A took out no buffer and its figures equal the attempt's.

.. code-block:: text

   revision B
   Early clk_core sink pass 1: 423 nets buffered, 6 buffers raised, 2 taken out again
   Early clk_core sinks left without a buffer, since none fits below the latest: 2
   Clock spread scan       slow  fall 0.480 ns, 2.510 at u_store.u_buffer_0.u_macro/A_CLK to 2.990 at u_cdc_events.g_event[2].u_toggle_sync.first_stage$_DFF_PN0_/CLK
   Clock spread functional slow  rise 0.334 ns, 2.446 at u_store.u_buffer_0.u_macro/A_CLK to 2.780 at u_scan.bank_address[8]$_DFFE_PN0P_/CLK
   clock inventory pass 2893 cells driving clock nets, 50326 um2

   revision A
   Clock spread scan       slow  fall 0.450 ns, 2.657 at u_readout.line[498]$_DFFE_PP_/CLK to 3.107 at u_regs.control_enable$_DFFE_PN0P_/CLK
   Clock spread functional slow  fall 0.435 ns, 2.657 at u_readout.line[498]$_DFFE_PP_/CLK to 3.092 at u_scan.sweeping$_DFFE_PN0P_/CLK
   clock inventory pass 2844 cells driving clock nets, 49822 um2

Revision A's latest sink, 3.092 ns, lies 0.049 ns after the latest sink of
its tree as built, 3.043 ns in the control branch, because the last buffer
of the scan branch's chain overshot its target by half a buffer delay.
Commit 0c07f4c also takes out a chain buffer that takes its branch past
the tree's latest sink. That rule was not run at the tree stage on its
own, and the release run R30 is its first use.

5. What stays open after R29
============================

The spreads of the stage are estimates. In R28 they grew by about 0.13 ns
from the stage to the models' arcs, so the stage's 0.45 ns leaves about
that much margin to the limit of 0.6 ns, and revision A's latest sink of
3.04 to 3.09 ns leaves about as much to the insertion limit of 3.0 ns.
Only a routed and extracted database measures them, which R30 does. The
stage keeps its bound of 0.6 ns.
