=============================================
R37 latest-sink cap at the tree stage
=============================================

1. Run
======

R37 is a set of clock tree stages (``do-4_1_cts do-4_cts``, four threads)
on the placed databases of run R36, with the flow of commit 8086a2a.
Revision A ran twice, first with a version of the cap that stopped at the
latest sink when its path had no delay buffer, then with the rule as
committed. Revision B ran once, and the difference between the two
versions does not reach it, since none of its sinks lay above the cap.
Revision A's second tree stage then went on through global and detailed
routing (``do-5_1_grt do-5_2_route``, four threads) and was extracted with
the routed loop's extraction, without the loop itself.

2. Cause in R36
===============

Revision A of run R36 read 3.121 ns of ``clk_core`` insertion delay on its
routed database, at the slow corner, without derate and without a driver at
the clock port. The tree stage's databases of R36 were timed again on
estimated parasitics with the same settings, and each branch's latest sink
was compared with the routed one. The branches with balancing chains ended
the stage later than the balancing had measured them, by up to 0.2 ns in
the walker branches, because the chain buffers stood at their gate's
location until the legalizer moved them apart. Routing then moved the
walker branches' sinks up to 0.18 ns later again. The table gives the
latest sink of each branch without derate, at the end of the tree stage
and on the routed database.

.. list-table:: Latest sink of each branch in R36, revision A, slow corner (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Branch
     - End of tree stage
     - Routed
     - Sinks above 3.0 ns routed
   * - control
     - 2.926
     - 2.997
     - 0
   * - descent
     - 2.960
     - 2.984
     - 0
   * - readout
     - 2.913
     - 2.959
     - 0
   * - walker 0
     - 2.976
     - 3.025
     - 47
   * - walker 1
     - 2.897
     - 3.024
     - 7
   * - walker 3
     - 2.956
     - 3.133
     - 12

The remaining branches stayed below 2.96 ns routed.

3. Results
==========

The table compares the tree stage of R36 with that of R37 on the same
placements. The stage's own figures carry the flow's late derate of 1.05.

.. list-table:: Tree stage, R36 and R37
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - A, R36
     - A, R37
     - B, R36
     - B, R37
   * - Delay buffers on late sinks' paths removed
     - n/a
     - 6
     - n/a
     - 0
   * - Chain buffers
     - 48
     - 35
     - 47
     - 44
   * - Chain buffers taken out once legalized
     - n/a
     - 4
     - n/a
     - 3
   * - Early-sink buffers, func
     - 403
     - 138
     - 39
     - 37
   * - Early-sink buffers, scan modes
     - 0
     - 0
     - 1,002
     - 37
   * - Latest sink at the stage
     - 3.099
     - 3.024
     - 2.868
     - 2.879
   * - Latest sink without derate, end of stage
     - 2.976
     - 2.880
     - n/a
     - n/a

In revision A the late sinks of the control and descent branches lost six
delay buffers. The readout branch's latest sink, ``u_readout.line[123]``,
has no delay buffer on its path and stayed at 3.024 ns with the derate,
2.880 ns without it. The first version of the rule stopped there after
three buffers, with the descent branch at 3.002 ns. The walker branches
ended the stage between 2.654 and 2.754 ns without derate, against 2.875
to 2.976 ns in R36.

Revision B's spread in the scan modes at the slow corner was 0.450 ns on
the rising edge and 0.674 ns on the falling edge, where
``u_cdc_status.u_request_sync.first_stage`` arrives at 3.139 ns. Judged on
both edges in R36, that register set the threshold for 1,002 ``clk_core``
nets.

.. code-block:: text

   A  Delay buffers on late sinks' paths removed: 6, sinks left above 2.90 ns: 277
   A  Chain buffers taken out once placed: 4
   A  Early sink buffers inserted: 138
   A  Test mode after 4 buffers: means clk_core 2.744, hclk registers 2.732 ns, spread 0.448 ns
   A  Clock spread functional slow  rise 0.448 ns, 2.575 at u_scan.row[3]$_DFFE_PN0P_/CLK to 3.024 at u_readout.line[123]$_DFFE_PP_/CLK
   B  Chain buffers taken out once placed: 3
   B  Early sink buffers for the scan modes: 37
   B  Clock spread scan       slow  rise 0.450 ns, 2.530 at u_readout.line[52]$_DFFE_PP_/CLK to 2.980 at u_cdc_status.u_request_sync.first_stage$_DFF_PN0_/CLK
   B  Clock spread functional slow  fall 0.414 ns, 2.465 at u_readout.beat[1]$_DFFE_PN0P_/CLK to 2.879 at u_readout.done$_DFF_PN0_/CLK

The walker loop after the tree read +0.143 ns in revision A (R36
+0.157 ns) and +0.555 ns in revision B (R36 +0.610 ns).

4. Routed revision A
====================

At global route revision A held 692,685 µm² of standard cells after the
area recovery, with setup at +0.059 ns and hold at +0.043 ns in the flow's
own report. On the routed and extracted database the latest ``clk_core``
sink arrived at 2.864 ns at the slow corner, without derate and without a
driver at the clock port, at ``u_readout.line[123]``, and no sink arrived
after 2.95 ns. R36's routed database read 3.121 ns on the same placement.
The routed loop, the hand-off models' arcs and sign-off are not part of
this run.
