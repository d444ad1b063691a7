############################
Dormer-TWE integration notes
############################

Dormer-TWE is the toboggan watershed segmentation engine of the machine-vision
inspection SoC, which holds one engine. It is delivered as one hard block in
two revisions. Revision A ships first, and revision B adds the noise threshold
of section 8 in revision A's outline, pins and layers. The block takes
gradients from the gradient filter, sends labels to the blob DMA and is
programmed by firmware over AHB-Lite. Its function is given in the
specification and its ports and registers in the interface specification.

The block comes in three releases, each with pins in the same order on the
same edges and layers. Release 1.0, in the outline fixed at RTL freeze, is
signed off in both revisions by run R19. Release 1.1 is a derivative in a
smaller outline, with the same RTL, shared tie cells and area recovery, and
it is signed off in both revisions by run R25. Release 1.2 is a derivative
in a smaller outline again. Its clock tree is sized to its loads, its
repairs hold the clock nets out from placement on and hold the data nets and
the routed clock pins to tighter slew, and its RTL differs from that of the
earlier releases in two places. The descent's pass limit is 1,024 passes
(specification, section 5.3), and each half of the crossings enters and
leaves reset on its own clock, as section 4 gives (specification, sections
9.1 to 9.3). Release 1.2 passed sign-off in both revisions in run R44, which
built it from a clean checkout, but its revision B breaks the kit's antenna
rule at one SRAM pin (section 10). These notes describe release 1.2, and their
figures come from run R44, its final databases and the hand-off views that
it built. Section 10 gives the sign-off results of release 1.2 and what
remains open.

=====================
1. Outline and pins
=====================

The outline of release 1.2 is a 3:2 rectangle of 1,735.20 µm by 1,156.68 µm
(2,007,071 µm²) with its origin at the south-west corner, the same for both
revisions. Its core holds 290 rows of 3,489 sites. The core margin and the
SRAM placement inside the outline are given in the specification, sections
14.1 and 14.2.

Every signal pin is a rectangle on the outline's edge, on a routing track,
0.20 µm wide and reaching 0.72 µm into the block. Within its span each group
is placed in name order at an even pitch. The following table gives the pins
as the final databases of run R44 place them in both revisions, with the
span that each group takes along its edge, counted from the south-west
corner. The pin places
follow from the outline and the macros alone, so every database of release
1.2 carries the same pins in both revisions, which the pin comparison of
section 9.5 confirms.

.. list-table:: Pins
   :header-rows: 1
   :widths: 34 18 7 9 10 22

   * - Ports
     - Direction
     - Pins
     - Edge
     - Layer
     - Span (µm)
   * - ``s_axis_grad_tdata[63:0]``
     - input
     - 64
     - west
     - Metal3
     - 175.04 to 945.52
   * - ``s_axis_grad_tlast``, ``s_axis_grad_tready``, ``s_axis_grad_tvalid``
     - input, output, input
     - 3
     - west
     - Metal3
     - 957.50 to 982.06
   * - ``m_axis_label_tdata[63:0]``
     - output
     - 64
     - east
     - Metal3
     - 272.48 to 856.48
   * - ``m_axis_label_tlast``, ``m_axis_label_tready``,
       ``m_axis_label_tvalid``
     - output, input, output
     - 3
     - east
     - Metal3
     - 865.52 to 884.62
   * - ``clk_core``
     - input
     - 1
     - north
     - Metal2
     - 1,259.90 to 1,260.10
   * - ``core_rst_n``, ``hclk``, ``hresetn``
     - input
     - 3
     - north
     - Metal2
     - 1,520.06 to 1,524.10
   * - ``irq``
     - output
     - 1
     - north
     - Metal2
     - 1,526.30 to 1,526.50
   * - ``s_ahb_haddr[11:0]``
     - input
     - 12
     - north
     - Metal2
     - 1,528.22 to 1,550.98
   * - ``s_ahb_hrdata[31:0]``
     - output
     - 32
     - north
     - Metal2
     - 1,553.18 to 1,617.22
   * - ``s_ahb_hready``, ``s_ahb_hreadyout``, ``s_ahb_hresp``,
       ``s_ahb_hsel``, ``s_ahb_hsize[2:0]``, ``s_ahb_htrans[1:0]``
     - input, with ``hreadyout`` and ``hresp`` output
     - 9
     - north
     - Metal2
     - 1,618.94 to 1,635.94
   * - ``s_ahb_hwdata[31:0]``, ``s_ahb_hwrite``
     - input
     - 33
     - north
     - Metal2
     - 1,637.66 to 1,704.10
   * - ``scan_en``
     - input
     - 1
     - south
     - Metal2
     - 1,523.90 to 1,524.10
   * - ``scan_in[7:0]``
     - input
     - 8
     - south
     - Metal2
     - 1,534.46 to 1,607.14
   * - ``scan_out[7:0]``
     - output
     - 8
     - south
     - Metal2
     - 1,617.02 to 1,689.70
   * - ``test_mode``
     - input
     - 1
     - south
     - Metal2
     - 1,699.58 to 1,699.78
   * - ``VDD``, ``VSS``
     - supply
     - 2
     - over the core
     - TopMetal1
     - section 2

