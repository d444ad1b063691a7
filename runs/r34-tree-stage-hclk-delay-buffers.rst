=================================================
R34 tree stage without the hclk delay buffers
=================================================

1. Run
======

R34 is ``make signoff RECORD=--record`` from a clean clone of commit
5a983e0, the first with the rule of commit 714f6d9, which takes out the
tree builder's delay buffers ahead of leaf gates (run R33, section 3). It
was stopped 30 minutes in, when revision B's tree stage had failed.

2. Tree stages
==============

Revision A's tree stage repeated R33's trial of the rule: 76 delay buffers
taken out, the latest sink at 3.099 ns and both spreads within 0.6 ns.
Revision B's stopped in its early-sink step.

.. code-block:: text

   revision A  Delay buffers ahead of leaf gates removed: 76
   revision A  Clock spread functional slow  fall 0.450 ns, 2.649 at u_readout.line[158]$_DFFE_PP_/CLK to 3.099 at u_descent.u_classify.half[27]$_DFF_P_/CLK
   revision A  Clock spread scan       slow  rise 0.512 ns, 2.540 at u_regs.access_offset[1]$_DFFE_PN0P_/CLK to 3.052 at u_cdc_events.g_event[1].u_acknowledge_sync.data_out$_DFF_PN0_/CLK
   revision B  Delay buffers ahead of leaf gates removed: 93
   revision B  Early hclk sink pass 1: 27 nets buffered, 0 buffers raised, 0 taken out again
   revision B  Early hclk sink pass 6: 11 nets buffered, 0 buffers raised, 0 taken out again
   revision B  [ERROR FLW-0958] 1 hclk nets still carry sinks more than 0.45 ns early after 6 passes

The rule had matched every delay buffer named for ``clk_core`` with a leaf
gate behind it, and the tree builder names the delay buffers of the
``hclk`` tree for ``clk_core`` too, because the test clock multiplexer
passes ``clk_core`` to it when ``test_mode`` is free. Counted on R33's
clock tree databases by the root of their branch, 15 of revision B's 93
buffers and 4 of revision A's 76 lay in the ``hclk`` tree. Without them
the ``hclk`` registers spread so far that each of six passes of the
early-sink step left early sinks. In R33, whose ``hclk`` tree kept them,
revision B needed two passes.

3. Fix
======

Commit 346d276 takes out a delay buffer only when every sink behind it
lies in a ``clk_core`` root gate's branch. On R33's clock tree databases
it selects 72 buffers in revision A and 78 in revision B, and none in the
``hclk`` tree.
