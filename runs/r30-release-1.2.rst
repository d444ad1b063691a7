=====================================================
R30 release 1.2
=====================================================

1. Run
======

R30 is ``make signoff RECORD=--record`` from a clean clone of commit
0c07f4c, both revisions from synthesis to sign-off in release 1.2's
outline of 290 rows by 3,489 sites (1,735.20 x 1,156.68 µm), on 15 cores.
The flows took 1 h 13 min, side by side on eight and six threads,
sign-off 31 min, the hand-off views 3 min and the own checks 22 min, 2 h 3
min in all. It ended with the following lines.

.. code-block:: text

   SIGNOFF FAIL dormer (not signed off): 26 passed; failed: crossings, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dormer_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own-a: 6 passed, 0 failed
   own-b: 6 passed, 0 failed
   signoff: 4 passed, 1 failed

Revision B is signed off on R30's database. Revision A failed two items,
which section 4 gives, so release 1.2 is not released and ``make release``
did not run.

A first attempt from commit f834065 was stopped in revision A's first
routed round, after its tree stage had put an SRAM clock pin of revision B
0.23 ns after every other sink (run R29, section 4). Commit 0c07f4c mends
the tree stage only, and R30 started again from synthesis.

2. Clock tree stage
===================

Both tree stages passed every bound. The spreads are estimates on the
later edge at the slow corner.

.. code-block:: text

   revision A
   Clock buffers after sizing 1212 cluster buffers and setting 145 delay buffers: 2186, 39944 um2, sg13g2_buf_16 205 sg13g2_buf_2 991 sg13g2_buf_4 187 sg13g2_buf_8 803
   Early sink buffers inserted: 156
   Early sink buffers for the scan modes: 319
   Clock spread scan       slow  fall 0.450 ns, 2.657 at u_readout.line[498]$_DFFE_PP_/CLK to 3.107 at u_regs.control_enable$_DFFE_PN0P_/CLK
   Clock spread functional slow  rise 0.422 ns, 2.607 at u_walker[3].label[0]$_DFFE_PN0P_/CLK to 3.029 at u_cdc_events.g_event[0].u_acknowledge_sync.data_out$_DFF_PN0_/CLK
   Clock delay buffers inserted: 59
   Walker loop after the tree: 0.438 ns, u_walker[1].state[0]$_DFFE_PN0P_/Q -> u_walker[3].read_count[10]$_DFFE_PN0P_/D

   revision B
   Clock buffers after sizing 1221 cluster buffers and setting 150 delay buffers: 2173, 39525 um2, sg13g2_buf_16 203 sg13g2_buf_2 1007 sg13g2_buf_4 169 sg13g2_buf_8 794
   Early sink buffers inserted: 41
   Early clk_core sink pass 1: 436 nets buffered, 28 buffers raised, 7 taken out again
   Early clk_core sinks left without a buffer, since none fits below the latest: 33
   Early sink buffers for the scan modes: 544
   Clock spread scan       slow  fall 0.480 ns, 2.510 at u_store.u_buffer_0.u_macro/A_CLK to 2.990 at u_cdc_events.g_event[2].u_toggle_sync.first_stage$_DFF_PN0_/CLK
   Clock spread functional slow  rise 0.291 ns, 2.446 at u_store.u_buffer_0.u_macro/A_CLK to 2.737 at u_descent.u_window.current[120]$_DFFE_PP_/CLK
   Clock delay buffers inserted: 46
   Walker loop after the tree: 0.172 ns, u_walker[1].state[0]$_DFFE_PN0P_/Q -> u_walker[3].current_address[7]$_DFFE_PN0P_/D

The clock inventory on the stages' databases counted 50,382 µm² of clock
cells in revision A and 51,309 µm² in revision B. The stages' clock group
estimates at the typical corner with default activity were 10.6 and
10.9 mW.

3. Global route and routed repair
=================================

Global routing ended without overflow in both revisions. The size
recovery took back 1,758 µm² in revision A and 2,518 µm² in revision B.

.. code-block:: text

   revision A  Recovery after: 700449 um2 of standard cells (-1758 um2), setup 0.081 ns, hold 0.051 ns
   revision B  Recovery after: 709962 um2 of standard cells (-2518 um2), setup 0.107 ns, hold 0.050 ns

The routed loop met in round 3 in revision A and in round 2 in revision B.
No round stopped on RSZ-0074, and no round needed the fall-back without
buffering.

