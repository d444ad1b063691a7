=============================================
R35 delay-buffer rule in revision B
=============================================

1. Run
======

R35 is ``make signoff RECORD=--record`` from a clean clone of commit
346d276, which takes out the tree builder's delay buffers ahead of leaf
gates in the ``clk_core`` branches only (run R34). It was stopped 33
minutes in, during revision B's tree stage.

2. Tree stages
==============

Revision A's tree stage passed, with its latest sink at 3.099 ns and both
spreads at 0.450 ns.

.. code-block:: text

   revision A  Delay buffers ahead of leaf gates removed: 72
   revision A  Clock spread functional slow  fall 0.450 ns, 2.649 at u_readout.line[158]$_DFFE_PP_/CLK to 3.099 at u_descent.u_classify.half[27]$_DFF_P_/CLK
   revision A  Clock spread scan       slow  fall 0.450 ns, 2.649 at u_readout.line[158]$_DFFE_PP_/CLK to 3.099 at u_descent.u_classify.half[27]$_DFF_P_/CLK

In revision B the rule took out 78 buffers, although its latest sink lay
at 2.890 ns, below the insertion limit, so the rule gained nothing there.
The ``clk_core`` sinks came earlier against the ``hclk`` registers in test
mode, and the early-sink step of the scan modes buffered far more nets than
in R33, which has the same placement.

.. code-block:: text

   R35 revision B  Early sink buffers inserted: 554
   R35 revision B  Test mode after 0 buffers: means clk_core 2.630, hclk registers 2.794 ns, spread 0.698 ns
   R35 revision B  Early clk_core sink pass 1: 1020 nets buffered, 44 buffers raised, 9 taken out again
   R35 revision B  Early clk_core sink pass 2: 664 nets buffered, 33 buffers raised, 4 taken out again
   R33 revision B  Early sink buffers inserted: 39
   R33 revision B  Early clk_core sink pass 1: 744 nets buffered, 24 buffers raised, 4 taken out again
   R33 revision B  Early clk_core sink pass 2: 252 nets buffered, 6 buffers raised, 1 taken out again

R33's revision B already stood 6,985 µm² above R30's at global route,
near the utilization limit of 53%, so the run was stopped.

3. Fix
======

Commit 7bb855c runs the rule only when the tree's latest sink, measured
after the tree's sizing, lies above the insertion limit of 3.0 ns
(``CLOCK_INSERTION_MAX``). Revision A, at 3.200 ns, takes out its 72
buffers as in R35, and revision B, at 2.890 ns, keeps the tree of R33.
