=====================================================
R24 trial of the test clock path
=====================================================

1. Run
======

R23's sign-off of revision A failed the port register skew of the scan
modes. Commit 1571b03 adds a chain of the tree's buffer, sg13g2_buf_16,
ahead of the test clock multiplexer's ``clk_core`` input (specification,
section 12.3, step 6). R24 ran the clock tree stage of that commit,
``make cts NUM_CORES=4``, on revision A's placement from R22, in a build
folder of its own. Placement does not read the changed file, so R24's clock
tree is the one that a clean checkout of 1571b03 builds on that placement.

2. Cause
========

Sign-off reported the miss at the slow corner of both scan modes.

.. code-block:: text

   port_skew/scan_shift/slow_1p08V_125C/clk_core  fail
   0.64491 ns (at most 0.6), u_cdc_status.destination_data[31]$_DFFE_PN0P_/CLK at 1.736, mean 2.381; 85 of 251 port registers over

In the scan modes the multiplexer puts the ``hclk`` registers on
``clk_core``. Their path runs from the port through two of the tree's
upper buffers and two repair buffers to the multiplexer, and then through
the ``hclk`` tree. The ``clk_core`` registers lie behind the root gates,
their drive buffers and the balancing chains, so the ``hclk`` registers
arrive earlier by most of that depth. The multiplexer's ``clk_core`` input
is used only in test mode, so a delay there moves no functional clock.

3. Result
=========

The balancing step measures both means with ``test_mode`` held at 1 by
case analysis and adds one buffer at a time at the multiplexer.

.. code-block:: text

   Test mode means before the chain: clk_core 2.576, hclk registers 1.883 ns
   Test mode means after 7 buffers: clk_core 2.576, hclk registers 2.593 ns

The following table compares the stage's log of R22, from the same
placement without the chain, with R24's.

=====================================  ===============  ===============
Figure after the clock tree stage      R22              R24
=====================================  ===============  ===============
Test clock chain buffers               none             7
Hold endpoints before repair           451              397
Hold buffers inserted                  558              454
Walker loop                            +0.196 ns        +0.196 ns
=====================================  ===============  ===============

The chain takes about a hundred hold buffers out of the tree stage's
repair, because the shift paths from the ``hclk`` registers into the
``clk_core`` registers no longer launch early. The walker loop, which lies
wholly in ``clk_core``, is unchanged. The port register skew itself is
judged by sign-off on the routed database only, which R25 does.