Release 1.0 has an outline of 1,820.16 µm by 1,213.38 µm, and release 1.1 one
of 1,769.28 µm by 1,179.36 µm. Release 1.2 keeps every pin on the same edge,
in the same order, on the same layer and with the same shape as the earlier
releases, and only the pin coordinates differ, since the spans follow the
smaller core and the macros placed in it. An SoC that takes release 1.2 in
place of an earlier release must therefore take its new outline, its pin
coordinates and the supply crossings of section 2.

Some AHB-Lite inputs have no load inside the block, because no register bit
uses them. They are ``s_ahb_htrans[0]`` and ``s_ahb_hwdata[31:4]`` in
revision A, and ``s_ahb_htrans[0]``, ``s_ahb_hwdata[31:12]`` and
``s_ahb_hwdata[7:4]`` in revision B. They remain pins of the abstract and are
connected to the bus like the others.

Inside the outline the block uses Metal1 to Metal5 for its signals and its
grid, and TopMetal1 for its supply stripes. TopMetal2 is free over the whole
block and belongs to the SoC.

=====================
2. Supply connection
=====================

The block has one supply, ``VDD`` and ``VSS``, for its standard cells and its
SRAMs. Inside the block the SRAM pins ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` and ``VSS!`` to ``VSS``, so the SoC brings no separate array supply.
The supply pins are the block's vertical TopMetal1 stripes, which run over
the height of the core with ``VDD`` and ``VSS`` alternating. The following
table gives them as the final databases of run R44 hold them in both
revisions.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 12 14 24 14 24

   * - Net
     - Stripes
     - Width
     - Centre of the west stripe
     - Pitch
     - Extent
   * - ``VDD``
     - 28
     - 4.00 µm
     - x = 45.24 µm
     - 60.0 µm
     - y = 30.02 to 1,126.66 µm
   * - ``VSS``
     - 28
     - 4.00 µm
     - x = 75.24 µm
     - 60.0 µm
     - y = 30.02 to 1,126.66 µm

Six ``VSS`` stripes, at x = 855.24, 915.24, 975.24, 1,575.24, 1,635.24 and
1,695.24 µm, reach from y = 29.61 to 1,127.07 µm.

The SoC feeds the block only where its horizontal TopMetal2 straps cross the
stripes, and it places a via at every crossing of a strap with a stripe of the
same net. The block's static drop is analysed with the straps of the
following table, seven for each net, which run over the whole width of the
block. The feed points at their crossings are generated from the block's
grid by ``make ir-sources`` into the sign-off configuration of both
revisions and committed with the outline. Before each sign-off run,
``make signoff`` and ``make release`` generate them again from the final
database and fail when they differ from the committed points. The final
databases of both revisions of run R44 give the committed points unchanged.

.. list-table:: SoC straps assumed by the drop analysis
   :header-rows: 1
   :widths: 12 14 50 24

   * - Net
     - Pitch
     - Centres
     - Crossings fed
   * - ``VDD``
     - 150 µm
     - y = 105.24 to 1,005.24 µm, the south strap 75 µm above the core's
       south edge
     - 196
   * - ``VSS``
     - 150 µm
     - y = 180.24 to 1,080.24 µm, 75 µm above each ``VDD`` strap
     - 196

The analysis takes each crossing as a feed point and does not model the
straps, so their width is free as long as every crossing gets its via. A
sparser or shifted strap pattern raises the drop inside the block, which must
then be analysed again at the SoC's strap positions (``make ir-sources`` with
``STRAP_PITCH``, ``VDD_STRAP_OFFSET`` and ``VSS_STRAP_OFFSET``, then
sign-off).

The stripes, straps and their pitches and offsets are those of releases 1.0
and 1.1. Over release 1.0's core the grid had 30 ``VDD`` and 29 ``VSS``
stripes and an eighth ``VDD`` strap at y = 1,155.24 µm, which gave 240 and
203 crossings, and over release 1.1's core 29 ``VDD`` and 28 ``VSS``
stripes, which gave 203 and 196 crossings. The feed points of the earlier
releases must not be used for release 1.2, because 51 of release 1.0's and
7 of release 1.1's lie outside its stripes.

The specification limits the static drop to 3% of the supply on each rail at
the power of the sustained workload. The drops of the SoC's grid and of the
block's grid add, and the block takes the whole limit as its share, from the
strap crossings to its cells and SRAM supply pins. The drop of the SoC's
grid, from the supply pads to the straps over the block, is not part of that
share and must be budgeted at the SoC level on top of it. The drops that
sign-off measured in run R44, fed at the crossings of release 1.2, are given
below. They do not include the drop inside the SRAMs, whose own grids the
analysis does not see.

.. list-table:: Static drop, run R44
   :header-rows: 1
   :widths: 40 30 30

   * - Revision
     - ``VDD``
     - ``VSS``
   * - A
     - 0.043%
     - 0.050%
   * - B
     - 0.053%
     - 0.048%

==========
3. Clocks
==========

The block has two functional clocks, listed below with what its constraints
assume at the clock pins. The two clocks are asynchronous, and the block
needs no phase or frequency relation between them. Every transfer between
them passes through the block's own crossings.

.. list-table:: Clocks at the boundary
   :header-rows: 1
   :widths: 14 16 22 18 30

   * - Clock
     - Frequency
     - Uncertainty, setup and hold
     - Driver assumed at sign-off
     - Domain
   * - ``clk_core``
     - 120 MHz
     - 0.25 ns, 0.05 ns
     - ``sg13g2_buf_8``
     - the engine, the streams, the core half of the crossings, and every
       flip-flop in test mode
   * - ``hclk``
     - 100 MHz
     - 0.30 ns, 0.05 ns
     - ``sg13g2_buf_8``
     - the AHB-Lite slave, the registers, the interrupt and the ``hclk``
       half of the crossings

The jitter of each clock at its pin must stay within the uncertainty given.
The crossings are bounded by the maximum delay of the specification,
section 12.4, which is shorter than both periods, so neither clock may run
faster than the table gives.

The block buffers each clock from its pin to every sink of its domain, the
SRAM clock pins of ``clk_core`` included, and the SoC's tree ends at the two
clock pins. The port budgets of section 5 count from the clock's arrival at
one reference register for each clock, which the constraint files name
(section 9.2) and which lies nearest the mean arrival at the block's
registers. The SoC's tree must therefore balance the gradient filter's and the
DMA's registers against the ``clk_core`` reference arrival, and the AHB-Lite
fabric's registers against the ``hclk`` reference arrival, at each corner.

The following tables give the latencies inside the block, counted from an
ideal edge at the clock pin, without the driver that sign-off assumes. The
earliest and latest sink arrivals of each edge are the minimum and maximum
clock tree path arcs of the timing models that run R44 built from its final
databases (section 9). The reference arrival is sign-off's clock arrival at
the reference register of the constraint files, less the share of the
assumed driver, which is the difference between sign-off's latest arrival of
that clock and the model's latest rising arc at the same corner.

.. list-table:: Latency of ``clk_core`` inside the block, run R44
   :header-rows: 1
   :widths: 12 12 16 16 16 16 12

   * - Revision
     - Corner
     - Earliest, rising
     - Earliest, falling
     - Latest, rising
     - Latest, falling
     - Reference
   * - A
     - slow
     - 2.311 ns
     - 2.300 ns
     - 2.800 ns
     - 2.784 ns
     - 2.516 ns
   * - A
     - typical
     - 1.446 ns
     - 1.451 ns
     - 1.749 ns
     - 1.753 ns
     - 1.578 ns
   * - A
     - fast
     - 0.974 ns
     - 0.967 ns
     - 1.157 ns
     - 1.163 ns
     - 1.050 ns
   * - B
     - slow
     - 2.222 ns
     - 2.216 ns
     - 2.746 ns
     - 2.757 ns
     - 2.411 ns
   * - B
     - typical
     - 1.395 ns
     - 1.402 ns
     - 1.714 ns
     - 1.742 ns
     - 1.514 ns
   * - B
     - fast
     - 0.944 ns
     - 0.934 ns
     - 1.153 ns
     - 1.162 ns
     - 1.011 ns

.. list-table:: Latency of ``hclk`` inside the block, run R44
   :header-rows: 1
   :widths: 12 12 16 16 16 16 12

   * - Revision
     - Corner
     - Earliest, rising
     - Earliest, falling
     - Latest, rising
     - Latest, falling
     - Reference
   * - A
     - slow
     - 1.183 ns
     - 1.215 ns
     - 1.261 ns
     - 1.371 ns
     - 1.206 ns
   * - A
     - typical
     - 0.751 ns
     - 0.774 ns
     - 0.794 ns
     - 0.874 ns
     - 0.766 ns
   * - A
     - fast
     - 0.505 ns
     - 0.515 ns
     - 0.538 ns
     - 0.580 ns
     - 0.514 ns
   * - B
     - slow
     - 1.951 ns
     - 2.017 ns
     - 2.351 ns
     - 2.492 ns
     - 2.041 ns
   * - B
     - typical
     - 1.226 ns
     - 1.269 ns
     - 1.479 ns
     - 1.589 ns
     - 1.281 ns
   * - B
     - fast
     - 0.820 ns
     - 0.836 ns
     - 1.000 ns
     - 1.060 ns
     - 0.854 ns

The latencies of the earlier releases differ, since their trees were built
in other outlines. The latest rising ``clk_core`` arcs at the slow corner
were 2.674 ns in revision A and 2.908 ns in revision B in release 1.0
(run R19), and 2.581 ns and 2.711 ns in release 1.1 (run R25). At the slow
corner the ``clk_core`` reference arrival of release 1.2 lies 0.184 ns later
in revision A and 0.082 ns earlier in revision B than release 1.1's, and the
``hclk`` reference arrival 0.064 ns and 0.678 ns later, so an SoC that takes
release 1.2 in place of release 1.1 must balance both clock trees again to
the tables above.

The specification limits the ``clk_core`` insertion delay and skew at every
corner, and the spread of the ``clk_core`` arrivals in the scan modes, with
the ``hclk`` registers included. Sign-off limits the skew among the port
registers of each clock.
Section 10 gives these limits, the figures measured against them and how
those figures compare with the arcs of these tables. The clock tree is built
again with every change of the RTL or the flow, so the SoC's tree must be
balanced to the figures of the views that it integrates.

While ``test_mode`` is 1 the test clock multiplexer drives the ``hclk``
domain from ``clk_core``, and ``hclk`` is not used (section 6). Ahead of the
multiplexer's ``clk_core`` input, clock buffers are added one at a time
while each narrows the spread of the scan modes, with the ``hclk`` registers
included (specification, section 12.3). Where the ``hclk`` registers are
already the latest sinks in test mode, the chain stays empty. In run R44 the
chain holds four ``sg13g2_buf_2`` buffers in revision A and is empty in
revision B. In ``func`` the multiplexer selects ``hclk``, so the chain
delays no functional clock.

==========
4. Resets
==========

Each clock domain has its own reset, as the following table gives. Both are
active low and are asserted asynchronously. The minimum low time of each reset
is derived in the specification, section 9.1. Each half of the block's
crossings enters and leaves reset only at edges of its own clock, so both
clocks must run while a reset is low.

.. list-table:: Resets at the boundary
   :header-rows: 1
   :widths: 14 12 40 34

   * - Reset
     - Minimum low time
     - Release
     - Inside the block
   * - ``core_rst_n``
     - 40 ns and three cycles of the slower clock
     - at any time, asynchronously to both clocks
     - released through a two-stage reset synchronizer on ``clk_core``, and
       taken by each half of the crossings at its own clock's edges
   * - ``hresetn``
     - 40 ns and three cycles of the slower clock
     - synchronously to ``hclk``, by the fabric, within the AHB-Lite input
       budget of section 5
     - used directly by the AHB-Lite slave and the configuration registers,
       and taken by each half of the crossings at its own clock's edges

At power-up, or to return the whole block to its reset state, the SoC proceeds
as follows.

1. Both clocks run, and both resets are low for at least their minimum low
   time.
2. ``hresetn`` is released synchronously to ``hclk``, and ``core_rst_n`` at
   any time.
3. The AHB-Lite slave takes a transfer in the first ``hclk`` cycle after
   ``hresetn`` rises, and the core logic leaves reset at the second rising
   edge of ``clk_core`` after ``core_rst_n`` rises.
4. Firmware waits for ``STATUS.CORE_READY`` before it reads a core-side
   register or sets ``CONTROL.ENABLE``. An access to a core-side register
   gets an ERROR response until then.

``core_rst_n`` needs no timing relation to ``clk_core`` at the SoC. Its path
to the reset synchronizers is bounded in the constraints (section 5).

``hresetn`` reaches the AHB-Lite slave without a synchronizer, so that a
transfer in the first ``hclk`` cycle after its release is taken. Its recovery and removal are
timed against ``hclk`` at the AHB-Lite input budget. A reset controller that
releases ``hresetn`` asynchronously must therefore synchronize it to ``hclk``
on the SoC side.

Either reset may be applied alone, at any time and in any order, also in the
middle of a transfer. The effect of each reset is given in the interface
specification, section 6, and the release sequence in the specification,
section 9.3. In test mode the reset synchronizers are bypassed and the reset
pins drive the resets directly (section 6).

=======================
5. Port timing budgets
=======================

The block's sign-off assumes the external delays below at its ports, the
same in both directions of each interface. Each delay counts from the clock's
arrival at the reference register of section 3, at every corner, and not from
the clock pin. An input delay is the time after that arrival at which the
input reaches the pin, and an output delay is the time that the outside needs
before the next arrival. The minimum delays are 0 in both directions, so an
input may change as soon as the clock reaches the reference register, and an
output keeps its value at least until then.

.. list-table:: Port budgets as signed off
   :header-rows: 1
   :widths: 26 14 22 20 18

   * - Ports
     - Clock
     - Input and output delay
     - Driver assumed
     - Load on outputs
   * - ``s_axis_grad_*``
     - ``clk_core``
     - 3.3 ns
     - ``sg13g2_buf_2``
     - 10 fF
   * - ``m_axis_label_*``
     - ``clk_core``
     - 4.2 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``s_ahb_*``
     - ``hclk``
     - 4.5 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``irq``
     - ``hclk``
     - 4.5 ns, output
     -
     - 20 fF
   * - ``hresetn``
     - ``hclk``
     - 4.5 ns, input
     - ``sg13g2_buf_2``
     -
   * - ``core_rst_n``
     - none
     - at most 8.0 ns from the pin, hold not timed
     - ``sg13g2_buf_2``
     -
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` in test mode
     - 5.0 ns
     - ``sg13g2_buf_2``
     - 10 fF
   * - ``scan_en``, ``test_mode``
     - none
     - held constant by case analysis
     - ``sg13g2_buf_2``
     -

