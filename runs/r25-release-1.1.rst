=====================================================
R25 make signoff and release of release 1.1
=====================================================

1. Run
======

``make signoff RECORD=--record`` ran in a clean clone of commit 1571b03,
with an empty build folder, on 15 cores, and ``make release`` followed on
the databases that it built. Both revisions were built side by side, A on
8 threads and B on 6. The flows took 2 hours 4 minutes, and the whole run
3 hours 11 minutes.

.. code-block:: text

   SIGNOFF PASS dormer_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dormer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-a: 5 passed, 0 failed
   own-b: 5 passed, 0 failed
   pin-compare: identical, 245 pins with 300 shapes
   signoff: 7 passed, 0 failed

The ``record`` check had nothing to compare, since ``--record`` writes the
figures into runs/signoff.csv. ``frozen`` applies to revision B only, and
``rebuilt``, ``levels`` and ``faults`` to no check of this block.

2. Placement, clock tree and global routing
===========================================

The tie sharing gave the same counts as in R21 in both revisions.

.. code-block:: text

   Tie cells sg13g2_tiehi   5254 before,  657 after for  5254 loads (0 kept on ports),    33363 um2 freed
   Tie cells sg13g2_tielo    666 before,   84 after for   666 loads (0 kept on ports),     4224 um2 freed

These are revision A's lines. Revision B has one tiehi load more. The
test clock chain of the specification, section 12.3, took seven buffers in
revision A, as in R24, and four in revision B.

.. code-block:: text

   Test mode means before the chain: clk_core 2.576, hclk registers 1.883 ns
   Test mode means after 7 buffers: clk_core 2.576, hclk registers 2.593 ns
   Test mode means before the chain: clk_core 2.711, hclk registers 2.292 ns
   Test mode means after 4 buffers: clk_core 2.711, hclk registers 2.710 ns

Global routing ended without overflow in both revisions. The following table
gives the figures after the size recovery at the end of that stage.

=====================================  ==============================  ==============================
Figure at global routing, R25          Revision A                      Revision B
=====================================  ==============================  ==============================
Buffers taken back after the tree      321                             354
Standard cells after size recovery     741,652 µm² (-691 µm²)          753,263 µm² (-978 µm²)
Utilization                            51.80%                          52.61%
Wire length, global route              3,140,193 µm                    3,164,767 µm
Setup, flow estimate                   +0.101 ns                       +0.084 ns
Hold, flow estimate                    +0.050 ns                       +0.050 ns
Walker loop                            +0.148 ns                       +0.084 ns
=====================================  ==============================  ==============================

3. Repair loop
==============

Revision A met in its third round and revision B in its fourth.

=====  ================================================  ================================================
Round  Revision A, verdict on the input                  Revision B, verdict on the input
=====  ================================================  ================================================
1      setup -0.835 ns, hold -0.057, slew 2, load 2      setup -1.406 ns, hold -0.068, slew 4, load 2
2      setup -0.018 ns, hold +0.040                      setup -0.133 ns, hold +0.032
3      met, setup +0.082 ns, hold +0.051                 setup -0.811 ns, hold +0.051
4                                                        met, setup +0.056 ns, hold +0.051
=====  ================================================  ================================================

The walker loop read -0.781 ns in revision A's first round and -0.824 ns in
revision B's, and +0.290 ns and +0.254 ns in the rounds that met. Revision
B's third-round input missed at 94 endpoints in the scan controller, led by
``u_scan.start_dir[0]``, after the second round's detailed routing had
changed nets that its repair touched. The third round sized four cells up
and met. The capacitance buffering of commit a331e8e acted in the first
round of each revision (two drivers each), and no round kept a capacitance
miss.

4. Release 1.0 and release 1.1
==============================

The following table compares the final databases of release 1.0, from
run R20, with those of release 1.1, from R25. Cells are counted by class on
the final database. Timing, power, wire length, static IR drop and the
clock slew and port register skew are sign-off's figures. Utilization,
idle power and the clock figures on the models' arcs come from the
project's own checks.

======================================  ===================  ===================  ===================  ===================
Figure                                  1.0, revision A      1.0, revision B      1.1, revision A      1.1, revision B
======================================  ===================  ===================  ===================  ===================
Die                                     1,820.16 x 1,213.38  1,820.16 x 1,213.38  1,769.28 x 1,179.36  1,769.28 x 1,179.36
Die area                                2,208,546 µm²        2,208,546 µm²        2,086,618 µm²        2,086,618 µm²
Tie cells                               5,920, 42,965 µm²    5,921, 42,972 µm²    741, 5,378 µm²       741, 5,378 µm²
Clock tree cells                        2,323, 102,305 µm²   2,323, 102,312 µm²   2,320, 102,452 µm²   2,380, 104,941 µm²
Hold delay cells                        715, 11,676 µm²      844, 13,782 µm²      664, 10,830 µm²      669, 10,925 µm²
Buffers                                 4,422, 35,312 µm²    4,412, 35,185 µm²    4,249, 33,804 µm²    4,293, 34,519 µm²
Inverters                               2,670, 14,789 µm²    2,697, 15,009 µm²    2,653, 14,688 µm²    2,692, 15,009 µm²
Flip-flops                              6,642, 421,797 µm²   6,658, 422,817 µm²   6,642, 421,821 µm²   6,658, 422,833 µm²
Antenna diodes                          111, 604 µm²         76, 414 µm²          161, 876 µm²         123, 670 µm²
Other logic                             16,893, 154,534 µm²  17,615, 162,721 µm²  16,893, 154,509 µm²  17,615, 162,685 µm²
Placed cells                            39,696               40,546               34,323               35,171
Standard-cell area                      783,982 µm²          795,212 µm²          744,358 µm²          756,959 µm²
Utilization                             50.62%               51.35%               51.99%               52.87%
Wire length, routed                     2,270,831 µm         2,316,483 µm         2,377,397 µm         2,396,473 µm
Setup, slow corner                      +0.038 ns            +0.059 ns            +0.082 ns            +0.056 ns
Hold, every mode and corner             +0.040 ns            +0.051 ns            +0.051 ns            +0.051 ns
Power, workload                         51.27 mW             51.12 mW             50.76 mW             51.89 mW
Idle share of standard-cell power       5.7%                 5.2%                 5.7%                 5.8%
Static IR drop, worst rail              0.051%               0.059%               0.053%               0.059%
Insertion on the arcs, slow             2.704 ns             2.936 ns             2.606 ns             2.737 ns
Skew on the arcs, slow                  0.528 ns             0.517 ns             0.468 ns             0.420 ns
Scan-mode clk_core spread, slow         0.779 ns             0.943 ns             0.468 ns             0.648 ns
Clock slew, typical                     108 ps               104 ps               94 ps                124 ps
Port register skew, worst               0.457 ns             0.586 ns             0.203 ns             0.173 ns
======================================  ===================  ===================  ===================  ===================

