==============================================
R45 diodes at the SRAM pins
==============================================

1. Run
======

A check of release 1.2's GDS by the kit's antenna deck, with each
diffusion counted only from the metal that joins it and with the SRAMs'
own gates and wires, found one net over the rule in revision B: the route
to ``u_banks.u_bank_1.u_macro/A_ADDR[5]`` reached a cumulative ratio of 260
on Metal4 against 200. Sign-off's antenna check had passed it, since it
reads the SRAMs through their LEF, and so had the kit's deck, which counts
a driver that only a higher metal reaches.

Commit 8a39a13 gives every SRAM input and every gate that an SRAM output
drives an ``sg13g2_antennanp`` of its own (specification, section 12.8),
and adds that copy of the kit's deck to sign-off. R45 is ``make signoff
RECORD=--record`` of 8a39a13 in a clean clone of commit 0d493e6 that had
run synthesis, floorplan and placement of both revisions. Those stages are
the same in both commits, and the build reran every stage from the clock
tree on. R45 was stopped in the routed repair loop, in revision A's
seventh round and revision B's fifth, because neither loop converged.

2. Diodes and area
==================

Each revision took 1,528 diodes at the tree stage, one for each of the
1,292 SRAM inputs and the 236 gates on SRAM outputs. The following table
gives the diode figures of each stage.

.. list-table:: SRAM pin diodes in R45
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Diodes placed at the tree stage
     - 1,528
     - 1,528
   * - Farthest diode from an SRAM input, from a gate, tree stage
     - 77.5 µm, 11.7 µm
     - 77.5 µm, 11.7 µm
   * - Diodes added at global routing after its repairs
     - 20
     - 25
   * - Standard cells after the recovery at global routing
     - 700,874 µm²
     - 715,550 µm²
   * - The same in R41, without these diodes
     - 692,596 µm²
     - 707,346 µm²
   * - Diodes of the stage's antenna repair
     - 69
     - 42

The diodes take 8,317 µm², and revision B read 52.69% of utilization at the
tree stage against the limit of 53.0%.

3. Routed repair loop
=====================

Neither loop reached a met verdict. The inputs of the rounds read as
follows.

.. code-block:: text

   revision A  round 1 repaired setup -0.777 ns, hold -0.069 ns, capacitance 1
               round 2 repaired setup -0.028 ns, hold  0.046 ns, slew 6
               round 3 repaired setup -0.036 ns, hold  0.050 ns
               round 4 repaired setup -0.075 ns, hold  0.050 ns, slew 1
               round 5 repaired setup -0.199 ns, hold  0.050 ns
               round 6 repaired setup -0.437 ns, hold  0.049 ns
   revision B  round 1 repaired setup -0.524 ns, hold -0.015 ns, clock slew 17
               round 2 repaired setup -0.078 ns, hold  0.028 ns
               round 3 repaired setup -0.053 ns, hold  0.050 ns
               round 4 repaired setup -0.177 ns, hold  0.036 ns

In every round the repair found nets over the fanout limit of 8, and every
round then placed new diodes on SRAM pins, as the following table shows.

.. list-table:: Fanout repairs and new diodes in each round of R45
   :header-rows: 1
   :widths: 34 33 33

   * - Round
     - Revision A
     - Revision B
   * - 1
     - 12 nets, 10 diodes
     - 10 nets, 11 diodes
   * - 2
     - 3 nets, 6 diodes
     - 4 nets, 8 diodes
   * - 3
     - 3 nets, 6 diodes
     - 4 nets, 8 diodes
   * - 4
     - 3 nets, 6 diodes
     - 4 nets, 6 diodes
   * - 5
     - 2 nets, 4 diodes
     - not reached
   * - 6
     - 2 nets, 4 diodes
     - not reached

The worst path of revision A's fifth round shows the cause. It ends at the
mask pins ``A_BM[8]`` to ``A_BM[12]`` of bank 1, which one net drives, and
runs through a chain of six ``sg13g2_buf_1`` that the fanout repair had
built there, arriving at 11.301 ns against 11.101 ns.

