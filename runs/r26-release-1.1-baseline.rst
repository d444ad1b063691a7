=====================================================
R26 release 1.1 rebuilt as the baseline of release 1.2
=====================================================

1. Run
======

R26 built both revisions of release 1.1 from a clean clone of commit
fcfaf54 with ``make signoff-flows`` (revision A on 8 threads, revision B on
6), on a new machine of the same kind. On the final databases it then ran,
from the commit that records this run, the hand-off views with the kit's
via resistances (``make handoff``), the clock report on those views, the
idle power check and the clock inventory (``make clock-inventory``), each
revision on two threads. Sign-off itself was not run.

2. Repeat of R25
================

The routed repair loop gave R25's verdicts round for round.

.. code-block:: text

   A  eco round 1: repaired setup -0.835 ns, hold -0.057 ns, slew 2, capacitance 2
   A  eco round 3: met setup 0.082 ns, hold 0.051 ns, slew 0, capacitance 0
   B  eco round 3: repaired setup -0.811 ns, hold 0.051 ns, slew 0, capacitance 0
   B  eco round 4: met setup 0.056 ns, hold 0.051 ns, slew 0, capacitance 0

3. Via resistance
=================

The flow's platform settings store 2 ohm a cut on Via1 to Via4 in the
databases' cut layers. Extraction, however, reads each via's resistance from
its via definition, and all 70 via definitions of the databases carry the
kit's values (20 ohm on Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2). On
revision A's routed database one net read as follows.

=================================================  ====================  =====================
Extraction of ``_00000_`` (two Via1, two Via2)     Total resistance      SPEF
=================================================  ====================  =====================
as the flow runs it                                82.526 ohm            reference
cut layers set to 200 ohm                          82.526 ohm            identical
via definitions set to 2 ohm                       10.526 ohm            differs
via definitions at 2 ohm, then flow/kit_vias.tcl   82.526 ohm            identical
=================================================  ====================  =====================

Release 1.1's extractions therefore already used the kit's via values, and
the plan's "2-ohm arcs" did not exist. The 2 ohm of the cut layers reach only
the estimated parasitics before routing. flow/kit_vias.tcl now sets both
the cut layers and the via definitions from the kit's LEF in every
extraction and stops on a missing value, and its line in each session read
"0 of them changed".

4. Clock figures
================

The clock report judged the arcs of the rebuilt views. They equal R25's at
every corner, and every sink arrival agrees with the arcs within 0.005 ns.

=========  ======================  ======================  ==============
Corner     A insertion / skew      B insertion / skew      Scan spread A / B
=========  ======================  ======================  ==============
slow       2.606 / 0.468 ns        2.737 / 0.420 ns        0.468 / 0.648 ns
typical    1.677 / 0.297 ns        1.767 / 0.266 ns        0.297 / 0.370 ns
fast       1.138 / 0.197 ns        1.208 / 0.181 ns        0.197 / 0.217 ns
=========  ======================  ======================  ==============

The scan-mode spread is now held to the skew limit, and the report fails
release 1.1's revision B on it, as intended.

.. code-block:: text

   clock slow scan_shift FAIL spread 0.648 ns (limit 0.6) over 6668 sinks, latest 2.939 ns, earliest 2.291 ns

5. Power and inventory
======================

The idle power check gave R25's figures, and now also writes its clock
group.

.. code-block:: text

   A  clock group busy 24.056 mW, idle 1.951 mW
   A  idle power pass idle 2.479 mW, busy 43.420 mW, ratio 5.7% (limit 15%)
   B  clock group busy 25.019 mW, idle 2.085 mW
   B  idle power pass idle 2.585 mW, busy 44.567 mW, ratio 5.8% (limit 15%)

The clock inventory of revision A's final database is given below by role.
Power is each role's instance power on the idle check's busy (workload) and
idle windows, at the typical corner.

=========================  =====  ==========  ========  =======  =======
Role                       Cells  Area (µm²)  Cin (fF)  Busy mW  Idle mW
=========================  =====  ==========  ========  =======  =======
trunk                      7      230.4       86.8      0.164    0.164
root gate                  11     339.3       55.5      0.060    0.025
root gate driver           11     499.0       190.7     0.204    0.021
balancing chain            166    7,529.8     2,877.8   2.386    0.238
branch point buffer        722    32,749.9    12,516.6  8.182    0.330
repeater                   31     927.2       347.6     0.569    0.128
cluster buffer             1,169  53,025.8    20,265.8  11.269   0.313
early-sink buffer          1      45.4        17.3      0.014    0.000
leaf gate and clone        136    4,194.9     685.7     0.346    0.018
test clock chain           7      317.5       121.4     0.143    0.143
test clock multiplexer     1      20.0        5.7       0.010    0.010
hclk tree buffer           54     2,449.4     936.1     0.547    0.546
hclk leaf gate and clone   4      123.4       20.2      0.010    0.010
total                      2,320  102,451.9   38,127.2  23.903   1.946
=========================  =====  ==========  ========  =======  =======

The balancing chain holds the tree builder's 123 delay buffers and the 43 of
the branch balancing. Every buffer of the tree is ``sg13g2_buf_16`` but for
26 ``sg13g2_buf_8`` among the trunk and the repeaters. The tree builder's
222 dummy loads, mostly ``sg13g2_inv_1``, sit on clock nets and drive
nothing; they draw 0.152 mW busy and 0.005 mW idle, which with the table
gives the clock group of 24.056 and 1.951 mW.

Revision B holds 2,380 cells and 104,941 µm² (2,307 and 101,851.3 µm² on
``clk_core``, 73 and 3,089.9 µm² on ``hclk``, whose tree carries the five
``sg13g2_buf_8`` repeaters named ``wire*``), and its dummy loads draw
0.123 mW busy. The clock tree databases give the same counts and areas as
the final ones.

In idle, the trunk, the hclk tree and the test clock chain draw as much as
in the workload, 0.164, 0.546 and 0.143 mW in revision A, 0.853 of the
1.946 mW in the table.

6. Not run
==========

Sign-off and the own checks other than the clock report and the idle power
check were not run on R26; the loop's verdicts and the views' identity with
R25 are the grounds for taking R25's sign-off as release 1.1's.