.. code-block:: text

   revision A  eco round 1: repaired setup -0.498 ns, hold -0.088 ns, slew 0, capacitance 0
   revision A  eco round 2: repaired setup 0.061 ns, hold 0.045 ns, slew 1, capacitance 0
   revision A  eco round 3: met setup 0.059 ns, hold 0.052 ns, slew 0, capacitance 0
   revision B  eco round 1: repaired setup -0.975 ns, hold -0.080 ns, slew 1, capacitance 0
   revision B  eco round 2: met setup 0.020 ns, hold 0.046 ns, slew 0, capacitance 0

The final databases hold the following standard-cell area. Revision B lies
inside the band of 52.3% to 53.0%, so the outline derived in R27 stands.

.. code-block:: text

   revision A  standard cells          701596 um2   35644 instances
   revision A  utilization pass 51.75% against a limit of 53%
   revision B  standard cells          711297 um2   36487 instances
   revision B  utilization pass 52.47% against a limit of 53%

The growth from the size recovery at global route to the final database
was 1,147 µm² in revision A and 1,335 µm² in revision B, against 3,696 µm²
in release 1.1's revision B (R25) and 719 µm² in R28's trial.

4. Sign-off of revision A
=========================

Two items of revision A failed.

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 393 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc_status.destination_data[11] (hclk) to scan_out[6] (clk_core).
   FAIL  clocks       15 of 18 items passed, 650 s
           fail slew/func/typ_1p20V_25C: 157.28 ps (at most 150), u_walker[1].overflow_address[0]$_DFFE_PN0P_/CLK; 1 of 6642 pins over

The scan stitching ended chain 6 on an ``hclk`` register, so in ``func``
an ``hclk`` register drives ``scan_out[6]``, whose budget counts from
``clk_core``. The stitching looked only for a flip-flop with a reset of its
own, and release 1.1's placements had never put an ``hclk`` register at a
chain's end. Commit 3acd95a ends every chain on a ``clk_core`` flip-flop.
Stitched again on R30's floorplan of revision A, chain 6 ends on
``u_cdc_status.held_data[11]``, a register of the core side, and the 114
``hclk`` flip-flops are left out of the ends.

The clock pin ``u_walker[1].overflow_address[0]`` hangs at the far end of a
leaf net of 0.161 pF driven by a ``sg13g2_buf_8``. The driver's output
slew is 85 ps at the typical corner, and the wire brings it to 157 ps at
the pin. The tree stage had held every clock pin to 100 ps on estimated
wires. The routed loop did not read clock slew, because the constraints set
no clock transition. Commit 3acd95a makes the loop read every register and
SRAM clock pin at the typical corner against 140 ps and put a tree buffer
among the pins of a net over it. Run on the input of R30's met round of
revision A, the loop's first round found that one pin and buffered it, and
the second round's input met.

.. code-block:: text

   round 1: repaired setup 0.059 ns, hold 0.052 ns, slew 0, capacitance 0, clock slew 1
   round 2: met setup 0.055 ns, hold 0.052 ns, slew 0, capacitance 0, clock slew 0

Revision B's worst clock pin read 143 ps, inside the limit.

5. Figures
==========

The clock report judged the limits on the hand-off models' arcs at three
corners, and the own checks passed in both revisions.

.. code-block:: text

   revision A
   clock slow func pass model insertion 2.862 ns (limit 3.0), skew 0.484 ns (limit 0.6), sinks within 0.005 ns of the arcs
   clock slow scan_shift pass spread 0.561 ns (limit 0.6) over 6652 sinks, latest 2.911 ns, earliest 2.350 ns
   idle power pass idle 2.748 mW, busy 33.472 mW, ratio 8.2% (limit 15%)
   clock inventory pass 2892 cells driving clock nets, 50382 um2, clock group busy 14.254 mW, idle 2.225 mW
   scan-shift: PASS, 8 chains of 830 to 831 flip-flops, 6642 in all, 37 s

   revision B
   clock slow func pass model insertion 2.662 ns (limit 3.0), skew 0.442 ns (limit 0.6), sinks within 0.005 ns of the arcs
   clock slow scan_shift pass spread 0.584 ns (limit 0.6) over 6668 sinks, latest 2.774 ns, earliest 2.189 ns
   idle power pass idle 1.792 mW, busy 33.487 mW, ratio 5.4% (limit 15%)
   clock inventory pass 2973 cells driving clock nets, 51309 um2, clock group busy 13.976 mW, idle 1.298 mW
   scan-shift: PASS, 8 chains of 832 to 833 flip-flops, 6658 in all, 33 s

   pin-compare: identical, 245 pins with 299 shapes

