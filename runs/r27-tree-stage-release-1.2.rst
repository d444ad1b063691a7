=====================================================
R27 clock tree stage of release 1.2, revision B
=====================================================

1. Run
======

R27 compared clock trees of release 1.2 on one placement of revision B in
release 1.1's outline, 296 rows by 3,560 sites. The placement came from
the working tree between commits fcfaf54 and the commit that records this
run, with the data net slew rule (specification, section 12.7) and the
clock nets held out of placement's repair (section 12.6). Each variant ran
``make cts`` on a copy of that placement, or the balancing script alone on
the tree builder's database of a variant, with two threads each. The
chosen tree then went on to global routing, whose area fixed the first
outline of release 1.2. All figures are the flow's own, on estimated
parasitics. Latencies are taken at the slow corner on the later of the two
edges.

2. Placement
============

Placement's repair held 87 clock nets out and applied the slew limit of
0.75 ns to the data nets.

.. code-block:: text

   Clock nets held out of repair: 87
   Data net slew limit 0.75 ns
   [INFO RSZ-0034] Found 834 slew violations.
   [INFO RSZ-0039] Resized 547 instances.
   [INFO RSZ-0038] Inserted 708 buffers in 565 nets.

The same step of release 1.1 (run R26, the rebuild of R25) found 6 slew
violations and inserted 34 buffers. The placed database of R26 carries no
buffer on any clock net. The three ``sg13g2_buf_8`` that R25 left on the
branch of ``u_cdc_config.primed`` (``wire18734`` to ``wire18736``) appear
only in R26's clock tree database, so the tree stage's long-wire repeaters
put them there, and not placement's repair as the record of R25 had it.

3. Variants
===========

The table below gives the variants in the order in which they ran. The
area is that of the clock buffers after sizing, without clock gates, and
the latest sink is the one before the balancing chains, which do not move
it.

=====  ====================================================  ==========  ===========
Name   Tree                                                  Area (µm²)  Latest (ns)
=====  ====================================================  ==========  ===========
v0     release 1.1, sg13g2_buf_16 at every level             100,336     2.841
t1     every buffer sized by slew, 0.10 / 0.06 ns            21,914      4.269
t2     as t1, 0.10 / 0.04 ns                                 22,872      4.073
d1     every buffer sized by slew and stage delay, 20 ps     44,262      4.111
d2     as d1, 0 ps                                           92,453      3.333
s1     every buffer sized by the latest sink below, 10 ps    55,259      3.454
n1     tree builder with sg13g2_buf_8, clusters sized        42,727      3.113
n2     tree builder with sg13g2_buf_4, clusters sized        39,808      3.759
n3     tree builder with sg13g2_buf_16, clusters sized       54,920      3.019
w1     n1 without any of the tree builder's delay buffers    35,907      2.984
y1     n1 with the repeaters at the tree buffer              42,851      3.021
=====  ====================================================  ==========  ===========

Sizing every level by slew alone (t1, t2) took ``sg13g2_buf_2`` for most
buffers above the clusters. Such a buffer on a wire of 40 fF took 0.28 ns a
stage at the slow corner, and the latest sink moved by 1.4 ns. Adding a
bound on each stage's delay (d1, d2) or on the latest sink below each
buffer (s1) did not hold the insertion delay either, because each buffer
was judged with a sharp input edge that its own shrunken driver no longer
gave. A tree built with the smaller buffer by the tree builder itself,
with only the clusters sized (n1), kept the balance of the tree builder's
delay buffers inside the branches. Removing those as well (w1) gave the
earliest latest sink but left the sinks of one branch 1.4 ns apart, from
1.31 to 2.98 ns in the readout branch. The long-wire repeaters had come out
as ``sg13g2_buf_1`` with up to 0.26 ns of slew at the typical corner, and
taking the tree buffer for them (y1) brought n1's slew within target.

The resizer's ``replace_cell`` left the estimated parasitics in a state that
stopped the next estimate after an ``insert_buffer`` (``[ERROR EST-0104]
inconsistent parasitics state``), so the sizing swaps the master in the
database.

4. Bounds of the stage
======================

The first two runs of the chosen tree through the whole stage stopped on
the spread bound of the scan modes, which is how the stage is meant to
fail.

.. code-block:: text

   Clock spread scan       slow  rise latency 2.564 to 3.203 ns, spread 0.640 ns
   [ERROR FLW-0959] clk_core spread in scan is 0.6395348695065195 ns, above 0.60 ns

The latest sink was ``u_cdc_config.primed``, an ``hclk`` register 350 µm
from the six other registers of its leaf gate, behind three levels and three
repeaters. Cutting such a gate by location (section 12.3) moved the latest
sink to another ``hclk`` register, and the second run stopped at 0.726 ns.

.. code-block:: text

   Test mode means before the chain: clk_core 2.836, hclk registers 2.345 ns
   Test mode means after 5 buffers: clk_core 2.836, hclk registers 2.866 ns
   Clock spread scan       slow  fall 0.726 ns, 2.652 at u_scan.pending[494]$_DFF_PN0_/CLK to 3.378 at u_cdc_config.held_data[3]$_DFFE_PN0P_/CLK
   [ERROR FLW-0959] clk_core spread in scan is 0.7260401169162378 ns, above 0.60 ns

Matching the means of the two clocks' registers pushed the late end of the
``hclk`` registers 0.54 ns past the ``clk_core`` mean. The third run buffered
the early ``hclk`` registers as well and chose the chain by the spread. At
that point the span rule cut only gates of at most eight registers.

