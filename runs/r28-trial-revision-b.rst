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