The following table compares release 1.1, as R26 rebuilt it with figures
equal to R25's, with R30. Power, slack, clock slew, port skew, drop and
wire length are sign-off's. The arcs are the ``clk_core`` arcs of the
hand-off models, latest and earliest sink, and the clock cells are the
clock inventory's.

.. list-table:: Release 1.1 (R25 and R26) against release 1.2 (R30)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Item
     - 1.1, A
     - 1.1, B
     - 1.2, A
     - 1.2, B
   * - Clock cells of both clocks
     - 2,320, 102,452 µm²
     - 2,380, 104,941 µm²
     - 2,892, 50,382 µm²
     - 2,973, 51,309 µm²
   * - Clock group, workload (sign-off)
     - 23.76 mW
     - 24.72 mW
     - 14.10 mW
     - 13.81 mW
   * - Block power, workload (sign-off)
     - 50.76 mW
     - 51.89 mW
     - 40.94 mW
     - 40.95 mW
   * - Idle standard-cell power, idle check
     - 2.479 mW, 5.7%
     - 2.585 mW, 5.8%
     - 2.748 mW, 8.2%
     - 1.792 mW, 5.4%
   * - Clock group in idle, idle check
     - 1.951 mW
     - 2.085 mW
     - 2.225 mW
     - 1.298 mW
   * - Arcs, slow, rise
     - 2.581 / 2.113 ns
     - 2.711 / 2.291 ns
     - 2.834 / 2.350 ns
     - 2.662 / 2.221 ns
   * - Arcs, slow, fall
     - 2.606 / 2.170 ns
     - 2.737 / 2.320 ns
     - 2.862 / 2.386 ns
     - 2.649 / 2.244 ns
   * - Arcs, typical, rise
     - 1.649 / 1.352 ns
     - 1.730 / 1.482 ns
     - 1.772 / 1.479 ns
     - 1.663 / 1.392 ns
   * - Arcs, typical, fall
     - 1.677 / 1.403 ns
     - 1.767 / 1.502 ns
     - 1.815 / 1.515 ns
     - 1.679 / 1.423 ns
   * - Arcs, fast, rise
     - 1.131 / 0.933 ns
     - 1.186 / 1.033 ns
     - 1.195 / 1.005 ns
     - 1.128 / 0.947 ns
   * - Arcs, fast, fall
     - 1.138 / 0.956 ns
     - 1.209 / 1.027 ns
     - 1.210 / 1.016 ns
     - 1.135 / 0.950 ns
   * - Insertion and skew, slow
     - 2.606, 0.468 ns
     - 2.737, 0.420 ns
     - 2.862, 0.484 ns
     - 2.662, 0.442 ns
   * - Spread in the scan modes, slow
     - 0.468 ns
     - 0.648 ns
     - 0.561 ns
     - 0.584 ns
   * - Clock slew, typical
     - 94 ps
     - 124 ps
     - 157 ps
     - 143 ps
   * - Setup, func, slow
     - +0.082 ns
     - +0.056 ns
     - +0.059 ns
     - +0.020 ns
   * - Hold, every mode and corner
     - +0.051 ns
     - +0.051 ns
     - +0.039 ns
     - +0.042 ns
   * - Port register skew
     - 0.202 ns
     - 0.173 ns
     - 0.352 ns
     - 0.212 ns
   * - Standard cells, final
     - 744,358 µm²
     - 756,959 µm²
     - 701,596 µm²
     - 711,297 µm²
   * - Utilization
     - 51.99%
     - 52.87%
     - 51.75%
     - 52.47%
   * - Placed cells
     - 34,323
     - 35,171
     - 35,644
     - 36,487
   * - Die
     - 2,086,618 µm²
     - 2,086,618 µm²
     - 2,007,071 µm²
     - 2,007,071 µm²
   * - Routed wire
     - 2,377,397 µm
     - 2,396,473 µm
     - 2,387,923 µm
     - 2,502,153 µm
   * - Static drop, worst rail
     - 0.053%
     - 0.059%
     - 0.053%
     - 0.051%

