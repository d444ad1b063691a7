==============================================
R41 crossing clear arcs in the flow
==============================================

1. Run
======

R41 is ``make signoff RECORD=--record`` from a clean clone of commit
d9a33d4, whose flow times the clear-to-output arcs of the crossing
registers from the clock tree stage on (specification, section 12.4). A
first start from commit 4915f37 stopped in the floorplan stage after 79 s.
That stage reads the constraints before the scan replacement makes new
register instances, and the constraints that it wrote held
``set_false_path -through`` with empty pin lists, which the next stage
refused. Commit d9a33d4 runs the section only once the tree is built. The
flows ran side by side on eight and six threads on 15 cores and took
6,979 s. Every stage up to placement equals R40's, and so do the tree
stage's figures of both revisions, since the tree is built and balanced
before the first repair that sees the arcs.

A trial of revision B's tree and global routing stages on R40's placed
database (four threads) gave the same databases as R41. After the tree
stage's repair the path from ``u_hclk_crossing_reset`` to
``s_ahb_hrdata[1]`` had +0.87 ns of slack on estimated wires, with the
placement buffer on the reset net at sg13g2_buf_8 and the wire repeaters
at sg13g2_buf_2, and +0.36 ns after global routing and the area recovery.

2. Global route and routed loop
===============================

.. code-block:: text

   revision A  Recovery after: 692596 um2 of standard cells (-1773 um2), setup 0.094 ns, hold 0.039 ns
   revision B  Recovery after: 707346 um2 of standard cells (-2166 um2), setup 0.101 ns, hold 0.050 ns

Revision B's loop met in round 2 and revision A's in round 5.

.. code-block:: text

   revision A  round 1 repaired setup -0.449 ns, hold -0.069 ns, slew 1, capacitance 1, clock slew 9
               round 2 repaired setup -0.127 ns, hold  0.041 ns, slew 1
               round 3 repaired setup -0.024 ns, hold  0.041 ns
               round 4 repaired setup -0.000 ns, hold  0.051 ns
               round 5 met      setup  0.011 ns, hold  0.051 ns
   revision B  round 1 repaired setup -0.637 ns, hold -0.029 ns, clock slew 15
               round 2 met      setup  0.091 ns, hold  0.035 ns

3. Sign-off
===========

Revision B passed sign-off and revision A failed one item of the
electrical check.

.. code-block:: text

   SIGNOFF PASS dormer_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL dormer (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store.u_buffer_0.u_macro/A_DOUT[50] 64.14 fF (at most 64)

The net of that SRAM output carried 0.061508 pF of wire in both the loop's
slow-corner extraction and sign-off's, so the two saw the same load. The
loop's verdict took the timer's violation count, and that count and the
timer's list of violators both passed over the 0.14 fF miss, while the
timer's full report of the check listed the pin with a slack of
-0.0001 pF. Commit 13fef91 reads the misses from the full report.

The following table gives sign-off's figures of both revisions.

.. list-table:: Sign-off figures, R41
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack
     - +0.011 ns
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
     - 34,994
     - 36,048
   * - Power, workload window
     - 38.57 mW
     - 39.76 mW
   * - Static drop
     - 0.050%
     - 0.053%

4. Own checks
=============

Every own check passed in both revisions, and the pin comparison found
the two revisions identical. ``make signoff`` ended with ``signoff: 4
passed, 1 failed`` after 10,927 s, the failed step being sign-off. The
crossing reset paths met in both revisions.

.. code-block:: text

   revision A  u_hclk_crossing_reset    60 endpoints, worst slack +1.835 ns at s_ahb_hrdata[9]
   revision A  u_core_crossing_reset    25 endpoints, worst slack +4.435 ns at u_sequencer.store_tail[0]$_DFF_PN0_/D
   revision B  u_hclk_crossing_reset    58 endpoints, worst slack +0.108 ns at s_ahb_hrdata[1]
   revision B  u_core_crossing_reset    28 endpoints, worst slack +2.684 ns at u_cdc_events.g_event[0].u_toggle_sync.first_stage$_DFF_PN0_/D

Utilization read 51.22% in revision A and 52.26% in revision B. Idle power read 1.645 of 31.069 mW
(5.3%) in revision A and 2.210 of 32.278 mW (6.8%) in revision B.
