=====================================================
R06 Flow, outline derived from the measured area
=====================================================

1. Runs
=======

The floorplan was made parametric in the die size. The die is set by
``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/config.mk``, and the ten SRAMs are
placed from the core outline by ``flow/macro_places.tcl``, which the floorplan
and the floorplan check both use. Two runs went from synthesis to global
route with four OpenROAD threads. Run A took the RTL of R03 (commit aefa98b)
into the new outline. Run B took the RTL of commit daa62d9, with the scan's
registered dispatch, and added the Metal5 stripes over the rows and the
``clk_core`` pin above the bank cluster. Both runs used timing-driven global
placement and the new clock tree settings.

2. Outline
==========

Revision A is sized for 49% utilization by the plan's definition, so that
revision B, with about 8% more logic, reaches 53% in the same outline. R03
measured 665,000 µm² of standard cells after placement and 782,000 µm² after
the tree and its repair. A leaner clock tree was expected to save about
12,000 µm² of that, which gave a final area of about 770,000 µm². With
480,107 µm² of SRAMs, the core then needs 2,051,000 µm². A 3:2 die with a
30 µm margin is then about 1,829 by 1,219 µm. The flow rounds the core to the
site and row grid from the die's origin, so the margin became 63 sites and 8
rows (30.24 µm) and the core 3,689 sites by 307 rows. The die is
1,831.20 by 1,220.94 µm, with a core of 2,054,850 µm².

The macro rows follow from the core. The stores hold the west corners flush
with the core edge. Width left over beside the stores and the bank cluster
goes half to the channel west of the cluster and half to the readout at the
east edge (256 µm each). Height left over beside the stacks and banks goes
half to the crossbar channel (270.1 µm) and a quarter to each channel between
a stack row and its bank pair (135 µm). The floorplan stops with FLW 904 when
any of these falls below 80 µm.

Run B read 48.2% at global route, below the 49% aimed at, because the new RTL
is smaller than the RTL that the outline was derived from. With its
758,392 µm², 49.0% would need a core of 2,028,000 µm² (a die of about 1,820 by
1,213 µm). The outline is left as it is until RTL freeze, where it is derived
again.

3. Results
==========

The runs compare with R03 as follows. Timing is at the slow corner in
functional mode, from ``make timing-report``, with placement parasitics
after the tree and global-route parasitics at global route.

==============================  ==================  ==================  ==================
Figure                          R03                 Run A               Run B
==============================  ==================  ==================  ==================
RTL                             aefa98b             aefa98b             daa62d9
Die (µm)                        1,620 x 1,080       1,831.2 x 1,220.9   1,831.2 x 1,220.9
Cells placed                    36,331              36,981              35,487
Cells after tree                39,728              39,647              38,154
Cells at global route           not measured        40,106              38,376
Utilization placed              60.1%               43.0%               42.2%
Utilization after tree          70.7%               48.9%               48.0%
Utilization at global route     not measured        49.4%               48.2%
clk_core WNS after tree         -1.238 ns           -0.061 ns           +0.064 ns
clk_core TNS after tree         -398.6 ns           -0.27 ns            0
clk_core WNS at global route    not measured        -0.326 ns           -0.124 ns
clk_core TNS at global route    not measured        -8.43 ns            -0.124 ns
hclk failing endpoints          0                   0                   0
Insertion after tree            2.49 to 3.53 ns     2.60 to 3.59 ns     2.54 to 3.54 ns
Skew after tree                 1.04 ns             0.99 ns             1.00 ns
Insertion at global route       not measured        2.54 to 3.65 ns     2.66 to 3.81 ns
Skew at global route            not measured        1.11 ns             1.15 ns
Global-route overflow           4 gcells            0                   0
Synthesis to global route       about 30 min        27 min              15.5 min
OpenROAD threads                8                   4                   4
==============================  ==================  ==================  ==================

Hold at global route, from the flow's own report with both corners, is
-0.00 ns on clk_core at the slow corner (``u_readout.line[439]`` to
``u_walker[3].pop_data[2]``) and +0.08 ns on hclk at the fast corner. The one
failing endpoint of Run B at global route is a leaf clock gate's enable fed
from a bank read register.