.. code-block:: text

   Early clk_core sink pass 1: 1 nets buffered
   Early hclk sink pass 1: 24 nets buffered
   Early hclk sink pass 2: 12 nets buffered
   Early sink buffers inserted: 37, none more than 0.45 ns early
   Test mode before the chain: means clk_core 2.836, hclk registers 2.493 ns, spread 0.722 ns
   Test mode after 3 buffers: means clk_core 2.836, hclk registers 2.807 ns, spread 0.519 ns
   Clock spread scan       slow  fall 0.519 ns, 2.652 at u_scan.pending[494]$_DFF_PN0_/CLK to 3.170 at u_cdc_config.held_data[3]$_DFFE_PN0P_/CLK
   Clock spread functional slow  fall 0.394 ns, 2.652 at u_scan.pending[494]$_DFF_PN0_/CLK to 3.046 at u_descent.u_quad_fifo.read_pointer[2]$_DFFE_PN0P_/CLK
   Clock spread functional slow  rise 0.444 ns, 2.591 at u_walker[3].overflow_address[9]$_DFFE_PN0P_/CLK to 3.035 at u_walker[3].pop_queue[16]$_DFFE_PP_/CLK

5. Result
=========

The table below compares the stage of release 1.1's tree (v0, the same
scripts with ``sg13g2_buf_16`` as the only clock buffer) with the third run
of release 1.2's tree on the same placement. The clock group's power is the
stage's estimate at the typical corner with default activity, in which every
clock net toggles.

======================================  =================  =================
Item                                    Release 1.1 (v0)   Release 1.2
======================================  =================  =================
Clock buffers                           2,212              2,187
Clock buffer area                       100,336 µm²        43,014 µm²
Balancing chain, early, test buffers    55, 0, 3           63, 37, 3
Clock group estimate                    18.6 mW            10.2 mW
Spread, func, slow, fall / rise         0.367 / 0.340      0.394 / 0.444
Spread, scan modes, slow, fall / rise   0.559 / 0.500      0.519 / 0.465
Latest sink, func, slow, fall           2.906 ns           3.046 ns
Hold cells after the stage              469                483
Walker loop after the stage             +0.234 ns          +0.039 ns
======================================  =================  =================

Of release 1.2's clock buffers, 984 are ``sg13g2_buf_2``, 196
``sg13g2_buf_4``, 663 ``sg13g2_buf_8`` and 344 ``sg13g2_buf_16``. Its latest
sink is 0.14 ns later than release 1.1's, and the walker loop lost 0.2 ns
at this stage.

Global routing of the stage's database ended without overflow, and the
utilization script read 710,702 µm² of standard cells (release 1.1's
revision B at the same stage in R23: 755,327 µm²). With release 1.1's growth
from global routing to the final database, 3,696 µm² (R25),
scripts/outline.py gives 290 rows by 3,489 sites, a die of 1,735.20 x
1,156.68 µm (2,007,071 µm², 3.8% below release 1.1's), with a projection of
52.70%.

.. code-block:: text

   Recovery after: 710245 um2 of standard cells (-1677 um2), setup -0.075 ns, hold 0.048 ns
   Total          1209495        333984           27.61%             0 /  0 /  0
   standard cells          710702 um2   36017 instances
   outline: 290 rows by 3489 sites, die 1735.20 x 1156.68 um, projected utilization 52.70%

The early-sink step was also run once on the chosen tree with a bound it
cannot meet, 0.02 ns, and stopped the stage after its sixth pass.

.. code-block:: text

   Early clk_core sink pass 6: 1187 nets buffered
   [ERROR FLW-0958] 1187 clk_core nets still carry sinks more than 0.02 ns early after 6 passes

6. Revision A and the span rule
===============================

Revision A's first tree stage in release 1.2's outline passed every bound
but ended with an insertion delay of 3.69 ns at the slow corner. Its
control branch spanned 2.649 to 3.688 ns, and the latest sink,
``u_status_counters.regions[15]``, hung on the tree of a leaf gate of 33
registers spread over 1,550 µm, which crossed the core through ten buffers.
The early-sink step then lifted 1,662 nets towards it.

.. code-block:: text

   Early clk_core sink pass 1: 955 nets buffered
   Early clk_core sink pass 6: 2 nets buffered
   Early sink buffers inserted: 1662, none more than 0.45 ns early
   Clock spread functional slow  rise 0.450 ns, 3.238 at u_readout.line[99]$_DFFE_PP_/CLK to 3.688 at u_status_counters.regions[15]$_DFFE_PN0P_/CLK

The span rule now cuts every cluster of a leaf gate that spans more than
600 µm, whatever its size. On the same placements it gave 94 clones in
revision A and 88 in revision B (400 µm gave about 130 in each), and the
tree stage read as follows.

=====================================  ===============  ===============
Item, slow corner                      Revision A       Revision B
=====================================  ===============  ===============
Latest sink, func                      3.111 ns         2.998 ns
Spread, func, fall / rise              0.450 / 0.450    0.450 / 0.450
Spread, scan modes, fall / rise        0.487 / 0.450    0.461 / 0.539
Early-sink buffers                     228              283
Test clock chain buffers               0                0
=====================================  ===============  ===============

Revision B's trial (run R28) had started from the second rule, with gates of
at most eight registers cut, and went on with it; its tree stage read a
latest sink of 3.097 ns and a scan-mode spread of 0.537 ns.

7. Not checked
==============

The variants were compared at the tree stage only. Their slew, insertion
and skew on extracted wires, their workload and idle power and the growth
to a final database are the trial's (run R28). The flow's estimate of the
variants' power used default activity.