The clock inventory by role, revision A, is given below. Release 1.1's
cluster buffers took 53,026 µm² and release 1.2's take 7,775 µm², and
release 1.2 adds 475 early-sink buffers (4,609 µm²), 319 of them for the
scan modes.

.. code-block:: text

   clk_core, 6528 register and 10 SRAM clock pins
     role                      cells    area um2   input fF   busy mW   idle mW
     trunk                         6       163.3       60.9     0.124     0.124
     root gate                    11       339.3       55.5     0.041     0.023
     root gate driver             11       259.5       95.8     0.137     0.019
     balancing chain             202      3850.2     1378.3     1.383     0.349
     branch point buffer        1161     25717.3     9271.2     6.224     0.557
     repeater                     40      1008.8      363.9     0.557     0.159
     cluster buffer              749      7774.7     2278.4     2.529     0.026
     early-sink buffer           475      4608.6     1330.7     1.928     0.082
     leaf gate and clone         156      4811.8      786.6     0.389     0.036
     test clock chain              0         0.0        0.0     0.000     0.000
     total                      2811     48533.4    15621.2    13.311     1.375

   hclk, 114 register and 0 SRAM clock pins
     role                      cells    area um2   input fF   busy mW   idle mW
     test clock multiplexer        1        20.0        5.7     0.021     0.021
     hclk tree buffer             76      1705.5      616.5     0.818     0.817
     leaf gate and clone           4       123.4       20.2     0.010     0.010
     total                        81      1848.9      642.4     0.849     0.849

Revision A's idle power rose. Its ``clk_core`` tree draws 1.375 mW in idle
against release 1.1's 1.381 mW, but its ``hclk`` tree, which runs in idle,
holds 76 buffers against 54 and draws 0.849 mW against 0.566 mW. The tree
builder with the smaller tree buffer built the ``hclk`` tree deeper, and
repeaters of the tree buffer sit on its long wires.

6. Worst setup paths
====================

The five worst setup paths of ``func`` at the slow corner in sign-off's
report of each revision are these.

.. code-block:: text

   revision A
   +0.059  clk_core  u_banks.bank_read_data[59]$_DFF_P_ -> u_walker[1].state[2]$_DFFE_PN0P_
   +0.093  clk_core  u_banks.bank_read_data[13]$_DFF_P_ -> u_walker[3].read_count[10]$_DFFE_PN0P_
   +0.111  clk_core  u_banks.bank_read_data[13]$_DFF_P_ -> u_walker[3].read_count[7]$_DFFE_PN0P_
   +0.114  clk_core  u_banks.bank_read_data[60]$_DFF_P_ -> u_xbar.tag_read[0]$_DFF_PN0_
   +0.118  clk_core  u_banks.bank_read_data[44]$_DFF_P_ -> u_scan.entry_address[12]$_DFFE_PN_

   revision B
   +0.020  clk_core  u_scan.labeled_address[7]$_DFF_PN0_ -> u_scan.entry_address[49]$_DFFE_PN_
   +0.028  clk_core  u_scan.labeled_address[7]$_DFF_PN0_ -> u_scan.entry_address[52]$_DFFE_PN_
   +0.032  clk_core  u_scan.labeled_address[7]$_DFF_PN0_ -> u_scan.entry_address[53]$_DFFE_PN_
   +0.040  clk_core  u_scan.labeled_address[7]$_DFF_PN0_ -> u_scan.entry_address[51]$_DFFE_PN_
   +0.043  clk_core  u_scan.labeled_address[7]$_DFF_PN0_ -> u_scan.entry_address[45]$_DFFE_PN_

Revision A's worst paths start at bank registers whose clock an early-sink
buffer delays: ``u_banks.bank_read_data[59]`` is clocked at 2.789 ns
through ``clock_early_16219550``, and the walker register that captures it
earlier, so the early-sink step costs the walker loop what it gives the
spread. Revision B's worst path is 35 stages of the scan unit's logic, with
a ``sg13g2_buf_2`` fanout buffer driving 0.179 pF at 0.47 ns of slew. The
routed loop stops at its first met verdict, so the aim of +0.15 ns is not
reached in either revision.

7. What stays open after R30
============================

Revision A is to be built again with commit 3acd95a, whose two changes were
checked on R30's floorplan and on one routed round, not on a full run.
Revision A's idle power misses release 1.1's figure, and the scan modes'
spread leaves 0.039 ns and 0.016 ns to its limit. The setup aim is not
reached.
