=============================================
R38 release 1.2 with the capped clock tree
=============================================

1. Run
======

R38 is ``make signoff RECORD=--record`` from a clean clone of commit
8086a2a, which caps the tree stage's latest sink, measures the balancing
chains again once legalized and judges the scan modes on the rising edge
(run R37). The flows ran side by side on eight and six threads and took
5,011 s. Sign-off passed revision A and failed revision B on one setup
path. The run was stopped during its own checks, after the hand-off views
were built, when the fix for revision B was committed, so its own checks
and pin comparison did not run.

2. Tree stage and routing
=========================

The tree stages equal those of R37 line for line, because the placements
equal R36's. At global route the area recovery left the following.

.. code-block:: text

   revision A  Recovery after: 692685 um2 of standard cells (-1559 um2), setup 0.059 ns, hold 0.043 ns
   revision B  Recovery after: 708861 um2 of standard cells (-497 um2), setup -0.093 ns, hold 0.050 ns

Revision B's standard cells stood 8,086 µm² below R36's at the same stage,
since its scan-mode early-sink step buffered 37 nets in place of 1,002.
The routed loop met in both revisions.

.. code-block:: text

   revision A  round 1 repaired setup -0.625 ns, hold -0.047 ns, slew 2
               round 2 repaired setup -0.034 ns, hold  0.043 ns, slew 1
               round 3 repaired setup -0.032 ns, hold  0.053 ns
               round 4 met      setup  0.003 ns, hold  0.053 ns
   revision B  round 1 repaired setup -0.345 ns, hold -0.115 ns
               round 2 met      setup  0.088 ns, hold  0.033 ns

3. Sign-off
===========

Revision A passed sign-off with 28 items passed. Revision B passed every
item except slack.

.. code-block:: text

   SIGNOFF PASS dormer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL dormer_revb (not signed off): 28 passed; failed: slack; not applicable: lock, rebuilt, levels, faults, record
   check slack  fail  setup/func/slow_1p08V_125C: -0.52528 ns (at least 0), scan_in[7] to u_cdc_status.destination_data[20]$_DFFE_PN0P_/SCD; 1 of 13916 endpoints miss

The failing path starts at ``scan_in[7]``, whose input delay counts 5.0 ns
from the ``clk_core`` reference register (2.605 ns), and ends at the scan
data pin of the first flip-flop of revision B's chain 7, an ``hclk``
register of the status crossing. In ``func`` the path falls under the
crossing bound of 8 ns, which leaves no room for the input buffer and the
wire to the register.

The following table gives sign-off's figures of both revisions.

.. list-table:: Sign-off figures, R38
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack
     - +0.003 ns
     - −0.525 ns
   * - Hold slack
     - +0.045 ns
     - +0.033 ns
   * - Clock slew
     - 139 ps
     - 115 ps
   * - Port register skew
     - 0.210 ns
     - 0.194 ns
   * - Placed cells
     - 34,978
     - 36,022
   * - Power, workload window
     - 38.57 mW
     - 39.79 mW
   * - Clock power
     - 11.67 mW
     - 12.65 mW
   * - Static drop
     - 0.051%
     - 0.054%
   * - Wire
     - 2,366,798 µm
     - 2,409,722 µm

4. Fix
======

A bound of 16 ns in ``func`` on the scan inputs into the ``hclk``
registers, as the flow's own mode has, made the path meet on R38's
databases (setup +0.087 ns in revision B), but sign-off's constraint check
failed it: ``limits/func: set_max_delay: 16 (at most 8)``. That change
(commit 6415ac5) was reverted, and run R39, started from it, was stopped
during its tree stage. Commit 620fced instead starts each chain on a
``clk_core`` flip-flop, as each chain already ends on one. In revision B
chain 7 now starts on ``u_scan.pending[34]`` (run R40). Revision A's chains already
started on ``clk_core`` flip-flops, so its netlist and layout stay those of
R38.