The gradient filter is expected to abut the west edge, which is why its
budget is the shortest, and the DMA stands farther away. Every input is
captured in a register before any logic and every output comes from a
register, with the two exceptions that the specification gives in
section 12.2. No path runs from an input port to an output port without a
register.

In the scan modes the functional ports keep the budgets above, counted from
``clk_core`` at the test clock, because the test clock multiplexer puts the
``hclk`` domain on ``clk_core``.

The constraints bound every path between the two clocks, and every path from
``core_rst_n``, by a maximum delay with no hold check, each with its reason
beside it. A timing run of the SoC that includes the block's netlist must
keep these bounds and must not time the crossings as synchronous paths.

================
6. Scan test
================

Every flip-flop of the block is a scan flip-flop in one of eight chains,
which the flow stitches by placement and balances to within one flip-flop.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and shift runs at
50 MHz. Each chain starts on a ``clk_core`` flip-flop and ends on a
``clk_core`` flip-flop with a reset of its own. The scan inputs are timed on
``clk_core``, so an ``hclk`` register at the start of a chain would be a
crossing from an input port. In ``func`` sign-off holds such a path to the
crossing bound of the specification, section 12.4, and the scan input
budget of section 5 leaves too little of that bound for the path to meet
it. The reset at the end keeps every ``scan_out`` pin known from reset on
in functional mode, and the pin changes only with ``clk_core``, against
which its budget counts. In the final databases of run R44 the first and
the last flip-flop of every chain are ``clk_core`` flip-flops in both
revisions. The chains of run R44 hold the flip-flops given in the following
table, and a full load or unload takes as many ``clk_core`` cycles as the
longest chain.

