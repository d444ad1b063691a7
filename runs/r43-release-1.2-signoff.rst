==============================================
R43 release 1.2 with the loop's limit reading
==============================================

1. Run
======

R43 is ``make signoff RECORD=--record`` of commit 13fef91, which reads the
routed loop's slew and capacitance misses from the timer's full report by
the sign of their slack (specification, section 12.5). It ran in a copy of
run R41's folder, a clean clone of commit d9a33d4, brought to 13fef91 by
``git pull``. Between the two commits only the routed loop's script and
files outside the flow changed, so ``make`` kept every stage up to
detailed routing and rebuilt the routed loop of both revisions, the final
stage, sign-off, the hand-off views and the own checks. The new test
script's date was set back to keep revision B's patched copy of the RTL,
whose content it does not change. The flows' part took 2,177 s.

2. Routed loop
==============

Revision B's loop took the same two rounds as in R41, and its final
database is identical to R41's (equal DEF and netlist). Revision A's first
round now counted two capacitance misses where R41's count gave one, its
rounds took another course from there, and it met in round 4.

.. code-block:: text

   revision A  round 1 repaired setup -0.449 ns, hold -0.069 ns, slew 1, capacitance 2, clock slew 9
               round 2 repaired setup -0.102 ns, hold  0.040 ns, slew 1
               round 3 repaired setup -0.024 ns, hold  0.043 ns
               round 4 met      setup  0.006 ns, hold  0.051 ns
   revision B  round 1 repaired setup -0.637 ns, hold -0.029 ns, clock slew 15
               round 2 met      setup  0.091 ns, hold  0.035 ns

3. Sign-off
===========

Both revisions passed sign-off.

.. code-block:: text

   SIGNOFF PASS dormer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dormer_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The following table gives sign-off's figures of both revisions.

.. list-table:: Sign-off figures, R43
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack
     - +0.006 ns
     - +0.091 ns
   * - Hold slack
     - +0.038 ns
     - +0.035 ns
   * - Clock slew
     - 126 ps
     - 128 ps
   * - Port register skew
     - 0.181 ns
     - 0.301 ns
   * - Placed cells
     - 34,995
     - 36,048
   * - Standard-cell area
     - 694,389 µm²
     - 708,465 µm²
   * - Power, workload window
     - 38.57 mW
     - 39.76 mW
   * - Clock power
     - 11.68 mW
     - 12.64 mW
   * - Static drop
     - 0.050%
     - 0.053%
   * - Wire
     - 2,368,850 µm
     - 2,410,514 µm
   * - Region cycles, bench
     - 2,231
     - 2,231
   * - Mutants killed
     - 26 of 30, control 18 of 20
     - 26 of 30, control 18 of 20

4. Own checks
=============

Every own check passed in both revisions. The clock report's figures are
the hand-off models' clock tree path arcs, the larger of the two edges,
without derate and without a driver at the clock port.

.. list-table:: Clock report, R43
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Insertion delay, slow, typical, fast
     - 2.800, 1.753, 1.163 ns
     - 2.757, 1.742, 1.162 ns
   * - Skew, slow, typical, fast
     - 0.489, 0.303, 0.196 ns
     - 0.541, 0.341, 0.228 ns
   * - Scan-mode spread, slow, typical, fast
     - 0.489, 0.302, 0.184 ns
     - 0.524, 0.319, 0.210 ns

Utilization read 51.22% in revision A and 52.26% in revision B against the
limit of 53%. Idle power read 1.645 of 31.071 mW (5.3%) in revision A and
2.210 of 32.278 mW (6.8%) in revision B against the limit of 15%, and the
clock inventory passed in both, with 2,397 and 2,459 cells on the clock
nets. Scan shift passed eight chains of 831 to 832 flip-flops in revision A
and of 833 to 834 in revision B, and the four-state check passed in both.
The crossing reset paths met in both revisions.

.. code-block:: text

   revision A  u_hclk_crossing_reset    60 endpoints, worst slack +1.838 ns at s_ahb_hrdata[9]
   revision A  u_core_crossing_reset    25 endpoints, worst slack +4.435 ns at u_sequencer.store_tail[0]$_DFF_PN0_/D
   revision B  u_hclk_crossing_reset    58 endpoints, worst slack +0.108 ns at s_ahb_hrdata[1]
   revision B  u_core_crossing_reset    28 endpoints, worst slack +2.684 ns at u_cdc_events.g_event[0].u_toggle_sync.first_stage$_DFF_PN0_/D

The pin comparison found the two revisions identical, 245 pins with 299
shapes. ``make signoff`` ended with ``signoff: 5 passed, 0 failed`` after
6,796 s.

5. Release bars
===============

``make release`` ran on R43's databases beside its own checks and took
1,294 s. Both revisions passed sign-off with the release bars.

.. code-block:: text

   SIGNOFF PASS dormer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dormer_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

6. Conclusion
=============

Release 1.2 passes sign-off, the release bars and every own check in both
revisions on the databases of commit 13fef91. The stages up to detailed
routing come from R41's clean clone of d9a33d4, whose inputs to those
stages equal 13fef91's. A run of 13fef91 or later from a clean checkout has
not been made.