Tie sharing and the smaller outline account for the change. The tie cells
fell from 42,965 µm² to 5,378 µm² in revision A. The clock tree, the
flip-flops and the logic kept their area, so the outline's 121,928 µm² of
die area came out of empty core. The routed wire grew by 4.7% in revision A
and 3.5% in revision B, since the same nets now cross a denser core.
Revision B grew by 3,696 µm² from the size recovery to its final database,
which is 0.26 points of utilization, against the 1,586 µm² of R20 that the
outline's projection used. Its final 52.87% lies in the band of 52.3% to
53.0%.

5. Clocks
=========

The clock report judged the insertion and skew limits on the ``clk_core``
arcs of the hand-off models that R25 built, and its own sink arrivals
agreed with the arcs within 0.005 ns at every corner in both revisions.
The following table gives its figures with the hold slack of the scan
modes from sign-off. Scan capture gave the same hold slack as scan shift
to within 0.0001 ns.

==========  ===========  ========  =============  ===============  ===============
Revision,   Insertion    Skew      Scan spread    Scan spread      Hold, scan
corner                             (no limit)     latest sink      shift
==========  ===========  ========  =============  ===============  ===============
A slow      2.606 ns     0.468 ns  0.468 ns       2.581 ns         +0.178 ns
A typical   1.677 ns     0.297 ns  0.297 ns       1.649 ns         +0.115 ns
A fast      1.138 ns     0.197 ns  0.197 ns       1.131 ns         +0.051 ns
B slow      2.737 ns     0.420 ns  0.648 ns       2.939 ns         +0.223 ns
B typical   1.767 ns     0.266 ns  0.370 ns       1.852 ns         +0.124 ns
B fast      1.208 ns     0.181 ns  0.217 ns       1.249 ns         +0.051 ns
==========  ===========  ========  =============  ===============  ===============

In revision A the ``hclk`` registers now lie inside the ``clk_core``
spread in test mode, so the scan spread equals the functional skew. In
revision B two ``hclk`` registers of the configuration crossing arrive
late in test mode, ``u_cdc_config.primed`` at 2.939 ns and
``u_cdc_config.held_data[4]`` at 2.759 ns at the slow corner, since they
sit late in the ``hclk`` tree itself (its functional arcs span 1.272 to
1.805 ns). Neither is a port register, and the scan spread has no limit.
Sign-off's port register skew in the scan modes, which failed at 0.645 ns
in R23, read 0.203 ns in revision A and 0.173 ns in revision B.

6. Hand-off views, pins and own checks
======================================

``make handoff`` built the views of both revisions from their final
databases, each corner's Liberty in a session of its own, and the abstract
check passed on both. The pin comparison found the two revisions' LEF
abstracts identical, with 245 pins and 300 pin shapes (release 1.0: 302).
The scan shift of all eight chains and the four-state run on the final
netlist passed in both revisions. Revision A's chains hold 830 to 831
flip-flops and revision B's 832 to 833.

7. Release
==========

``make release`` ran sign-off with the release bars on R25's databases at
commit 1571b03, with an empty pending list.
Both revisions passed, and the ``record`` check now compared each figure
with the values that the sign-off step had recorded.

.. code-block:: text

   SIGNOFF PASS dormer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dormer_revb: 31 passed; not applicable: rebuilt, levels, faults

The release run took 17 minutes.

8. Not run and not checked
==========================

* R25 is one run. Its flows did not run a second time from another clone,
  as R20 repeated R19.
* The picture runs/r25-routed.png shows revision A's final database only.
* Revision B's ``hclk`` tree spreads by 0.533 ns at the slow corner on its
  own arcs. Sign-off's port register skew of ``hclk`` passes at 0.151 ns,
  and the specification sets no skew limit on ``hclk``. The latest sink,
  ``u_cdc_config.primed``, was traced after the run. It lies behind the
  leaf clock gate of revision B's configuration crossing, about 350 µm
  from the gate's tree, and three ``sg13g2_buf_8`` repeaters that the
  repair at placement put on the gated clock net before the tree existed
  carry its clock there. The flow holds clock nets out of repair only
  from the clock tree on, and the change to hold them from placement on
  was not made in release 1.1.