.. list-table:: Scan chains, run R44
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - Longer chains
     - Shorter chains
     - Flip-flops in all
   * - A
     - 832 in chain 0
     - 831 in each of chains 1 to 7
     - 6,649
   * - B
     - 834 in chain 0
     - 833 in each of chains 1 to 7
     - 6,665

The test inputs are used as the following table gives.

.. list-table:: Test inputs
   :header-rows: 1
   :widths: 20 30 50

   * - Input
     - Value
     - Effect
   * - ``test_mode``
     - 1 for the whole test, 0 in functional operation
     - the test clock multiplexer drives the ``hclk`` domain from
       ``clk_core``, the reset synchronizers are bypassed and every root
       clock gate is open
   * - ``scan_en``
     - 1 in shift, 0 in capture and in functional operation
     - the chains shift, and every clock gate is open
   * - ``clk_core``
     - the tester's clock, in shift and in capture
     - clocks every flip-flop
   * - ``hclk``
     - any
     - not used while ``test_mode`` is 1
   * - ``core_rst_n``
     - 1 in shift, changed in capture only while ``clk_core`` is stopped
     - drives the core resets directly
   * - ``hresetn``
     - 1 in shift, changed in capture only while ``clk_core`` is stopped
     - drives the AHB-Lite reset directly

