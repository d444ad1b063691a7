==========================================
R36 release 1.2 with the RTL changes
==========================================

1. Run
======

R36 is ``make signoff RECORD=--record`` from a clean clone of commit
7bb855c, the first complete build of release 1.2 with the pass limit of
1,024, the crossing resets entered on each half's own clock, and the tree
stage's rule that takes out the tree builder's delay buffers ahead of leaf
gates when the tree's latest sink lies above the insertion limit (runs R33
to R35). The flows ran side by side on eight and six threads on 15 cores.
Neither revision reached a final database. Revision B's routed loop
repeated one unrepairable path, and revision A's loop missed in each of
its five rounds, by 0.008 ns in the fifth, while its routed clock latency
stood above the insertion limit. The run was left to go on when this record was written,
and the session's end stops it, so it has no sign-off, views or own
checks.

2. Clock tree stage
===================

Revision A's tree lay above the insertion limit after sizing, so its 72
delay buffers ahead of leaf gates came out, and the tree stage ended with
its latest sink at 3.099 ns. Revision B's lay below it and kept its tree,
which is R33's.

.. code-block:: text

   revision A
   Delay buffers ahead of leaf gates removed: 72, latest sink 3.200 ns
   Early sink buffers inserted: 403
   Test mode after 4 buffers: means clk_core 2.811, hclk registers 2.731 ns, spread 0.450 ns
   Clock spread functional slow  fall 0.450 ns, 2.649 at u_readout.line[158]$_DFFE_PP_/CLK to 3.099 at u_descent.u_classify.half[27]$_DFF_P_/CLK
   Clock spread scan       slow  fall 0.450 ns, 2.649 at u_readout.line[158]$_DFFE_PP_/CLK to 3.099 at u_descent.u_classify.half[27]$_DFF_P_/CLK
   Clock delay buffers inserted: 48

   revision B
   Delay buffers ahead of leaf gates removed: 0, latest sink 2.890 ns
   Early sink buffers inserted: 39
   Test mode after 0 buffers: means clk_core 2.685, hclk registers 2.794 ns, spread 0.696 ns
   Early sink buffers for the scan modes: 1002
   Clock spread functional slow  rise 0.231 ns, 2.636 at u_walker[0].u_stack.u_macro/A_CLK to 2.867 at u_sequencer.region_cycles[8]$_DFFE_PN0P_/CLK
   Clock spread scan       slow  fall 0.486 ns, 2.652 at u_readout.line[624]$_DFFE_PP_/CLK to 3.138 at u_cdc_status.u_request_sync.first_stage$_DFF_PN0_/CLK
   Clock delay buffers inserted: 47

3. Routed latency of revision A
===============================

Timed on the routed loop's first extraction at the slow corner, without
derate and without a driver at the clock port, revision A's latest
``clk_core`` sink still lay above 3.0 ns, later than in R33, although the
tree stage had put it 0.10 ns earlier.

.. code-block:: text

   3.121 u_walker[3].u_stack.u_macro/A_CLK          (later edge)
   3.027 u_walker[0].top_address[2]$_DFFE_PN0P_/CLK
   sinks above 3.1 ns: 1, above 3.0 ns: 85, above 2.9 ns: 748

The latest sink is the clock pin of walker 3's stack SRAM. Its path runs
through the balancing chain of five ``sg13g2_buf_2`` that step 5 put after
walker 3's root gate (0.53 ns), six delay buffers of the tree builder with
no leaf gate behind them, and a repeater that drives 0.186 pF of routed
wire. The chains of step 5 raise the walker branches to the tree's latest
sink as estimated at the tree stage, and the routed wires then add more to
those branches than to the branch that set the estimate. The rule of R33 to
R35 lowered the estimated latest sink but not the routed one.

4. Routed loop
==============

The loop's verdicts on its extracted inputs were the following.

.. code-block:: text

   revision A  ECO input missed: setup -0.488 ns, hold -0.059 ns, slew 1, capacitance 0, clock slew 2
   revision A  ECO input missed: setup -0.046 ns, hold 0.036 ns, slew 0, capacitance 0, clock slew 0
   revision A  ECO input missed: setup -0.049 ns, hold 0.051 ns, slew 3, capacitance 0, clock slew 0
   revision A  ECO input missed: setup -0.045 ns, hold 0.050 ns, slew 0, capacitance 0, clock slew 0
   revision A  ECO input missed: setup -0.008 ns, hold 0.051 ns, slew 0, capacitance 0, clock slew 0
   revision B  ECO input missed: setup -0.725 ns, hold -0.016 ns, slew 1, capacitance 0, clock slew 19
   revision B  ECO input missed: setup -0.729 ns, hold 0.049 ns, slew 0, capacitance 0, clock slew 0
   revision B  ECO input missed: setup -0.728 ns, hold 0.047 ns, slew 0, capacitance 0, clock slew 0

Revision B's worst path runs from ``scan_in[7]`` into
``u_cdc_status.destination_data[20]``, an ``hclk`` register at the start of
scan chain 7, which no repair can shorten. The scan inputs count from
``clk_core``, so the flow's own mode, with ``test_mode`` free, timed the
path under the 8 ns crossing bound into ``hclk``.

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk_core)
   Endpoint: u_cdc_status.destination_data[20]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by hclk)
             2.629 ^ u_descent.arrive_slot[2]$_DFF_P_/CLK  (reference of the scan inputs)
             5.000   input external delay
             8.075 v u_cdc_status.destination_data[20]$_DFFE_PN0P_/SCD
             8.000   max_delay
            -0.391   slack (VIOLATED)

No sign-off mode has that path: in ``func`` the scan enable holds the scan
input out, and in the scan modes the register takes ``clk_core`` within the
tester's 20 ns cycle. R33's revision B, whose placement R36 repeats,
read the same path at -0.725 ns in its first round. Commit 3bdc361 bounds the scan inputs into
the ``hclk`` registers by 16 ns in the flow's mode, as the bus inputs into
them over ``clk_core`` are bounded. Re-timed with it, R36's first routed
input of revision B meets on that path by 7.61 ns (2.06 ns against
``clk_core``), and its worst setup is +0.029 ns.

5. Next step
============

Release 1.2 needs another ``make signoff`` from commit 3bdc361 or later,
and revision A's insertion delay needs a change of the tree stage first.
Routed, 85 of revision A's sinks lie above 3.0 ns, most of them walker
registers whose branches the balancing chains raised to the estimated
latest sink. Holding the chains of step 5 and the ceiling of step 6 below
the insertion limit, less the growth that routing adds to the chains'
branches, is the change that this run points to. It has not been tried.