::

    -0.124 clk_core  u_banks  top  u_banks.bank_read_data[46]$_DFF_P_/Q -> _40970_/GATE
     0.033 clk_core  top      top  m_axis_label_tready -> _41031_/GATE
     0.126 clk_core  u_banks  u_walker[3]  u_banks.bank_read_data[46]$_DFF_P_/Q -> u_walker[3].state[1]$_DFFE_PN0P_/D
     0.129 clk_core  u_scan   top  u_scan.dispatch_available$_DFFE_PN0P_/Q -> _40961_/GATE

The router's report for Run B had no overflow on any layer, on the first pass
and after each repair.

::

    Metal2          207268         87588           42.26%             0 /  0 /  0
    Metal3          329095        132492           40.26%             0 /  0 /  0
    Metal4          354578         46582           13.14%             0 /  0 /  0
    Metal5          427511         37598            8.79%             0 /  0 /  0

Run B spent 6.5 minutes in the global-route step, of which 2.3 went to pin
access and 2.3 to timing repair. Run A's repair at global route took 12
minutes. The picture of Run B at global route is ``r06-derived-outline-grt.png``.
It has no overflow markers.

4. Diagnosis and fixes
======================

**Congestion.** R03's overflow sat at the mouth of the 80 µm channel west of
the north stack row and in the middle of the 209 µm crossbar channel. The
derived outline widens the west channel to 256 µm and the crossbar channel
to 270.1 µm, which removed both. No soft blockage or cell padding was needed,
so none was added.

**Power grid.** The Metal5 stripes over the rows had stopped pdngen with
PDN-0179 (unable to repair all channels), after PDN-0178 for bands of rows
around every stripe. The stripes lay right over a rail, which leaves the
neighbouring rails without a via stack to TopMetal1. Stripes placed midway
between two rails, at a pitch of 14 rows (52.92 µm) and 7 rows between the
nets, build without error. The rails keep every via stack they had without
Metal5 (3,211 on VDD and 3,193 on VSS at via1). pdngen reports 28 places
(PDN-0110) at the east edges of the east bank and stack column where no
Metal5 to TopMetal1 via fits.

**Timing-driven placement.** RSZ-2008 is the resizer's "wire step options
empty" in its rebuffering, raised when no buffer option fits the first wire
step. The run that met it kept no log, and it did not recur: timing-driven
global placement ran on R03's placed input and on both runs here. On R03's
input it gave -1.55 ns and -41 ns of TNS after placement, against -10.69 ns
and -6,244 ns without it, for 2 more minutes of placement. It is now on.

**Clock tree.** Repeaters every 300 µm instead of 100 µm and clusters of up to
100 µm took the tree of R03's placement from 2.74 to 3.51 ns (skew 0.77 ns) to
2.49 to 3.06 ns (skew 0.57 ns) in trial runs of the tree builder alone, and
the clock buffers from 2,338 to 1,959. Distances of 200 and 400 µm and
clusters of 40 and 60 µm were worse. On the larger die the same settings give
the figures of the table. Moving the ``clk_core`` pin from the north-east
corner to above the bank cluster lowered every arrival by about 0.15 ns in a
trial, without changing the skew.

The skew comes from the root-gated branches. The tree builder pads each
branch behind a root gate with a chain of delay buffers sized by its own
delay model. At the slow corner the readout branch, behind ten such buffers,
arrives 0.23 ns before the mean of all sinks on average, and the scan branch,
behind one, 0.19 ns after it, with the latest sinks of the block. Removing that one buffer on Run B's tree gave 2.54 to
3.28 ns and 0.74 ns of skew with unchanged setup. A script that removed
buffers from every late branch by the same rule also emptied the walker
chains and left setup 0.1 ns worse, so it was not kept. Each root gate is an
sg13g2_slgcp_1, the kit's only size, and takes about 0.5 ns to drive its
branch.

5. Not run or open
==================

Detailed routing, extraction and every sign-off check after placement were
not run. Insertion delay and skew miss the specification's limits of 3.0 ns
and 0.6 ns. The flow applies no rebalancing of the root-gated branches yet.
Hold has no margin at global route. The 5,253 sg13g2_tiehi cells that tie
the resets of reset-free flip-flops take 38,100 µm², 5% of the cell area,
and the 1,481 sg13g2_buf_16 of the tree take 67,200 µm². ``signoff run --early`` on Run B's placed database passed lock,
exceptions, constrained and sdc.
