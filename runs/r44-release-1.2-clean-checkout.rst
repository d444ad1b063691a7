==============================================
R44 release 1.2 from a clean checkout
==============================================

1. Run
======

R44 is ``make signoff RECORD=--record`` from a clean clone of commit
5f3ea91, followed by ``make release`` on its databases. Commit 5f3ea91 has
the same flow, constraints, RTL and patch as commit 13fef91, whose run R43
rebuilt only the routed loop and the later steps in a copy of run R41's
folder. R44 built every stage from an empty build folder with the thread
counts that the flow pins.

The following table gives the time of each step of ``make signoff``. The
release run started once the sign-off step had ended and ran beside the own
checks.

.. list-table:: Steps of R44
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Result
     - Time
   * - Flows of both revisions
     - pass
     - 6,571 s
   * - Sign-off of both revisions
     - pass
     - 2,579 s
   * - Hand-off views
     - pass
     - 211 s
   * - Own checks
     - pass
     - 1,570 s
   * - Pin comparison
     - pass
     - 0 s
   * - ``make signoff`` in all
     - ``signoff: 5 passed, 0 failed``
     - 10,931 s
   * - ``make release``
     - SIGNOFF PASS in both revisions
     - 1,233 s

2. Stages against R43
=====================

Every stage repeated the databases of runs R41 and R43. The floorplan,
placement and clock tree databases are byte-identical to R41's. The global
route database differs from R41's in its file only, and the DEF and netlist
written from both are identical, as are the routing guides. The routed loop
took the same rounds as in R43.

.. code-block:: text

   revision A  round 1 repaired setup -0.449 ns, hold -0.069 ns, slew 1, capacitance 2, clock slew 9
               round 2 repaired setup -0.102 ns, hold  0.040 ns, slew 1
               round 3 repaired setup -0.024 ns, hold  0.043 ns
               round 4 met      setup  0.006 ns, hold  0.051 ns
   revision B  round 1 repaired setup -0.637 ns, hold -0.029 ns, clock slew 15
               round 2 met      setup  0.091 ns, hold  0.035 ns

The final DEF and netlist of both revisions are byte-identical to R43's,
the parasitics differ in their date line only, and ``strmcmp`` found the
hand-off GDS of each revision equal to R43's. The LEF abstracts, the
netlists, the Liberty models of the three corners and the constraints of
the three modes in both hand-off folders are byte-identical to R43's.

3. Sign-off
===========

Both revisions passed sign-off.

.. code-block:: text

   SIGNOFF PASS dormer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dormer_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Each figure of sign-off's report equals R43's in both revisions, except the
time of the RTL simulation. The record that ``--record`` wrote equals the
committed runs/signoff.csv. The main figures, revision A against revision
B, are setup +0.006 and +0.091 ns, hold +0.038 and +0.035 ns, clock slew
126 and 128 ps, port register skew 0.181 and 0.301 ns, 34,995 and 36,048
placed cells, 38.57 and 39.76 mW on the workload window and a static drop
of 0.050% and 0.053%.

4. Own checks
=============

Every own check passed in both revisions, and each log equals R43's apart
from paths and times. The clock report read an insertion delay of 2.800 ns
(A) and 2.757 ns (B) at the slow corner, a skew of 0.489 and 0.541 ns and a
scan-mode spread of 0.489 and 0.524 ns. Utilization read 51.22% and 52.26%,
and idle power 5.3% and 6.8% of the busy window's. The crossing reset paths
met in both revisions.

.. code-block:: text

   revision A  u_hclk_crossing_reset    60 endpoints, worst slack +1.838 ns at s_ahb_hrdata[9]
   revision A  u_core_crossing_reset    25 endpoints, worst slack +4.435 ns at u_sequencer.store_tail[0]$_DFF_PN0_/D
   revision B  u_hclk_crossing_reset    58 endpoints, worst slack +0.108 ns at s_ahb_hrdata[1]
   revision B  u_core_crossing_reset    28 endpoints, worst slack +2.684 ns at u_cdc_events.g_event[0].u_toggle_sync.first_stage$_DFF_PN0_/D

The pin comparison found the two revisions identical, 245 pins with 299
shapes.

5. Release bars
===============

Both revisions passed sign-off with the release bars.

.. code-block:: text

   SIGNOFF PASS dormer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dormer_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

6. Conclusion
=============

Release 1.2 builds from a clean checkout of commit 5f3ea91 and passes
sign-off, the release bars and every own check in both revisions. Its
databases and hand-off views are those of run R43, so the figures that the
documents give from R43 hold for R44 unchanged. The routed picture of R43
shows R44's layout as well.