The block has no test clock pin of its own. The SoC must select the tester's
clock onto ``clk_core`` with a multiplexer of its own while ``test_mode`` is
1. The chains mix the two clock domains without lockup latches, which is safe
only because both domains then run from ``clk_core``. With the reset
synchronizers bypassed, both reset pins reach the registers asynchronously,
so the constraints of ``scan_capture`` bound their delay and do not time
their removal, as the specification gives in section 11.

The constraints time shift and capture at the tester's clock in the modes
``scan_shift`` and ``scan_capture``, with ``scan_en`` and ``test_mode`` held
by case analysis. No budget is signed off for a change of ``scan_en``, which
reaches every scan flip-flop and clock gate, so the test protocol changes it
only while ``clk_core`` is stopped between shift and capture.

===============================
7. SRAM test and delay pins
===============================

The ten SRAMs are the kit's single-port macros with BIST ports, two
RM_IHPSG13_1P_256x64, four RM_IHPSG13_1P_512x16 and four
RM_IHPSG13_1P_256x16. Their wrappers tie every BIST input (``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``) to 0 and the delay input
``A_DLY`` to 1, as the kit's datasheet requires. None of these inputs reaches
a pin of the block, so the SoC has no access to the SRAMs' BIST.

The SRAM arrays are not part of the scan chains, which cover the logic up to
the SRAM inputs and from the registers at the SRAM outputs. The arrays can be
tested only through the functional ports, for example by streaming regions of
known gradients and comparing the labels. No such test is part of this
delivery.

===============
8. Revision B
===============

Revision B adds the noise threshold of the specification, section 16. A
neighbour counts as lower only when the pixel's gradient exceeds it by more
than delta, which firmware programs in ``CONTROL.DELTA``, bits 11:8, from 0
to 15. Delta is sampled at the start of each region, and delta 0 gives
revision A's function. Revision A has no threshold logic, and its
``DELTA`` field reads 0 and ignores writes.

Software tells the revisions apart by the ``ID`` register at offset 0x000.
The two revisions have the same outline, pins, layers and view names, so the
SoC takes either without a change to its floorplan, its connections or its
constraints. They differ as the following table gives.

