===========================================================
R33 first build with the pass limit and the crossing resets
===========================================================

1. Run
======

R33 is ``make signoff RECORD=--record`` from a clean clone of commit
09ae183, the first commit with the pass limit of 1,024 and with crossing
resets that each half enters on its own clock (specification, sections 5.3
and 9.1). It was stopped in revision A's first routed repair round, after
the routed database of revision A read a ``clk_core`` latency above the
3.0 ns limit, so it has no sign-off figures. Two earlier starts are not
counted as runs: one from commit 0af0f82, which had the RTL before both
changes, was stopped at the clock tree stage when the RTL changed, and one
from commit d2f4807 was stopped during placement when the held words of
the crossings lost their clear (commit 09ae183, design review V5).

2. Clock tree stage
===================

Revision A's tree stage passed its bounds, but its latest sink lay
0.17 ns later than R30's, at 3.200 ns. Revision B's lay at 2.867 ns.

.. code-block:: text

   revision A
   Clock spread functional slow  rise 0.462 ns, 2.738 at u_store.u_buffer_1.u_macro/A_CLK to 3.200 at u_readout.line[123]$_DFFE_PP_/CLK
   Early sink buffers inserted: 95
   revision B
   Clock spread functional slow  rise 0.231 ns, 2.636 at u_walker[0].u_stack.u_macro/A_CLK to 2.867 at u_sequencer.region_cycles[8]$_DFFE_PN0P_/CLK
   Clock spread scan       slow  fall 0.486 ns, 2.652 at u_readout.line[624]$_DFFE_PP_/CLK to 3.138 at u_cdc_status.u_request_sync.first_stage$_DFF_PN0_/CLK
   Test mode after 0 buffers: means clk_core 2.685, hclk registers 2.794 ns, spread 0.696 ns
   Early sink buffers for the scan modes: 1002

The latest sink of revision A sits behind a cloned leaf gate of the
readout, whose own tree of four levels takes 0.57 ns, and ahead of that
gate the tree builder had put two delay buffers, ``delaybuf_115`` and
``delaybuf_116``, which add 0.25 ns. The tree builder takes a leaf gate's
clock pin for a sink, so it does not count the gate and the tree behind it
when it balances. On the placement, 1,684 of 6,659 ``clk_core`` sinks lay
above 3.0 ns at the tree stage.

In revision B the ``hclk`` registers arrive later than the ``clk_core``
sinks in test mode, so the test clock chain added no buffer, and the
scan-mode early-sink step buffered 1,002 ``clk_core`` sinks, against 544 in
R30. Its standard cells at global route, 716,947 µm², lie 6,985 µm² above
R30's.

3. Routed latency of revision A
===============================

Revision A's routed database, timed on the routed loop's extraction at the
slow corner without derate and without a driver at the clock port, as the
clock report times the hand-off models, read the following latest and
earliest ``clk_core`` sinks. Revision B's is given beside it.

.. code-block:: text

   revision A  rise latest 3.057 earliest 2.552 at u_walker[1].current_address[8]$_DFFE_PN0P_/CLK
   revision A  fall latest 3.050 earliest 2.537
   revision B  rise latest 2.890 earliest 2.447 at u_sequencer.region_cycles[5]$_DFFE_PN0P_/CLK
   revision B  fall latest 2.834 earliest 2.397

Revision A's insertion delay would have missed the limit of 3.0 ns, so the
run was stopped. Commit 714f6d9 takes out every delay buffer of the tree
builder that has a leaf gate behind it, and the balancing chains and the
early-sink step take up the sinks that come too early. On R33's placement
of revision A the tree stage then gave the following figures.

.. list-table:: Tree stage of revision A on R33's placement
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - R33
     - With 714f6d9
   * - Delay buffers ahead of leaf gates taken out
     - 0
     - 76
   * - Latest sink, functional, slow, later edge
     - 3.200 ns
     - 3.099 ns
   * - Functional spread, slow
     - 0.462 ns
     - 0.450 ns
   * - Scan-mode spread, slow
     - 0.462 ns
     - 0.512 ns
   * - Early-sink buffers
     - 95
     - 404
   * - Clock cells, clock inventory
     - 2,447, 44,917 µm²
     - 2,678, 45,899 µm²

A first attempt at the rule took out every delay buffer whose sinks stayed
no earlier than the tree's earliest sink, measured before the balancing
chains. It took out 114 of 141 and left the readout branch 1.05 ns wide,
so it was discarded at the tree stage.

4. Checks on the routed database
================================

Sign-off's crossing check ran on revision A's routed database with the new
crossing entries, which describe the resets entering both crossing reset
synchronizers as data, and passed.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 23 s

The new ``reset-paths`` report (commit 5a983e0) timed the paths from the
two crossing reset synchronizers through the crossing registers' clear
pins on the same database and extraction.

.. code-block:: text

   reset-paths: u_hclk_crossing_reset   155 endpoints, worst slack +1.770 ns at s_ahb_hrdata[10]
   reset-paths: u_core_crossing_reset    50 endpoints, worst slack +4.683 ns at u_sequencer.store_tail[0]$_DFF_PN0_/D
   reset-paths: PASS

It was seen to fail with the clear-to-output arcs left off, when neither
synchronizer reaches an output or a data input, and with the AHB-Lite
output delay raised from 4.5 to 8.5 ns (-2.230 ns at ``s_ahb_hrdata[10]``).

5. Not checked
==============

Nothing of R33 went through sign-off, the hand-off views or the own
checks. Its figures at global route are the flow's own.