.. code-block:: text

   fanout20936/X (sg13g2_buf_1)    7   0.041   0.270   0.411    9.298 ^
   place14818/X (sg13g2_buf_1)     2   0.029   0.193   0.319    9.617 ^
   fanout20931/X (sg13g2_buf_1)    8   0.054   0.345   0.403   10.020 ^
   fanout20930/X (sg13g2_buf_1)    3   0.018   0.128   0.289   10.308 ^
   fanout21175/X (sg13g2_buf_1)    3   0.017   0.122   0.211   10.520 ^
   fanout21221/X (sg13g2_buf_1)    3   0.021   0.147   0.229   10.748 ^
   fanout21228/X (sg13g2_buf_1)    3   0.016   0.112   0.212   10.960 ^
   fanout21232/X (sg13g2_buf_1)   10   0.046   0.297   0.336   11.296 ^
   u_banks.u_bank_1.u_macro/A_BM[12]                               11.301 ^

The repair counts a diode as a load, where sign-off's fanout limit leaves
antenna diodes aside. Five mask pins and their diodes make ten loads, so
the repair split the net and left some diodes behind the new buffer. The
diode step then gave the pins on the new net diodes of their own, which
broke the limit again in the next round. Each round added a buffer stage
ahead of the same pins, and the loops moved away from a met verdict.

4. Mend
=======

The global routing stage and each round of the routed repair now take the
diodes off their nets before their repairs and join them again after them
(specification, section 12.8). A pin takes back the diode of its own net,
else a free diode within reach, and diodes that no pin takes are removed.
A round of the routed repair routes again every net that a diode joined or
left.

The mend was tried on revision A's routed database of R45 with two rounds
of the routed repair (commit c67fbea, ``ECO_ROUNDS=2``). In the first round
the diode step kept 1,527 diodes, added one and removed 21 that no pin held
any more, and the repair found 5 nets over the fanout limit, against 12 in
R45's first round on the same input. The second round's input came close to
a met verdict, and its repair found no net over the fanout limit and placed
no diode.

.. list-table:: Second round of the routed repair, revision A
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R45
     - Trial of the mend
   * - Setup of the round's input
     - -0.028 ns
     - +0.008 ns
   * - Hold of the round's input
     - +0.046 ns
     - +0.017 ns
   * - Pins over the slew limit
     - 6
     - 1
   * - Nets over the fanout limit in the round's repair
     - 3
     - 0
   * - Diodes added, moved to another pin, removed
     - 6 added
     - 0, 3, 0
   * - Nets routed again
     - 44
     - 44

The trial stopped after its second round, as its round limit set, so its
loop reached no verdict.

Run R46 then ran ``make signoff RECORD=--record`` of commit 7236d89 in R45's
folder from the global routing stage on, on R45's tree databases, which
the commit leaves unchanged. Its global routing stage took the diodes off
before the stage's repairs and joined them again after the recovery, as
the following lines show. R46 did not get beyond detailed routing.

.. code-block:: text

   revision A  Macro diodes (grt): 1528 pins, 1514 kept, 12 moved to another pin, 2 added, 2 removed
               Recovery after: 701003 um2 of standard cells (-1684 um2), setup 0.089 ns, hold 0.006 ns
   revision B  Macro diodes (grt): 1528 pins, 1518 kept, 10 moved to another pin, 0 added, 0 removed
               Recovery after: 715596 um2 of standard cells (-2116 um2), setup 0.082 ns, hold 0.026 ns

5. Antenna deck on the routed layouts
=====================================

The routed databases of R45 before the repair loop, with their diodes,
were streamed to GDS by the flow's final stage, and the sign-off copy of
the antenna deck was run on each with two threads. Neither GDS had a
marker.

.. code-block:: text

   revision A  0 markers, 986 s
   revision B  0 markers, 1,046 s

``make antenna-probe`` gave 6 of 6 verdicts as expected in 87 s: the
bare wire failed both decks, the diode joined on Metal1 passed both, and
the diode joined only through Metal3 passed the kit's deck and failed the
copy.

6. Not run
==========

R45 built no final database, so sign-off, the hand-off views, the own
checks and the release bars were not run. The antenna deck has not yet run
inside sign-off. Whether revision B's utilization stays within 53.0% once
the routed loop has met is not known.