.. list-table:: Revisions A and B
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Revision A
     - Revision B
   * - ``ID``
     - 0x5457_0041
     - 0x5457_0042
   * - ``CONTROL.DELTA``
     - reads 0
     - 0 to 15, reset 0
   * - Name at sign-off
     - ``dormer``
     - ``dormer_revb``
   * - Placed cells, run R44
     - 34,995
     - 36,048
   * - Utilization, run R44
     - 51.22%
     - 52.26%

=================
9. Hand-off views
=================

The hand-off views are built from the final layout database of each revision
by ``make handoff``, which ``make signoff`` runs for both. Revision A's views
are written into ``build/handoff``, and revision B's into
``build/handoff-revb`` by ``make handoff FLOW_WORK=build/flow-revb
HANDOFF=build/handoff-revb``. Every view of both revisions names the block
``dormer``, and each timing or layout view is written in an OpenROAD session
of its own. No view is kept in the repository. The following table lists the
views, how each is written and what it leaves out.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Written
     - Left out
   * - ``dormer.gds``
     - copied from the flow's final layout, with the SRAM and standard-cell
       layouts merged in
     - density fill, which the SoC's fill adds
   * - ``dormer.lef``
     - by ``write_abstract_lef -bloat_occupied_layers`` from the final
       database (section 9.4)
     - wiring shapes and antenna figures
   * - ``dormer.v``
     - by ``write_verilog`` from the final database, as a flat netlist with
       every logic cell, clock buffer, repair and hold buffer, tie cell,
       antenna diode and SRAM and the stitched scan chains
     - fill and decap cells, and supply connections
   * - ``dormer_slow.spef``, ``dormer_typical.spef``, ``dormer_fast.spef``
     - by extraction of every routed signal net from the final database with
       the kit's rules and via resistances, one corner a session
     - supply nets, and a resistance corner (resistance is nominal)
   * - ``dormer_func.sdc``, ``dormer_scan_shift.sdc``,
       ``dormer_scan_capture.sdc``
     - by the timing tool after it has read the block's constraints in each
       mode (section 9.2)
     - the sign-off command's procedures, which are resolved
   * - ``dormer_slow.lib``, ``dormer_typical.lib``, ``dormer_fast.lib``
     - by ``write_timing_model``, one corner a session, from the functional
       constraints without driving cells (section 9.3)
     - scan paths, power, on-chip variation and the earliest change of each
       output

The corners of the parasitics and of the timing models are those of the
kit's Liberty files, as the following table gives. The kit has one nominal
set of extraction rules, so the capacitance of the slow and fast parasitics
is scaled from it, as sign-off scales it.

.. list-table:: Corners of the views
   :header-rows: 1
   :widths: 16 30 30 24

   * - Corner
     - Standard cells
     - SRAMs
     - Capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 of nominal
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 of nominal

The views of both revisions were built from the final databases of run R44.
The views of run R17, written by the same scripts, were timed in the
stand-alone timing tool from ``dormer.v``, the parasitics and the constraint
files alone, and setup of ``func`` at the slow corner came out as sign-off
measured it in both revisions. The views of later runs were not timed in
this way.

9.1 Layout
----------

The GDS is the flow's final layout with the top cell ``dormer``, the outline
of section 1 as its extent and no shape on TopMetal2.

9.2 Constraints
---------------

The constraint files are written by the timing tool after it has read the
block's constraint file in each mode, with all three corners loaded. Their
port delays refer to the clock pin of the reference register of section 3
for each clock, the register whose clock arrival lies nearest the mean
arrival of that clock's registers at all three corners. A timing run that
reads ``dormer.v`` with these files therefore counts the port budgets of
section 5 from the same point as sign-off, and needs no procedure of the
sign-off command. The files hold the case analysis of ``test_mode`` and
``scan_en`` for their mode, the driving cells and loads of section 5, the
derate of sign-off, and the bounds on the crossings and on the resets.

9.3 Timing models
-----------------

Each timing model is written with only its own corner loaded, because with
several corners loaded the model of every corner takes the slow corner's
clock-to-output delay. It is made from the functional constraints without any
driving cell, because the tool counts a port's driver into every arc that
refers to the port and the SoC times its own drivers. Every arc therefore
starts from an ideal edge at the pin. Written with the assumed drivers, the
slow models of run R17 had 0.05 ns more on every clock tree and
clock-to-output arc. The setup of an input grew and its hold shrank by up to
0.33 ns in revision A and 0.49 ns in revision B, both at
``m_axis_label_tready``. This comparison, and the two others of this section
that name run R17, were made on that run's models and were not repeated on
those of later runs.

The clock pins carry the block's earliest and latest insertion delay as
clock tree path arcs (section 3), and setup, hold and clock-to-output arcs
count from the clock pins. Every model of run R44 carries the minimum and
maximum arc of both edges on ``clk_core`` and on ``hclk``. The capacitance
of each output pin is that of the block's own wire on the output's net,
which a timing tool adds to the SoC's load. Counted so, the clock-to-output
of the slow and fast models of revision A of run R17 matched the latest
arrival at all 110 outputs, timed on the final database with the same
parasitics, to within 1 ps.

