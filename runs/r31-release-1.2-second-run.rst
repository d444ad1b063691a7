=====================================================
R31 second make signoff of release 1.2
=====================================================

1. Run
======

R31 is ``make signoff RECORD=--record`` from a clean clone of commit
3acd95a, which ends every scan chain on a ``clk_core`` flip-flop and has
the routed loop read clock pin slew (run R30, section 4). It was stopped
before its sign-off of revision B had ended, because revision A's routed
loop failed and the session ended, so it has no sign-off figures.

2. Scan chains
==============

Both revisions' chains ended on ``clk_core`` flip-flops, with 114 ``hclk``
flip-flops left out of the ends in revision A and 122 in revision B.

.. code-block:: text

   Scan chain ends: 114 hclk flip-flops left out
   Scan chain ends: 122 hclk flip-flops left out
   Scan chain 2 ends on u_walker\[2\].read_count\[3\]$_DFFE_PN0P_ from chain 1

3. Routed loop
==============

The loop's clock slew step buffered six clock pins of revision A in its
first round and one of revision B in its second, and no later input had a
clock pin over 140 ps. Revision B met in round 3. Revision A reached no
met verdict in five rounds, which failed its flow.

.. code-block:: text

   revision A  eco round 1: repaired setup -0.445 ns, hold 0.025 ns, slew 1, capacitance 1, clock slew 6
   revision A  eco round 2: repaired setup 0.026 ns, hold 0.043 ns, slew 0, capacitance 1, clock slew 0
   revision A  eco round 3: repaired setup 0.017 ns, hold 0.044 ns, slew 0, capacitance 1, clock slew 0
   revision A  eco round 4: repaired setup 0.030 ns, hold 0.054 ns, slew 0, capacitance 1, clock slew 0
   revision A  eco round 5: repaired setup 0.019 ns, hold 0.054 ns, slew 0, capacitance 1, clock slew 0
   revision B  eco round 1: repaired setup -0.975 ns, hold -0.080 ns, slew 1, capacitance 0, clock slew 0
   revision B  eco round 2: repaired setup 0.020 ns, hold 0.046 ns, slew 0, capacitance 0, clock slew 1
   revision B  eco round 3: met setup 0.046 ns, hold 0.051 ns, slew 0, capacitance 0, clock slew 0

The capacitance miss of revision A's rounds 2 to 5 is an SRAM data output
at the typical corner.

.. code-block:: text

   Pin                                     Limit      Cap    Slack
   ---------------------------------------------------------------
   u_walker[0].u_stack.u_macro/A_DOUT[10]    0.064    0.067   -0.003 (VIOLATED)

The loop puts a buffer beside the driver of a net still over its limit, but
it passed over macro drivers, since it placed the buffer at the driver's
origin, and the electrical repair left the net as it was. Each round
counted the net as buffered and routed nothing for it. Commit 35ca6b3
places the buffer at a macro driver's pin.

4. Repair of the macro driver
=============================

The routed loop of commit 35ca6b3, with the buffer at the pin, was run on
revision A's fifth input. Its first round buffered the SRAM
output, and the second round's input met.

.. code-block:: text

   round 1: repaired setup 0.019 ns, hold 0.054 ns, slew 0, capacitance 1, clock slew 0
   round 2: met setup 0.024 ns, hold 0.054 ns, slew 0, capacitance 0, clock slew 0

5. What stays open after R31
============================

Release 1.2 needs a full ``make signoff`` and ``make release`` from the
commit that carries the macro driver repair. The setup slack of revision A
on R31's loop inputs stayed between +0.017 and +0.030 ns, below R30's
+0.059 ns, after the clock slew step delayed six register clocks.
