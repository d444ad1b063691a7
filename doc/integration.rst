############################
Dormer-TWE integration notes
############################

Dormer-TWE is the toboggan watershed segmentation engine of the machine-vision
inspection SoC, which holds one engine. It is delivered as one hard block,
named ``dormer`` in revision A and ``dormer_revb`` in revision B, and
revision B is built in revision A's outline, pins and layers. The
block takes gradients from the gradient filter, sends labels to the blob DMA
and is programmed by firmware over AHB-Lite. Its function is given in the
specification and its ports and registers in the interface specification.
The block is not signed off yet, and section 8 lists what is open.

=====================
1. Outline and pins
=====================

The outline is a 3:2 rectangle, and every signal pin stands on its edge. The
size of the outline, the core margin and the span of each pin group along its
edge are given in the specification, section 14.1, and the SRAM placement
inside the outline in section 14.2. The pins are grouped by edge and layer as
the following table gives.

.. list-table:: Pin edges and layers
   :header-rows: 1
   :widths: 50 14 36

   * - Ports
     - Edge
     - Layer
   * - ``s_axis_grad_*``
     - west
     - Metal3
   * - ``m_axis_label_*``
     - east
     - Metal3
   * - ``clk_core``, ``hclk``, ``core_rst_n``, ``hresetn``, ``s_ahb_*``,
       ``irq``
     - north
     - Metal2
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal2
   * - ``VDD``, ``VSS``
     - over the core
     - TopMetal1 (section 2)

The ``clk_core`` pin stands above the centre of the SRAM bank cluster, where
the root of the block's clock tree is placed.

The spans are derived from the placed SRAMs. Within its span each group is
placed in name order at an even pitch, on the routing tracks, so the pin
places follow from the outline and the SRAM places alone and are the same in
both revisions. The outline was fixed at RTL freeze at 1,820.16 µm by
1,213.38 µm for both revisions, and the exact pin positions are those of the
LEF abstract (section 7).

Inside the outline the block uses Metal1 to Metal5 for its signals and its
grid, and TopMetal1 for its supply stripes. TopMetal2 is left free over the
whole block and belongs to the SoC.

=====================
2. Supply connection
=====================