The models leave out the following, and timing of the SoC on them is an
estimate, which the SoC confirms on ``dormer.v`` with the parasitics and the
constraint files.

* Each output arc holds the latest change of the output. The earliest change
  is the same for every output but ``s_ahb_hrdata``, which the register read
  multiplexer drives and which can change up to 0.66 ns before the arc at
  the fast corner (revision A, run R17). The block's own sign-off holds
  every output until the reference arrival (section 5).
* The models carry no on-chip variation derate, which the SoC applies on
  top, no power figures and no scan paths, since ``test_mode`` and
  ``scan_en`` are 0 in functional mode. Scan shift and capture are timed on
  ``dormer.v`` with the constraint files of those modes.

9.4 Abstract
------------

The abstract holds every signal pin as the final layout places it, and the
``VDD`` and ``VSS`` stripes of section 2 as pins on TopMetal1. Metal1 to
Metal5 and TopMetal1 are each blocked by one obstruction over the whole
outline, over the pins too, because the block's own wiring fills them.
TopMetal2 carries no obstruction and no pin. An abstract without wiring
shapes is the same for both revisions whenever their outline and pins are the
same.

The abstract carries no antenna figures, so the SoC's antenna check does not
see the gates behind the block's inputs. Inside the block every used input
but ``hclk`` drives one buffer or hold delay cell, and some inputs also drive
a diode. ``hclk`` drives the test clock multiplexer, in revision B through
one long-wire repeater of the clock tree (``sg13g2_buf_8``).

``make handoff`` checks the abstract against the pins and the die of the
final layout (``make abstract-check``). It fails unless every pin of the
layout is in the abstract with the same direction, use, layer and rectangles
and no other pin is, the size matches the die, the supply pins are TopMetal1
stripes, every signal pin reaches the outline's edge, each of Metal1 to
TopMetal1 is obstructed over the outline and nothing lies on TopMetal2. The
abstracts of both revisions of runs R19, R25 and R44 passed, those of
run R44 with 243 signal pins and 2 supply pins of 56 TopMetal1 stripes. On
the abstracts of run R17 the check failed on copies without supply pins,
with the TopMetal1 obstruction moved to TopMetal2 and with ``clk_core``
moved by one track.

The abstract of revision A, which is the same file in runs R14, R17 and R19,
was also placed in an otherwise empty OpenROAD design. The router reached pins
on all four edges from outside the outline, and a macro grid with only a
connection from TopMetal2 to TopMetal1 put a via at each of the crossings of
section 2 although the obstruction covers the stripes.

9.5 Pin placement of the two revisions
--------------------------------------

``make pin-compare`` compares the pins of two abstracts, by default
``build/handoff/dormer.lef`` and ``build/handoff-revb/dormer.lef``. It
reports every pin whose name, direction, use, layer or rectangles differ,
and any difference of the outline, and it fails on any difference. The
abstracts of the two revisions in run R44 were identical, with 245 pins and
299 shapes, 243 signal pins and the 56 TopMetal1 stripes of the two supply
pins. Release 1.0's abstracts of run R19 had 302 shapes and release 1.1's of
run R25 had 300, since their wider cores held 59 and 57 stripes. In runs
R19, R25 and R44 sign-off's frozen check of revision B against revision A
found no change of pins, pin order or outline. A copy of revision A's
abstract with ``clk_core`` moved by one track failed the comparison.

=============================
10. Sign-off and open items
=============================

Releases 1.0, 1.1 and 1.2 passed sign-off in both revisions. In run R44 the
sign-off step of ``make signoff`` ended with SIGNOFF PASS in both revisions
of release 1.2, revision A with 28 checks passed and revision B with 29,
because its frozen check against revision A also applies. ``make release``
then ran sign-off with its release bars on the same databases, and
revision A ended with SIGNOFF PASS with 29 checks passed and revision B with
SIGNOFF PASS with 30. DRC, LVS, routing, antennas, parasitics, equivalence,
the gate-level bench, coverage, mutants, crossings, slew, capacitance,
fanout and the static drop of section 2 pass in both, and the pins of both
are identical (section 9.5). The project's own scan, four-state,
utilization, clock, reset-path, idle-power and clock inventory checks pass
in both. The reset-path check times the paths from both crossing reset
synchronizers through the clear pins of the crossing registers
(specification, section 12.4), and its worst paths run from
``u_hclk_crossing_reset`` to ``s_ahb_hrdata[9]`` in revision A and to
``s_ahb_hrdata[1]`` in revision B. They meet the 4.5 ns output budget of
section 5 with 1.838 ns and 0.108 ns to spare. Release 1.0 passed the same
way in runs R19 and R20, and release 1.1 in run R25.

Run R44 built every stage of both revisions from a clean checkout. Its
final databases and hand-off views are identical to those of run R43, which
had rebuilt only the routed repair and the later steps on the stages of an
earlier run.

