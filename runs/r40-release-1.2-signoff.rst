==========================================
R40 release 1.2 signed off
==========================================

1. Run
======

R40 is ``make signoff RECORD=--record`` from a clean clone of commit
620fced, which starts every scan chain on a ``clk_core`` flip-flop (run
R38). The flows ran side by side on eight and six threads on 15 cores.
Revision A's chains already started on ``clk_core`` flip-flops, and its
stages equal those of R38 line for line, up to the routed loop's verdicts.
In revision B chain 7 now starts on ``u_scan.pending[34]`` in place of
``u_cdc_status.destination_data[20]``, so its placement and every later
stage differ from R38's.

2. Clock tree stage
===================

The tree stage's figures of both revisions are the following, read with
the flow's late derate of 1.05.

.. code-block:: text

   revision A
   Delay buffers ahead of leaf gates removed: 72, latest sink 3.200 ns
   Delay buffers on late sinks' paths removed: 6, sinks left above 2.90 ns: 277
   Chain buffers taken out once placed: 4
   Early sink buffers inserted: 138
   Test mode after 4 buffers: means clk_core 2.744, hclk registers 2.732 ns, spread 0.448 ns
   Clock spread functional slow  rise 0.448 ns, 2.575 at u_scan.row[3]$_DFFE_PN0P_/CLK to 3.024 at u_readout.line[123]$_DFFE_PP_/CLK
   Clock delay buffers inserted: 35

   revision B
   Delay buffers ahead of leaf gates removed: 0, latest sink 2.974 ns
   Delay buffers on late sinks' paths removed: 2, sinks left above 2.90 ns: 0
   Chain buffers taken out once placed: 3
   Early sink buffers inserted: 83
   Test mode after 0 buffers: means clk_core 2.666, hclk registers 2.735 ns, spread 0.462 ns
   Early sink buffers for the scan modes: 2
   Clock spread scan       slow  rise 0.450 ns, 2.462 at u_scan.entry_address[72]$_DFF_P_/CLK to 2.911 at u_regs.irq_status[1]$_DFF_PN0_/CLK
   Clock spread scan       slow  fall 0.601 ns, 2.458 at u_loader.store_data[50]$_DFFE_PP_/CLK to 3.059 at u_regs.irq_status[1]$_DFF_PN0_/CLK
   Clock spread functional slow  fall 0.447 ns, 2.458 at u_loader.store_data[50]$_DFFE_PP_/CLK to 2.905 at u_readout.done$_DFF_PN0_/CLK
   Clock delay buffers inserted: 43

3. Global route and routed loop
===============================

.. code-block:: text

   revision A  Recovery after: 692685 um2 of standard cells (-1559 um2), setup 0.059 ns, hold 0.043 ns
   revision B  Recovery after: 706647 um2 of standard cells (-1972 um2), setup 0.112 ns, hold 0.024 ns

The routed loop met in round 4 in both revisions.

.. code-block:: text

   revision A  round 1 repaired setup -0.625 ns, hold -0.047 ns, slew 2
               round 2 repaired setup -0.034 ns, hold  0.043 ns, slew 1
               round 3 repaired setup -0.032 ns, hold  0.053 ns
               round 4 met      setup  0.003 ns, hold  0.053 ns
   revision B  round 1 repaired setup -0.550 ns, hold -0.032 ns, slew 1, clock slew 9
               round 2 repaired setup -0.048 ns, hold  0.006 ns
               round 3 repaired setup -0.037 ns, hold  0.050 ns
               round 4 met      setup  0.029 ns, hold  0.050 ns

4. Sign-off
===========

Both revisions passed sign-off.

.. code-block:: text

   SIGNOFF PASS dormer_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dormer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The following table gives sign-off's figures of both revisions.

.. list-table:: Sign-off figures, R40
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack
     - +0.003 ns
     - +0.029 ns
   * - Hold slack
     - +0.045 ns
     - +0.042 ns
   * - Clock slew
     - 139 ps
     - 117 ps
   * - Port register skew
     - 0.210 ns
     - 0.321 ns
   * - Placed cells
     - 34,978
     - 36,012
   * - Power, workload window
     - 38.57 mW
     - 39.79 mW
   * - Clock power
     - 11.67 mW
     - 12.67 mW
   * - Static drop
     - 0.051%
     - 0.055%
   * - Wire
     - 2,366,798 µm
     - 2,412,012 µm
   * - Region cycles, bench
     - 2,231
     - 2,231
   * - Mutants killed
     - 26 of 30, control 18 of 20
     - 26 of 30, control 18 of 20

5. Own checks
=============

The clock report passed in both revisions at every corner. Its figures are
the hand-off models' clock tree path arcs, the larger of the two edges,
without derate and without a driver at the clock port.

.. list-table:: Clock report, R40
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Insertion delay, slow, typical, fast
     - 2.822, 1.763, 1.168 ns
     - 2.760, 1.744, 1.160 ns
   * - Skew, slow, typical, fast
     - 0.511, 0.316, 0.203 ns
     - 0.548, 0.346, 0.229 ns
   * - Scan-mode spread, slow, typical, fast
     - 0.511, 0.316, 0.201 ns
     - 0.527, 0.323, 0.221 ns

Utilization read 51.21% in revision A and 52.21% in revision B against the
limit of 53%. Idle power read 1.659 mW of 31.070 mW (5.3%) in revision A
and 2.219 mW of 32.311 mW (6.9%) in revision B against the limit of 15%,
and the clock inventory passed in both. Scan shift passed eight chains of 831 to 832 flip-flops in
revision A and of 833 to 834 in revision B, and the four-state check passed
in both.

The pin comparison found the two revisions identical, 245 pins with 299
shapes. ``make signoff`` ended with ``signoff: 4 passed, 1 failed``, the
failed step being the own checks, after 10,147 s, of which the flows took
6,222 s. The ``reset-paths`` check passed revision A and failed revision B.

.. code-block:: text

   revision A  u_hclk_crossing_reset    60 endpoints, worst slack +1.842 ns at s_ahb_hrdata[10]
   revision A  u_core_crossing_reset    25 endpoints, worst slack +4.541 ns at u_sequencer.store_tail[0]$_DFF_PN0_/D
   revision B  u_hclk_crossing_reset    58 endpoints, worst slack -0.619 ns at s_ahb_hrdata[1]
   revision B  u_core_crossing_reset    28 endpoints, worst slack +2.710 ns at u_cdc_events.g_event[0].u_toggle_sync.first_stage$_DFF_PN0_/D

In revision B the output of ``u_hclk_crossing_reset`` reaches the clear
pins of the status crossing's held word through eleven ``sg13g2_buf_1``
wire repeaters (2.7 ns) and a ``sg13g2_dlygate4sd3_1`` that placement's
repair put on the net (0.905 ns), and the cleared word
``u_cdc_status.destination_data[51]`` then reaches ``s_ahb_hrdata[1]``
at 8.009 ns against the 7.390 ns that the output budget of 4.5 ns leaves.
The flow times these paths nowhere, because static timing leaves the
clear-to-output arcs out, so neither placement's repair nor the routed loop
sees them. Revision A's net is shorter, and the same kind of path meets
by 1.842 ns.

6. Release bars
===============

``make release`` ran on R40's databases beside its own checks and took
985 s. Both revisions passed sign-off with the release bars.

.. code-block:: text

   SIGNOFF PASS dormer_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dormer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