The block has one supply, ``VDD`` and ``VSS``, for its standard cells and its
SRAMs. Inside the block the SRAM pins ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` and ``VSS!`` to ``VSS``, so the SoC brings no separate array supply.
The supply pins are the block's vertical TopMetal1 stripes, which run over the
height of the core with ``VDD`` and ``VSS`` alternating. Their width and pitch
are given in the specification, section 13.

The SoC feeds the block only where its horizontal TopMetal2 straps cross the
TopMetal1 stripes, and it places a via at every crossing of a strap with a
stripe of the same net. The block's static drop is analysed with one ``VDD``
and one ``VSS`` strap every 150 µm over the whole width of the block, the
``VDD`` straps centred 75 µm above the south edge of the core and each ``VSS``
strap centred 75 µm above a ``VDD`` strap. The feed points at those crossings
are generated from the block's grid by ``make ir-sources`` into the sign-off
configuration. A sparser feed raises the drop inside the block, and the block
must then be analysed again with the SoC's strap positions.

The static drop may reach at most 3% of the supply on each rail, at the power
of the sustained workload. The drops of the SoC's grid and of the block's grid
add, and this block takes the whole limit as its own share, from the strap
crossings to its cells and SRAM pins. The drop of the SoC's grid, from the
supply pads to the straps over the block, is not part of that share and must
be budgeted at the SoC level on top of it.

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
     - Driver assumed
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

The block buffers ``clk_core`` from its pin to every sink, the SRAM clock pins
included. The port budgets of section 5 count from the clock's arrival at the
block's port registers, so the SoC's clock tree must balance the gradient
filter's and the DMA's registers against that arrival and not against the
``clk_core`` pin. The specification limits the block's insertion delay and
skew in section 12.3, and the present tree misses both limits (section 8).
The Liberty model of section 7 will carry the latencies of both clocks.

While ``test_mode`` is 1 the test clock multiplexer drives the ``hclk`` domain
from ``clk_core``, and ``hclk`` is not used (section 6).

==========
4. Resets
==========

Each clock domain has its own reset, as the following table gives. Both are
active low and are asserted asynchronously.

.. list-table:: Resets at the boundary
   :header-rows: 1
   :widths: 16 50 34

   * - Reset
     - Release
     - Inside the block
   * - ``core_rst_n``
     - at any time, asynchronously to both clocks
     - released through a two-stage reset synchronizer on ``clk_core``
   * - ``hresetn``
     - synchronously to ``hclk``, by the fabric, within the AHB-Lite input
       budget of section 5
     - used directly by the AHB-Lite slave and the configuration registers

Each reset must be held low for at least 40 ns, which is four cycles of
``hclk``, as the specification gives in section 9.1. That length counts edges
of both clocks, so it assumes that both clocks run while the reset is low.

``core_rst_n`` needs no timing relation to ``clk_core`` at the SoC. Its path
to the reset synchronizers is bounded in the constraints (section 5), and the
core logic leaves reset at the second rising edge of ``clk_core`` after the
release.

``hresetn`` has no synchronizer inside the block, so that a transfer in the
first ``hclk`` cycle after its release is taken. Its recovery and removal are
timed against ``hclk`` at the AHB-Lite input budget. A reset controller that
releases ``hresetn`` asynchronously must therefore synchronize it to ``hclk``
on the SoC side.

Either reset may be applied alone, at any time and in any order, also in the
middle of a transfer. The effect of each reset is given in the interface
specification, section 6, and the release sequence in the specification,
section 9.3. After a core reset, an access to a core-side register gets an
ERROR response until ``STATUS.CORE_READY`` is 1, so firmware waits for that
bit before it reads the counters.

In test mode the reset synchronizers are bypassed and the reset pins drive
the resets directly (section 6).

=======================
5. Port timing budgets
=======================

The block's constraints assume the external delays below at its ports, the
same in both directions of each interface. Each delay counts from the mean
arrival of the clock at the block's registers on that interface, at every
corner, and not from the clock pin. An input delay is the time after that
arrival at which the input reaches the pin, and an output delay is the time
that the outside needs before the next arrival. The minimum delays are 0 in
both directions, so an input may change as soon as the clock reaches the port
registers, and an output keeps its value at least until then.

.. list-table:: Port budgets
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
budget is the shortest, and the DMA stands farther away. Every input is captured in a register before
any logic and every output comes from a register, with the two exceptions
that the specification gives in section 12.2. No path runs from an input port
to an output port without a register.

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
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In run R06 the chains
held 6,638 flip-flops, in chains of 829 and 830. The test inputs are used as
the following table gives.

.. list-table:: Test inputs
   :header-rows: 1
   :widths: 20 26 54

   * - Input
     - Value
     - Effect
   * - ``test_mode``
     - 1 for the whole test, 0 in functional operation
     - the test clock multiplexer drives the ``hclk`` domain from
       ``clk_core``, the reset synchronizers are bypassed and every clock
       gate is open
   * - ``scan_en``
     - 1 in shift, 0 in capture and in functional operation
     - the chains shift, and every clock gate is open
   * - ``clk_core``
     - the tester's clock at 50 MHz, in shift and in capture
     - clocks every flip-flop
   * - ``hclk``
     - any
     - not used while ``test_mode`` is 1
   * - ``core_rst_n``
     - 1 in shift, constant through a capture
     - drives the core reset directly
   * - ``hresetn``
     - 1 in shift, timed on ``clk_core`` in capture
     - drives the AHB-Lite reset

The block has no test clock pin of its own. The SoC must select the tester's
clock onto ``clk_core`` with a multiplexer of its own while ``test_mode`` is
1. The chains mix the two clock domains without lockup latches, which is safe
only because both domains then run from ``clk_core``.

The constraints time shift and capture at the tester's clock in the modes
``scan_shift`` and ``scan_capture``, with ``scan_en`` and ``test_mode`` held by case
analysis. No budget is signed off for a change of ``scan_en``, which reaches
every scan flip-flop and clock gate. The test protocol should therefore
change it only while ``clk_core`` is stopped between shift and capture.

=================
7. Hand-off views
=================

The hand-off views are built from the final layout database of each
revision by ``make handoff``. Revision A's views are written into
``build/handoff``, and revision B's into ``build/handoff-revb`` by
``make handoff FLOW_WORK=build/flow-revb HANDOFF=build/handoff-revb``. Every
view names the block ``dormer``, and each is written in a timing or layout
session of its own. The following table lists the views.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``dormer.gds``
     - the layout of the block with the SRAM layouts merged in, as the flow
       streamed it
   * - ``dormer.lef``
     - the abstract, with every signal pin on its own layer, the ``VDD``
       and ``VSS`` stripes as pins on TopMetal1, and one obstruction over
       the whole outline on each of Metal1 to Metal5 and TopMetal1
   * - ``dormer.v``
     - the flat Verilog netlist of the final database, with every logic
       cell, clock buffer, repair and hold buffer, tie cell, antenna diode
       and SRAM and the stitched scan chains, and without fill cells and
       supply connections
   * - ``dormer_slow.spef``, ``dormer_typical.spef``, ``dormer_fast.spef``
     - the parasitics of every routed signal net, extracted from the final
       layout with the kit's extraction rules
   * - ``dormer_func.sdc``, ``dormer_scan_shift.sdc``,
       ``dormer_scan_capture.sdc``
     - the constraints of each mode as they apply to ``dormer.v``, with
       propagated clocks
   * - ``dormer_slow.lib``, ``dormer_typical.lib``, ``dormer_fast.lib``
     - timing models of the block in functional mode

The abstract leaves TopMetal2 free, as section 1 requires, and blocks every
other layer over the whole outline, because the block's own wiring fills
them. An abstract without wiring shapes is the same for both revisions
whenever their outline and pins are the same.

The corners of the parasitics and of the timing models are those of the
kit's Liberty files, as the following table gives. The kit has one
nominal set of extraction rules, so the capacitance of the slow and fast
parasitics is scaled from it and their resistance is nominal.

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

7.1 Constraints
---------------

The constraint files are written by the timing tool after it has read the
block's constraint file in each mode. Their port delays refer to the clock
pin of one register for each clock, the register whose clock arrival lies
nearest the mean arrival of that clock's registers at all three corners. A
timing run that reads ``dormer.v`` with these files therefore counts the
port budgets of section 5 from the block's port registers, and it needs no
procedure of the sign-off command. The files hold the case analysis of
``test_mode`` and ``scan_en`` for their mode, and the bounds on the
crossings and on ``core_rst_n`` that section 5 describes.

7.2 Timing models
-----------------

Each timing model is written with only its own corner loaded, from the
functional constraints without the driving cells of ``clk_core`` and
``hclk``, because the SoC times its own clock drivers. The clock pins carry
the block's minimum and maximum insertion delay as clock tree path arcs,
and setup, hold and clock-to-output arcs count from the clock pins. The
models hold no scan paths, since ``test_mode`` and ``scan_en`` are 0 in
functional mode, so scan shift and capture are timed on ``dormer.v`` with
the constraint files of those modes.

7.3 Pin placement of the two revisions
--------------------------------------

``make pin-compare`` compares the pins of two abstracts, by default
``build/handoff/dormer.lef`` and ``build/handoff-revb/dormer.lef``. It
reports every pin whose name, direction, use, layer or shapes differ, and
any difference of the outline, and it fails on any difference. In run R14 the
abstracts of the two revisions were identical, with 245 pins and 302 shapes,
and sign-off's frozen check of revision B against revision A found no change
of pins, pin order or outline.

===========================
8. Items not signed off
===========================

The block has not been signed off. Run R14 built both revisions from a clean
checkout to GDS and signed them off with extracted parasitics. DRC, LVS,
routing, antennas, equivalence, crossings, the gate-level bench and the static
drop at the strap feed of section 2 pass in both, and the pins of both are
identical. The items below are still open, and each stands in the project's
pending lists with its figure.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 54 16

   * - Item
     - State
     - Run
   * - Setup at the slow corner
     - revision A −0.105 ns at two leaf clock-gate enables after the
       routed repair of R15 (−1.270 ns in R14), revision B −0.328 ns
     - R14, R15
   * - Removal of ``hresetn``
     - −0.048 ns in scan capture at the fast corner, at the core-side
       crossing reset synchronizer, revision A
     - R14
   * - ``clk_core`` skew and insertion delay
     - skew 0.931 ns (A) and 0.824 ns (B) at the slow corner, insertion
       3.158 ns (A); the typical and fast corners meet both limits
     - R14
   * - Idle standard-cell power
     - 19.5% (A) and 17.9% (B) of the workload's, against 15%
     - R14
   * - Slew
     - one leaf-gate enable net at the slow corner, a few SRAM inputs at
       the typical corner, and clock slew of 175 to 198 ps at one to three
       leaf nets at the typical corner
     - R14, R15
   * - Mutants of the testbench
     - 25 of 30 caught in each revision, against 26 needed
     - R14

The SoC's floorplan can take the abstract, the pins and the outline of
section 1 as final. The timing models and parasitics of section 7 carry the
setup misses above, so the SoC's timing must not treat them as signed off.