A later check of the GDS of revision B, by the kit's antenna deck with each
diffusion counted only from the metal that joins it and with the SRAMs' own
gates and wires, found the route to ``u_banks.u_bank_1.u_macro/A_ADDR[5]``
at a cumulative ratio of 260 on Metal4 against the kit's 200. Sign-off's
antenna check reads an SRAM through its LEF, and the kit's deck counts a
driver that only a higher metal reaches, so both passed that net. Revision A
has not been checked that way. The next release gives every SRAM input and
every gate on an SRAM output a diode of its own, and its sign-off runs that
deck (specification, section 12.8). It has not been built in full yet.

The following table gives the sign-off figures that the other sections do not
give, with their limits. Timing is in ``func`` at the slow corner unless the
row names another mode or corner.

.. list-table:: Sign-off results, run R44
   :header-rows: 1
   :widths: 34 24 24 18

   * - Figure
     - Revision A
     - Revision B
     - Limit
   * - Setup of ``clk_core``
     - +0.006 ns
     - +0.091 ns
     - at least 0
   * - Hold, worst of all modes, fast corner
     - +0.038 ns
     - +0.035 ns
     - at least 0
   * - Output hold, ``scan_shift`` and ``scan_capture``, fast corner
     - +0.139 ns
     - +0.159 ns
     - at least 0
   * - Port register skew, worst clock
     - 0.180 ns (``clk_core``)
     - 0.301 ns (``hclk``)
     - at most 0.5 ns
   * - Port register skew of ``clk_core``, ``scan_shift`` and
       ``scan_capture``
     - 0.181 ns
     - 0.287 ns
     - at most 0.6 ns
   * - Clock slew, typical corner
     - 126 ps
     - 128 ps
     - at most 150 ps
   * - ``clk_core`` insertion delay, slow, typical and fast corners
     - 2.800, 1.753 and 1.163 ns
     - 2.757, 1.742 and 1.162 ns
     - at most 3.0 ns
   * - ``clk_core`` skew, slow, typical and fast corners
     - 0.489, 0.303 and 0.196 ns
     - 0.541, 0.341 and 0.228 ns
     - at most 0.6 ns
   * - ``clk_core`` spread in the scan modes, ``hclk`` registers
       included, slow, typical and fast corners
     - 0.489, 0.302 and 0.184 ns
     - 0.524, 0.319 and 0.210 ns
     - at most 0.6 ns
   * - Idle standard-cell power against the sustained workload's
     - 5.3% (1.645 of 31.071 mW)
     - 6.8% (2.210 of 32.278 mW)
     - at most 15%
   * - Power of the sustained workload, typical corner
     - 38.57 mW
     - 39.76 mW
     - none
   * - Utilization
     - 51.22%
     - 52.26%
     - 52.3% to 53.0% in revision B
   * - Placed cells
     - 34,995
     - 36,048
     - none

The insertion delay and skew are those of the project's clock report, taken
from the clock tree path arcs of the timing models (section 3), over every
``clk_core`` sink, the SRAM clock pins included, with the larger of the two
edges. The report's own timing of each final database agreed with the arcs
within 0.005 ns. The spread of the scan modes is the report's timing of the
final database on the rising edge, on which every register and SRAM
samples. The ``hresetn`` crossings of ``scan_capture`` are listed in
the sign-off configuration beside those of ``core_rst_n``, so the crossings
check finds no unlisted crossing in either revision.

The following items remain open or weak in both revisions:

* The enables of the root clock gates are not observable in scan test
  (design review, G4).
* The testbench's check of the region cycles compares against figures
  recorded from the present RTL.
* The placed cells of section 8 exceed the planned 31,000.
* In release 1.0 the routed repair (``repair_design``) put a
  ``sg13g2_buf_8`` on the ``clk_core`` input net, ahead of the clock tree's
  root buffer. The buffer lies inside the block, so its delay is part of
  the arcs of section 3. Releases 1.1 and 1.2 hold the clock nets out of
  every repair, release 1.2 from placement on.
* Six mutants survive in each revision, as the mutants notes of the sign-off
  report give them. Of the full set, 22 holds one bit of the descent write
  FIFO's entries at 1, 23 holds the first stage of one event synchronizer at
  0, 27 holds the bank gate's test enable at 1 at one walker gate and 29
  holds it at 0. Of the control set, 103 inverts a constant in the
  sequencer's clear state and 104 holds the record FIFO's push at 0.
* Release 1.0's own clock report read its insertion delay and skew 0.2 to
  0.5 ns below the clock tree arcs, because its extraction never reached
  the timer. Measured by the arcs, release 1.0 stays within the limits with
  2.936 ns of insertion and 0.517 ns of skew at the slow corner in revision
  B (run R21).
* Revision B's ``hclk`` tree spreads by 0.475 ns at the slow corner
  (section 3). Sign-off's ``hclk`` port register skew passes at 0.301 ns,
  and no limit applies to the spread itself.
* Figures that rest on an abstract or typical-only model are estimates. The
  static drop of section 2 does not see the SRAMs' own grids, the power
  figures are computed at the typical corner only, and timing of the SoC on
  the timing models of section 9.3 is an estimate until the SoC confirms it
  on ``dormer.v``.

The SoC's floorplan can take the outline, the pins and the abstract as final.
Its timing can take the views of section 9 as those of the databases that
passed sign-off in run R44.
