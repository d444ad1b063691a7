===============================================
R47 routed repair loop with the SRAM pin diodes
===============================================

1. Run
======

R47 is ``make signoff RECORD=--record`` of commit f711a7b from a clean
clone with an empty build folder, started on both revisions side by side
with the flow's thread counts (eight for revision A, six for revision B).
It was the first build of the flow that takes the SRAM pin diodes off their
nets during the repairs (specification, section 12.8) from synthesis on.
Both routed repair loops stopped converging, for two causes that section 4
gives, and R47 was stopped in revision A's sixth round and revision B's
fifth. It wrote no final database, and sign-off, the hand-off views and the
own checks did not run. ``make signoff`` ended with "signoff: 0 passed, 5
failed" after 16,002 s.

2. Stages up to detailed routing
================================

The placed and tree databases of both revisions are byte-identical to those
of run R45, whose commit had the same stages up to the tree. The global
routing stage repeated R46's figures, given in the following table from the
stage's log.

.. list-table:: Global routing stage of R47
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Revision A
     - Revision B
   * - Diodes kept, moved to another pin, added, removed
     - 1,514, 12, 2, 2
     - 1,518, 10, 0, 0
   * - Farthest diode from an SRAM input, from a gate
     - 75.3 µm, 14.5 µm
     - 77.5 µm, 13.7 µm
   * - Standard cells before and after the recovery
     - 702,686 and 701,003 µm²
     - 717,711 and 715,596 µm²
   * - Setup and hold after the recovery (flow's estimate)
     - +0.089 ns, +0.006 ns
     - +0.082 ns, +0.026 ns
   * - Diodes of the stage's antenna repair
     - 70
     - 33

Detailed routing ended with no routing violation and no antenna violation
in either revision.

3. Routed repair loop
=====================

The inputs of the rounds read as follows, from each round's verdict on its
extracted input.

.. code-block:: text

   revision A  round 1 setup -0.441 ns, hold -0.055 ns, slew 26, clock slew 9
               round 2 setup -0.009 ns, hold  0.034 ns, slew 9
               round 3 setup  0.053 ns, hold  0.048 ns, slew 11
               round 4 setup -0.008 ns, hold  0.044 ns, slew 3
               round 5 setup  0.044 ns, hold  0.050 ns, slew 1
               round 6 setup  0.034 ns, hold  0.050 ns, slew 1
   revision B  round 1 setup -0.723 ns, hold -0.029 ns, slew 15, clock slew 17
               round 2 setup -0.025 ns, hold  0.038 ns, slew 15
               round 3 setup -0.045 ns, hold  0.042 ns, slew 8
               round 4 setup  0.059 ns, hold  0.051 ns, slew 9

Only the first rounds found nets over the fanout limit, 7 in revision A and
1 in revision B (R45: 12 and 10), and no round placed a new SRAM pin diode,
so the mend that R46 first ran held. The slew misses that were read out lie
at SRAM inputs. Round 3 of revision A read bank 0's mask pins
``A_BM[5]`` to ``A_BM[12]`` at 0.753 ns against 0.595 ns at the slow
corner, on one net that an ``sg13g2_buf_1`` drives with eight SRAM pins,
eight diodes and 0.089 pF. Round 4 read bank 2's ``A_BM[13]`` to
``A_BM[15]`` at 0.619 ns, on a net whose ``sg13g2_buf_2`` stands 250 µm
from the pins (0.125 pF of wire), where round 3 had read 0.556 ns. Rounds 5
and 6 read walker 2's stack enable ``A_MEN`` at 0.597 ns.

4. Causes
=========

The repairs of a round run with the diodes off their nets, so they read
each net into an SRAM without the diodes' pins, 1.2 fF each at the slow
corner. On bank 0's net above, the net's load fell from 0.089 to 0.078 pF
with the diodes off. The round's verdict times the nets with the diodes on,
and the check after ``repair_design``, which puts a buffer beside the
driver of each net still over a limit, times them with the diodes off. In
revision A's fifth round the verdict found ``A_MEN`` over the limit and the
check found no pin, so the round changed no net. Revision B's fourth round
found 9 pins over the slew limit and buffered none of them. Neither loop
could then reach a met verdict.

A round found the nets that it touched by each instance's master and
place. The setup repair also swaps the pins of a gate, which changes two
nets and neither of those. Revision A's fifth round swapped the ``A`` and
``B`` pins of ``_25501_`` (``sg13g2_nand3_1``) and then routed no net, so
the routed wires of ``_03663_`` and ``_03664_`` still reached the pins
that they had left. No check ran on that database. The setup repairs of
R47's rounds swapped pins on up to 15 instances a round.

5. Mend
=======

Commit 316544d makes a round buffer, beside its driver, each net that its
own verdict found over the slew or capacitance limit as well as each net
that the check after ``repair_design`` finds, and counts an instance as
touched when the net of any of its pins changed. Specification sections
12.5 and 12.8 describe both.

6. Trial of the mend (R48)
==========================

R48 ran the routed loop of commit 316544d on R47's routed databases of both
revisions, in a folder of its own and with the flow's thread counts. It was
stopped when this record was written, in revision A's fourth round and
revision B's second. The inputs of its rounds read as follows.

.. code-block:: text

   revision A  round 1 setup -0.441 ns, hold -0.055 ns, slew 26, clock slew 9
               round 2 setup -0.163 ns, hold  0.035 ns, slew 2, capacitance 1
               round 3 setup  0.052 ns, hold  0.019 ns, slew 1
               round 4 setup  0.040 ns, hold  0.049 ns, slew 4
   revision B  round 1 setup -0.723 ns, hold -0.029 ns, slew 15, clock slew 17
               round 2 setup -0.066 ns, hold  0.038 ns, slew 4

The first round's input of each revision is R47's. The rounds buffered the
nets of their verdicts' misses: revision A's third round one net beside its
driver and revision B's second round four. The first rounds routed again
922 nets in revision A and 661 in revision B, against 420 and 444 in R47,
because every net of an instance with a pin on a new net counts as touched.
Revision A's first round took 38 minutes from its input to its routed
output, against 21 in R47. Revision A's second round read 0.163 ns short of
setup at ``u_walker[3].current_address[3]`` on the walker loop, where R47's
read 0.009 ns. The trial shows that the rounds now act on every miss of
their verdict. It does not show that the loops reach a met verdict, since
revision A's fourth round still found four pins over the slew limit.
