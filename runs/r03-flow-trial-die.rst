=====================================================
R03 Flow, trial die 1,620 x 1,080 um
=====================================================

1. Run
======

The flow (``make synth floorplan place cts route``) ran on a copy of the RTL taken during the
first integration, between commits 5d1c4ff and aefa98b, on the plan's trial die of
1,620 x 1,080 um with the core 30 um inside it. Eight OpenROAD threads were used.

2. Results
==========

The stages gave the following figures.

================================  ==============================================
Figure                            Value
================================  ==============================================
Synthesized cells                 28,710 (19,361 logic without buffers, 6,553 flip-flops, 118 clock gates)
Placed cells                      36,331 (39,728 after the clock tree)
Utilization, plan's definition    60.1% placed, 70.7% after the clock tree
Scan                              6,553 flip-flops in eight chains of 819 and 820
clk_core after tree and repair    WNS -1.238 ns, TNS -398.6 ns, 898 failing endpoints
hclk after tree and repair        WNS 0.000 ns
Hold after the tree               +0.04 ns at the slow and fast corners
clk_core insertion and skew       2.49 to 3.53 ns, skew 1.04 ns
Global route                      no overflow on the first pass, congestion after repair
================================  ==============================================

The timing report grouped the failing endpoints by unit.

::

    Failing endpoints by unit
         22  worst   -1.238 ns  u_scan -> u_walker[0]
         38  worst   -1.132 ns  u_scan -> u_walker[3]
          8  worst   -1.039 ns  u_walker[3] -> top
        562  worst   -0.792 ns  u_banks -> u_scan
        115  worst   -0.611 ns  top -> u_readout
         32  worst   -0.583 ns  u_descent -> u_descent

The router's own line after the repair reroute was this.

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

3. Diagnosis and fix
====================

The scan handed a start to a walker through the queue's drop compare, about 45 logic levels
before repair. The scan now offers each start from a register (commit daa62d9). The tready
path of the label stream drove the load enable of 256 output flip-flops; the readout now holds
a four-entry circular buffer, so tready reaches only its control. Utilization is 60% where the
plan expected 49% for revision A, because 6,553 scan flip-flops take 416,000 um2, mostly in the
descent's line and window buffers and the readout's label line buffer. The outline is therefore
derived from the measured area (R06). The congestion sits in the crossbar channel and at the
mouth of the stack row. The picture after the clock tree is ``r03-trial-die-cts.png``.

4. Not run
==========

Detailed routing, antenna repair, extraction and every sign-off check after placement were not
run on this database.
