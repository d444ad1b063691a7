########################
Dormer-TWE specification
########################

Dormer-TWE is the toboggan watershed segmentation engine of the machine-vision
inspection SoC. It takes a gradient image from an AXI4-Stream in regions of 64
by 32 pixels, gives every pixel a pointer to its lowest neighbour, follows the
pointers to their minima and streams out each pixel's label, which is the
11-bit address of its minimum, together with the pointer and two flags.
Firmware programs the engine over AHB-Lite and merges the two-pixel seams
between regions. The ports and registers, as seen from outside, are specified
in the interface specification.

The block is implemented flat, as one level named ``dormer``, in IHP SG13G2
with the kit's single-port SRAMs. It runs at 120 MHz on ``clk_core`` and
100 MHz on ``hclk``. No unit is hardened on its own, because the block closes
flat and a partition boundary would fall across the walker loop of
section 15.4, the one loop that is already tight. Revision B adds a noise
threshold to the pointer rule (section 16) and is a second build of the same
block, named ``dormer_revb``.

======================
1. Units
======================

The engine is built from the units below, one module per file. The number of
walkers is the parameter ``WALKERS`` of the top module. It is planned at 4 and
may be set from 2 to 4. It sets how many walks run at once, which changes
only the length of the walk phase, and the walks run alongside the later
descent passes. On the testbench images a region takes 3% more cycles with
three walkers and 11% more with two than with four (section 15.5).

.. list-table:: Units
   :header-rows: 1
   :widths: 16 62 22

   * - Unit
     - Function
     - Macros
   * - ``loader``
     - AXI4-Stream slave with one input register, writes a region into the
       free store buffer
     - none
   * - ``store``
     - ping-pong control of the two region buffers
     - 2 x RM_IHPSG13_1P_256x64
   * - ``descent``
     - 4x4 gradient window, one quad a cycle, runs the descent passes
       (section 5), labels pixels at descent time, marks quads that hold
       walker starts
     - none
   * - ``label_banks``
     - four banks of records, one output register each
     - 4 x RM_IHPSG13_1P_512x16
   * - ``xbar``
     - fixed priority of descent, scan and readout over the walkers, one
       round-robin arbiter per bank among the walkers, bit-masked writes
     - none
   * - ``scan``
     - sweeps the pending bitmap, reads marked quads and fills the dispatch
       queue
     - none
   * - ``walker``
     - follows a chain, pushes it, relabels it by popping (``WALKERS``
       copies)
     - 1 x RM_IHPSG13_1P_256x16 each
   * - ``readout``
     - reads one quad a beat, resolves the remaining pointers, AXI4-Stream
       master with a register slice
     - none
   * - ``sequencer``
     - region phases, pass count, clock-gate enables, idle detection
     - none
   * - ``regs``
     - AHB-Lite slave on ``hclk``, control, status, interrupt and counters
     - none
   * - ``cdc``
     - handshake and toggle crossings between ``hclk`` and ``clk_core``
     - none

Every SRAM, clock gate, clock multiplexer, synchronizer and reset synchronizer
stands behind a wrapper. The SRAM wrappers tie the ports as the kit's
datasheet requires (``A_DLY`` high, BIST inputs low). The clock-gate wrapper
holds one ``sg13g2_slgcp_1`` with its test enable.

======================================
2. Region, quads, banks and neighbours
======================================

A region is 64 columns (x = 0 to 63) by 32 rows (y = 0 to 31) of unsigned 8-bit
gradients. The address of a pixel is a = 64y + x, 11 bits wide.

The region is divided into 512 quads of 2 by 2 pixels. Quad (q, k), with
q = 0 to 15 and k = 0 to 31, holds four pixels named by their place in the
quad, as the following table shows. The quad address is 32q + k, 9 bits wide.

.. list-table:: Pixels of quad (q, k)
   :header-rows: 1

   * - Name
     - Row y
     - Column x
     - Bank
   * - TL
     - 2q
     - 2k
     - 0
   * - TR
     - 2q
     - 2k + 1
     - 1
   * - BL
     - 2q + 1
     - 2k
     - 2
   * - BR
     - 2q + 1
     - 2k + 1
     - 3

The records of a region are held in four label banks, interleaved by row and
column parity. The bank of a pixel is 2·y[0] + x[0], and its address in the
bank is {y[4:1], x[5:1]}, which equals the quad address. One quad is therefore
one word at the same address in each of the four banks, and the descent, the
scan and the readout access a whole quad in one cycle.

A pointer names one of the eight neighbours by a 3-bit code. The codes follow
the raster order of the neighbours, as listed below. Neighbours outside the
region do not exist.

.. list-table:: Neighbour codes
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Name
     - UL
     - U
     - UR
     - L
     - R
     - DL
     - D
     - DR
   * - (dy, dx)
     - (−1, −1)
     - (−1, 0)
     - (−1, +1)
     - (0, −1)
     - (0, +1)
     - (+1, −1)
     - (+1, 0)
     - (+1, +1)

==========
3. Records
==========

Each label bank word is one 16-bit record, laid out as follows.

.. list-table:: Record fields
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 15:13
     - dir
     - neighbour code of the pointer, 0 when the pixel has none
   * - 12:11
     - flags
     - state of the record
   * - 10:0
     - label
     - label, candidate or 0, by state

The flags encode four states, given in the next table.

.. list-table:: Record states
   :header-rows: 1

   * - Flags
     - State
     - Label field
   * - 00
     - POINTER (unlabeled with a pointer)
     - 0
   * - 01
     - PENDING (plateau pixel not yet drained)
     - candidate, the lowest pixel address known so far in its plateau
   * - 10
     - labeled
     - label
   * - 11
     - labeled minimum
     - label, the own address for a one-pixel minimum

A record in state 10 or 11 is called LABELED below. Writes use the SRAM bit
mask, so a walker that labels a pixel writes the flags and the label field and
leaves the direction as it is, with no read-modify-write.

===============
4. Pointer rule
===============

For a pixel p and an existing neighbour n, the difference d = g_p − g_n is
formed in 9-bit two's complement, so that no value wraps. The neighbour is
lower when d > delta and equal when d = 0. Otherwise it is neither, which
covers higher neighbours and, in revision B, neighbours that are lower by
delta or less. Delta is 0 in revision A. Section 16 gives its range and
where it comes from.

Each pixel belongs to one of three classes.

* A descending pixel has at least one lower neighbour. Its target is the lower
  neighbour with the smallest gradient, and among equal smallest gradients the
  one with the lowest code.
* A plateau pixel has no lower neighbour and at least one equal neighbour.
* A single minimum has neither. Its record is {dir 0, flags 11, label = own
  address}.

A plateau is an 8-connected set of equal plateau pixels together with the
equal descending pixels beside them, which are its exits. Every plateau pixel
of a plateau with an exit must drain to an exit along equal pixels. A plateau
without an exit is one regional minimum, and its label is its lowest pixel
address. The descent passes of section 5 decide both from the gradients.

==================
5. Descent passes
==================

5.1 Order
---------

The descent processes a region in passes of one quad a cycle, plus stall
cycles. Pass 0 runs forward, and the later passes alternate backward, forward,
backward and so on.

A forward pass takes the quads in address order from 0 to 511 and the pixels
of each quad in the order TL, TR, BL, BR. A backward pass takes the quads from
511 down to 0 and the pixels of each quad in the order BR, BL, TR, TL. A
neighbour n precedes a pixel p in a pass when n comes before p in that pass's
order.

Every pass recomputes the classes and the lower and equal relations from the
gradients in the store. Each pixel uses only the states of its preceding
neighbours, as they stand after their own processing in the same pass. Inside
a quad the state therefore flows from TL to BR in a forward pass and from BR to
TL in a backward pass.

A preceding neighbour is seen in one of three states. It is LABELED, with its
label, when its flags are 10 or 11, POINTER when its flags are 00, and PENDING,
with its candidate, when its flags are 01.

5.2 Processing a pixel
----------------------

Pixel p is processed with its record R from the previous pass. In pass 0 there
is no previous record. The first of the following rules that applies gives the
new record.

1. A LABELED record R is left unchanged.
2. In pass 0 a single minimum is written as {dir 0, flags 11, label = own
   address}.
3. A descending pixel with target t is written in pass 0 as {dir, 10,
   label of t} when t precedes p and is LABELED, and as {dir, 00, 0}
   otherwise. A POINTER record, which a descending pixel or a plateau pixel
   that drained in an earlier pass holds, is left unchanged by later passes,
   so labels are not propagated after pass 0.
4. A plateau pixel whose record is PENDING with candidate c first tries to
   drain. In pass 0 the candidate c is the pixel's own address.

   a. The pixel drains when some equal neighbour that precedes it is POINTER
      or LABELED. Such a neighbour is an exit or a plateau pixel that has
      already drained. Among them the one with the lowest code is taken. In
      pass 0 the record becomes {code, 10, label} when that neighbour is
      LABELED and {code, 00, 0} otherwise. In later passes it always becomes
      {code, 00, 0}.
   b. Otherwise the candidates merge. The new candidate c' is the minimum of
      c and the candidates of the preceding equal neighbours that are PENDING,
      and the record becomes {0, 01, c'}.

While processing p, the pass raises its AGAIN flag when some preceding equal
neighbour m of p is PENDING and, after p has been processed, either p is not
PENDING or the candidate of p is below the candidate of m. In both cases m
has missed information that only a pass in the other direction can bring it.
A descending pixel counts as not PENDING, so only plateau pixels and
descending pixels with an equal neighbour can raise AGAIN.

5.3 Number of passes
--------------------

After pass 0 the sequencer starts another pass only when the last pass raised
AGAIN. A pass carries a candidate or a drain along every path of equal pixels
whose pixels follow each other in that pass's order, so a plateau whose paths
turn back against the order needs about one pass for each turn. Serpentine
plateaus need many passes, and so do the flat parts of low-noise images,
whose plateaus wind in the same way.

The number of passes is bounded as follows. Take a plateau pixel p and a
shortest path of equal pixels to it, from the pixel that holds the lowest
address of a plateau without an exit, or from the nearest exit of a plateau
with one. Two pixels of a shortest path are neighbours only when they follow
each other on it. The four pixels of a quad are neighbours of each other, so
the path holds at most two pixels of each of the 512 quads, which makes at
most 1,024 pixels and 1,023 steps. The path therefore splits into at most
1,023 runs, each of which follows one pass order, and pass k has carried the
information to the end of run k at the latest. Every record is final after
the 1,024th pass, and a pass after which every record is final raises no
AGAIN, because every pair of equal neighbours is then either PENDING with
one candidate or not PENDING (section 5.4). No region needs more than 1,024
passes.

``MAX_PASSES`` is 1,024, and the sequencer counts passes in ten bits. Should
the 1,024th pass still raise AGAIN, the passes would end with the records as
they stand, the pass-limit counter in ``ERRORS`` would increment and the
``PASS_LIMIT`` interrupt bit would be set. By the bound above no region
reaches the limit, so no plateau is labeled in parts.

A later pass takes at most 1,042 cycles, which are 16 processed or reloaded
quad rows of 32 cycles, 512 stall cycles for written quads and the fill of 18
cycles (section 5.6). A reload between processed rows of a pass takes up to
about 10 cycles more than section 5.6 gives, which the bound absorbs, because
a pass with reloads writes the quads of fewer rows. The passes of a region
therefore end within 530 + 1,023 × 1,042 = 1,066,496 cycles, or 8.9 ms at
120 MHz. The slowest region constructed so far is the ``zigzag`` case, a
plateau of 714 pixels in eleven two-row zigzags joined at alternate ends,
whose every step turns against the pass order. The reference model gives it
662 passes and 279,157 region cycles with four walkers. The serpentine
corridor of the ``serpentine`` case, 1,007 pixels on 16 rows, takes 16
passes and 7,704 cycles in the model.
Section 15.5 gives the region cycles of the testbench images and of
low-noise images.

5.4 Properties
--------------

The following properties follow from the rules. The reference model and the
testbench check them on every region.

* Pointers never form a cycle. A descending pixel points to a pixel of
  strictly lower gradient. A drained plateau pixel points to an equal pixel
  that was an exit or had drained strictly earlier, in an earlier pass or
  earlier in the same pass. Along any chain the gradient never rises, and
  among equal gradients the drain time strictly falls.
* When a pass raises no AGAIN, every pair of equal neighbours is either both
  PENDING with one candidate or both not PENDING. A PENDING set therefore has
  no exit, and its common candidate is the lowest address in it, because
  candidates start at the own address and move only between equal
  neighbours. Every other plateau pixel drains through an exit.
* A region that is one flat plateau, with all gradients equal, ends after
  pass 0 with every candidate 0. In the forward order every pixel except
  pixel 0 has a preceding neighbour that has already taken candidate 0. For
  TL it is the left neighbour, or the upper one in column 0, and for the other
  three pixels of a quad it is TL. No pixel can then raise AGAIN.

5.5 Labeling at descent time and the line buffer
------------------------------------------------

In pass 0 a descending pixel whose target precedes it and is already LABELED
takes the target's label at once (rule 3), and so does a plateau pixel that
drains to a LABELED neighbour. The POINTER pixels that remain are labeled by
the walkers (section 7) or by the readout (section 8).

The states of preceding neighbours come from three places. Pixels of the same
quad are taken from the quad's own pipeline stage. The column beside the quad
comes from the quad before it in the pass. The row above the quad row in a
forward pass, or below it in a backward pass, comes from a line buffer of 64
entries, each holding a 2-bit state and an 11-bit label or candidate.

A quad writes the states of its bottom row, or of its top row in a backward
pass, into the line buffer for the next quad row, but the next quad of the
same quad row still reads one of those two entries. The write of that column
(the right column in a forward pass, the left column in a backward pass) is
therefore delayed by one quad. Without the delay, quad (q, k + 1) of a
forward pass would read entry 2k + 1 after quad (q, k) had replaced it with
row 2q + 1, and an up-left pointer across the quad boundary would get a label
from the wrong row.

5.6 Row skipping in later passes
--------------------------------

A later pass processes only the quad rows that can change. When pixel p
raises AGAIN in pass P because of a preceding equal neighbour m, the quad row
that holds m is marked for pass P + 1. Pass P + 1 processes a quad row when
the row is marked, or when the row processed just before it in the pass order
is its neighbour and changed the state of a record in pass P + 1. Every other
quad row is skipped. Pass 0 processes every row, and a pass with no marked
row does not run, which is the case of a pass that raised no AGAIN.

A skipped row would not have changed in a full pass, so the records after each
pass are those of full passes and section 5.4 holds unchanged.

A processed quad row whose neighbour before it in the pass order was skipped
finds that neighbour's states missing from the line buffer. The descent
therefore reloads the line buffer from the neighbour row's records in the
banks, with 32 quad reads, before it processes the row. A later pass needs of
a neighbour only whether it is PENDING and its candidate, and that is what the
reload keeps.

A later pass costs 32 cycles for each processed row, 32 cycles for each
reload and the pipeline fill. Each quad that it writes adds one stall cycle,
because the banks are single-port.

5.7 Bank traffic and walker starts
----------------------------------

Pass 0 writes every quad to all four banks. A later pass reads a quad's
records only when the quad holds a plateau pixel, which the gradients show,
besides the reloads of section 5.6. The pixels of other quads are known to
be not PENDING from their class alone, which is all a later pass needs of
them. A later pass writes only the records that it changed, with one write
enable per bank, and leaves the other banks of the quad unwritten.

A POINTER pixel whose target lies in a later quad, in forward quad order, is a
walker start. Every other POINTER pixel has its target in an earlier quad or
in its own quad, and the readout resolves it (section 8). The directions that
lead into a later quad depend on the pixel's place in its quad, as the
following table gives.

.. list-table:: Directions into a later quad
   :header-rows: 1
   :widths: 20 80

   * - Place
     - Directions
   * - TL
     - none
   * - TR
     - R, DR
   * - BL
     - DL, D, DR
   * - BR
     - UR, R, DL, D, DR

When the descent writes a quad that holds a new walker start, it marks the
quad in the scan's pending bitmap, which has one bit a quad. In pass 0 every
walker start is new. In a later pass a start is new when the write changed its
record, which happens when a PENDING pixel drains.

================
6. Region phases
================

The label banks hold one region, so the regions follow each other on the
banks. Loading of the next region overlaps all phases in the other store
buffer. The loader holds each accepted beat in one input register and writes
beat n of a region to word n of a store buffer, so each word holds eight
pixels of one row of one tile. The interface specification, section 2.2,
gives when a beat is accepted. The descent reads the words it needs for its
window with a latency of two cycles.

A region starts when a store buffer holds a complete region and the banks
are free. The descent starts pass 0, and samples delta, at the third rising
edge of ``clk_core`` after the later of two edges. One is the edge at which
the loader writes the region's last beat into the store, which is the edge
after the one that accepted that beat. The other, when a previous region is
still in process, is the edge at which the sequencer frees its store buffer,
which is the second edge after the one that accepted its last label beat.

The walk phase begins when pass 0 ends and runs alongside the later passes,
which follow one another as long as the last pass raised AGAIN. The walk phase
ends when the passes have ended, the pending bitmap and the dispatch queue are
empty and every walker is idle. The readout then runs until its last beat has
been accepted, and the sequencer frees the store buffer for the loader. The
phases are listed below with their bank traffic and their length.

.. list-table:: Region phases
   :header-rows: 1
   :widths: 18 44 38

   * - Phase
     - Bank accesses
     - Cycles
   * - Pass 0
     - 2,048 record writes, one quad a cycle
     - 512 plus the pipeline fill
   * - Later passes
     - reads of quads with plateau pixels, line-buffer reloads, writes of
       changed records
     - as section 5.6 gives
   * - Walk
     - quad reads of the scan, chain reads, label writes
     - from the end of pass 0, alongside the later passes, as long as the
       walkers need
   * - Readout
     - 2,048 record reads, one quad a beat
     - 512 plus the fill and any backpressure

Later passes change PENDING records only, and walkers change POINTER records
only, so the two never write the same record. Since a later pass writes only
the banks whose record changed, it never overwrites a label that a walker has
written after the pass read the quad.

The reference model counts the phase cycles on the testbench images, and the
bench measures the region cycles of the workload. Section 17.2 gives the
figures with which this schedule was chosen, and the run records give the
present ones.

======================
7. Scan and walkers
======================

7.1 Scan and dispatch queue
---------------------------

The scan sweeps the pending bitmap one quad row at a time in quad-address
order and wraps round from the last row to the first. It keeps sweeping while
the passes run or the bitmap holds a quad, because later passes and abandoned
walks mark quads again. Each marked quad is taken out of the bitmap and read
from all four banks in one cycle, and every walker start in it goes into the
dispatch queue with its address and direction. The queue is eight entries
deep, and an idle walker takes the oldest entry. A quad whose starts do not
all fit into the queue when its records arrive is marked again and read on a
later sweep.

The queue compares every label write of the walkers with the addresses that
it holds and with the starts on their way into it, and drops a pixel that has
been labeled meanwhile, because it would only be walked again. A pixel
labeled in the cycle in which it is dispatched is walked once more and gets
the same label, which costs cycles only.

7.2 Walker
----------

Each walker walks one start pixel s at a time with its own stack of 256
entries. The top of the stack is held in a register and the entries below it
in one RM_IHPSG13_1P_256x16, and the stack counts as full when it holds 256
addresses.

1. The walker puts s on its stack and reads the record of its target.
2. When the target is LABELED, the label L of the walk is its label field.
   When the target is PENDING and its read was granted after the passes
   ended, L is its candidate, because the target then belongs to a plateau
   without exit whose candidate is final. When the target is POINTER, the
   walker pushes it, follows its direction, reads the next record and counts
   one step.
3. The walker pops every pushed address and writes {flags 10, label L} to it
   through the bit mask, leaving the direction untouched.

A walk whose first target gives the label writes the label of s at once and
does not use the stack macro.

A PENDING record read while the passes run may still drain into a pointer.
When the read of a PENDING record was granted before the passes ended, the
walker therefore abandons the walk. The pixels that it has pushed stay as
they are, the walker marks the quad of its start in the pending bitmap again
and goes idle, and the scan dispatches the start again on a later sweep. The
bitmap has one mark port for the walkers, which serves the lowest abandoning
walker first while the others wait. A LABELED record ends a walk whether or
not the passes run, because later passes change PENDING records only.

When the stack is full, the walker goes on following the chain without
pushing and remembers the first address that it could not push. After it has
found L and relabeled the stacked part, it walks forward again from that
address, writing L to each POINTER pixel, until it meets a LABELED or PENDING
one.

A chain in a correct record set visits every pixel at most once, so a walk
needs at most 2,047 record reads after its start pixel. A walk that would need
more ends at once, leaves its pixels as they are, increments the walk-error
counter in ``ERRORS`` and sets the ``WALK_ERROR`` interrupt bit. The count
restarts for the forward relabel after a stack overflow, which is held to the
same bound.

Two walkers can meet on merging chains. Both find the same minimum, so a
pixel written twice gets the same label and no lock is needed. The order of
such writes is free.

7.3 Crossbar and walker step
----------------------------

The descent, the scan and the readout request a whole quad, and each walker
requests one bank. The descent is served before the scan, the scan before the
readout and all three before any walker, so that dispatch is not starved
while the walkers keep the banks busy. A quad read takes all four banks. A
descent write takes only the banks that its write enables select, and the
walkers may use the other banks in the same cycle. Among the walkers, each
bank has its own round-robin arbiter. A requester presents a request, a write
enable, an address, write data and a bit mask, and its read data come from
the bank's output register two cycles after the granted request.

The requests of the descent, the scan and the readout come straight from
flip-flops. The banks left to the walkers are therefore known early in the
cycle, and a walker grant is one gate level from them.

A walker step is the loop of the design. The record read from a bank is
registered at the macro's pin edge. In the following cycle the record is
decoded, the next address is computed, the bank request is arbitrated and the
crossbar drives the bank's address pins. A step without a bank conflict takes
two cycles and never more than three. Its timing budget is derived in
section 15.4.

==========
8. Readout
==========

After the walk phase the readout reads quads 0 to 511 from all four banks and
sends one beat per quad. By then the walks have labeled every chain that
starts with a pointer into a later quad, so the target of each remaining
POINTER pixel lies in an earlier quad or in the pixel's own quad. The readout
labels these pixels on their way out and writes nothing back.

The labels of earlier quads come from a line buffer of the labels in the
bottom row of the quad row above and from the labels of the quad before.
Pointers inside a quad form no cycle, so the readout follows them in
dependency order, at most three steps, to the pixel where the chain leaves
the quad, and takes that pixel's label. This costs one extra pipeline stage.
A PENDING pixel's candidate counts as its label. The records are sent as the
following table gives.

.. list-table:: Records sent by the readout
   :header-rows: 1
   :widths: 40 60

   * - Stored record
     - Sent record
   * - LABELED
     - as stored
   * - PENDING with candidate c
     - {dir 0, flags 11, label c}, because a plateau without exit is one
       regional minimum
   * - POINTER whose target's label is known
     - {dir, flags 10, label of the target}
   * - POINTER left by a walk that ended with a walk error, or leading to
       such a pixel
     - as stored

The labels sent are those that a walk of every chain would have written. The
output register slice is loaded when the DMA's tready is high or the slice
holds no valid beat, so that tready drives the load enable directly and no
beat is lost or repeated. The beat format is given in the interface
specification.

====================================
9. Resets and clock-domain crossings
====================================

9.1 Resets
----------

Each clock domain has its own reset, and each domain's half of the crossings
has a combined reset of its own, which is asserted by either reset. The resets
are listed below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 18 30 32

   * - Reset
     - Assertion
     - Release
     - Clears
   * - ``core_rst_n``
     - asynchronous
     - through a two-stage reset synchronizer on ``clk_core``
     - every ``clk_core`` flip-flop outside the crossings, the counters
       included
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk`` by the fabric, used directly
     - the AHB-Lite slave, ``CONTROL``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and
       ``irq``
   * - crossing reset, one per domain
     - at the second rising edge of that domain's clock after either reset
       falls
     - at the second rising edge of that domain's clock after both resets
       are high
     - that domain's half of every crossing, the core's copy of ``CONTROL``
       and the ``hclk`` copy of the status words

``hresetn`` is not synchronized again, so that a transfer in the first cycle
after its release is taken. Its recovery and removal are timed against
``hclk`` at the AHB input budget.

Each crossing reset passes the combined reset through a two-stage reset
synchronizer whose stages have no clear, so that it is asserted as well as
released at an edge of its own clock. The logic of one domain therefore sees
the other domain's reset only at its own clock edges. When a reset changes
within the setup window of the first stage, that stage can take it one edge
later, and the crossing reset then follows at the third edge. Test mode
bypasses every reset synchronizer.

Each reset must be held low for at least 40 ns and for at least three cycles
of the slower of the two clocks, at the frequencies at which they run. The
core logic, the AHB-Lite slave and the reset synchronizer of the core clear
asynchronously, and 40 ns lets the reset reach every flip-flop through its
buffer tree with the clear pulse width to spare. Both halves of every crossing
must be in reset together before either leaves it, so that no toggle or
handshake is left out of step. A half enters reset within three cycles of its
clock after the fall, and the other half leaves reset no sooner than one cycle
of its own clock after the rise, so a reset of three cycles of the slower
clock always suffices. A shorter reset at a low clock frequency can leave one
half running while the other restarts, and the crossing can then set an
``IRQ_STATUS`` bit for an event that was never raised. At the rated
frequencies 40 ns is the longer of the two lengths. Both clocks must run while
a reset is low.

9.2 Crossings
-------------

All transfers between ``hclk`` and ``clk_core`` pass through the crossings
listed below. Each synchronizer has two stages, and held data are sampled only
after the synchronized request has arrived.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 20 54

   * - Crossing
     - Direction
     - Scheme
   * - configuration
     - ``hclk`` to ``clk_core``
     - the ``CONTROL`` word, held while a handshake carries it
   * - status
     - ``clk_core`` to ``hclk``
     - ``STATUS``, ``REGIONS``, ``LAST_CYCLES`` and ``ERRORS`` as one held
       word set, sent again as soon as the previous transfer is acknowledged
   * - events
     - ``clk_core`` to ``hclk``
     - one toggle per event kind, synchronized and edge-detected on ``hclk``

A transfer passes two synchronizer stages and a capture edge in the receiving
clock, and its acknowledge returns through two stages in the sending clock. A
change that comes while the previous transfer waits for its acknowledge is
sent after it, and each synchronizer takes one edge more when its input
changes within the setup window of its first stage. The crossing bounds that
follow from these counts are given in the following table. They are stated in
cycles of both clocks, because either clock may run below its rated
frequency.

.. list-table:: Crossing bounds
   :header-rows: 1
   :widths: 18 62 20

   * - Crossing
     - Bound
     - At the rated frequencies
   * - configuration
     - The core's copy of ``CONTROL`` takes the value of the last write
       within 4 cycles of ``hclk`` plus 8 cycles of ``clk_core`` after the
       end of that write's data phase.
     - 107 ns
   * - status and events
     - Every value of the ``hclk`` copy of the status words is one that the
       core's words held within the last 8 cycles of ``hclk`` plus 4 cycles
       of ``clk_core``. An event sets its ``IRQ_STATUS`` bit within the same
       bound after the core raises it.
     - 114 ns

After its crossing reset ends, the ``hclk`` half sends the current ``CONTROL``
word and the core half sends its status words, so both copies are valid again
without a write. ``CORE_READY`` is formed on ``hclk`` and is 1 once the
``hclk`` half has left its crossing reset and the first status word set has
arrived.

An event and the counter that counts it travel through different crossings,
so the order in which ``IRQ_STATUS`` and the counters change is free. Both
change within the status and event bound.

9.3 Each reset alone
--------------------

A reset of the core alone clears the region in flight. The store, the passes,
the walkers and the readout restart empty, the partly loaded region is
dropped, and the next region starts with the first beat accepted after the
release. Both crossing resets assert with it, each at its own clock's edge as
section 9.1 gives, so ``CORE_READY`` falls at the second or third rising edge
of ``hclk`` after ``core_rst_n`` falls. Until then the ``hclk`` copy of the
status words answers reads of the core-side registers with OKAY, and
``s_ahb_hrdata``, ``s_ahb_hreadyout``, ``s_ahb_hresp`` and ``irq`` change only
at ``hclk`` edges. The ``hclk`` registers keep their values, no event is
raised, and the core takes ``CONTROL`` again through the configuration
crossing after the release.

A reset of ``hresetn`` alone clears the AHB-Lite side and the configuration.
``CONTROL`` returns to 0 at once. The core's copy goes to 0 with the core half
of the crossings at the second or third rising edge of ``clk_core`` after
``hresetn`` falls, and the loader accepts no beat after the next edge. A region
that is already loaded finishes its passes, walk and readout, and a partly
loaded region keeps its beats and its beat count until ``ENABLE`` is set
again. Events that the core raises around the reset are counted but reach
``IRQ_STATUS`` only as the interface specification, section 6, gives.

Both resets together return the whole block to its reset state.

While the core is in reset, the loader holds ``s_axis_grad_tready`` low and
the readout holds ``m_axis_label_tvalid`` low. An AHB-Lite access to a
core-side register gets an ERROR response while ``CORE_READY`` is 0. The
release of each reset proceeds as the following table gives.

.. list-table:: Release sequence
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Time after the reset rises
   * - AHB-Lite slave takes a transfer
     - first ``hclk`` cycle after ``hresetn`` rises
   * - core logic leaves reset
     - second rising edge of ``clk_core`` after ``core_rst_n`` rises
   * - each half of the crossings leaves reset
     - second or third rising edge of its own clock after both resets are
       high
   * - ``CORE_READY`` rises, core copy of ``CONTROL`` valid
     - within the crossing bounds of section 9.2 after both halves have left
       reset

=================================
10. Clock gating and idle power
=================================

Clock gating has two levels. Every ``clk_core`` register and every SRAM clock
pin stands behind one of the root gates, eleven with four walkers, which stand together at the root
of the tree, so that the tree above them is only the path from the clock
port to the gates. The sequencer forms their enables as listed in the
following table. Synthesis adds leaf gates on register enables below the
root gates.

.. list-table:: Root clock gates
   :header-rows: 1
   :widths: 22 38 40

   * - Gate
     - Clocks
     - Open while
   * - ``u_loader_gate``
     - loader and its input register
     - ``s_axis_grad_tvalid`` is high or the loader is busy
   * - ``u_descent_gate``
     - descent
     - a pass is running
   * - ``u_scan_gate``
     - scan and dispatch queue
     - from the clear of a region to the end of its walk phase
   * - ``u_walker_gate[w]``
     - walker w and its stack
     - the walk phase runs and the walker is busy or a start is queued
   * - ``u_readout_gate``
     - readout
     - the readout phase runs
   * - ``u_store_gate``
     - both store SRAMs and their capture registers
     - the loader's or the descent's gate is open, and for two cycles after
   * - ``u_bank_gate``
     - the four bank SRAMs, their output registers and the crossbar
     - the descent's, the scan's, the readout's or any walker's gate is open,
       and for two cycles after
   * - ``u_control_gate``
     - sequencer, status counters, core halves of the crossings, core reset
       synchronizers
     - always

A store or bank access issued in the last cycle of its unit's gate is taken
by the SRAM at the next edge and captured at the SRAM's output one edge after
that, so the store and bank gates stay open for two cycles after their last
user. An SRAM whose clock stops holds its contents and its output, and is
deselected (``A_MEN`` low) while stopped. The control gate never closes. It
gives the control branch the same root gate cell as every other branch, so
that the tree balances branches of one structure.

A gated unit's ready and idle outputs are qualified by its gate enable, and a
sender's valid opens the gate in the same cycle, so no handshake is lost at
wake-up. The loader's gate opens in the cycle in which ``s_axis_grad_tvalid``
rises, and the store gate with it.

On ``hclk`` the AHB-Lite front end, the interrupt logic and the crossing
receivers are never gated. The register file has only leaf gates, with enables
formed on ``hclk``. A gate on the register file's root would lose a write or
an interrupt that arrives after the core has gone idle.

The block is idle when no region is in flight and the input is empty. Only
the trunk to the root gates, the control branch, the crossings, the AHB-Lite
front end and leakage then draw power. Idle standard-cell power must stay at
or below 15% of the standard-cell power of the sustained workload, both
measured on the final netlist with parasitics, and the design aims at 12% to
leave room for the workload's variation. The measured figures are given in
the run records.

========
11. Test
========

Every flip-flop is a scan flip-flop. The flow stitches eight chains by
placement, balanced to within one flip-flop, and no chain ends on the first
stage of a synchronizer. Scan shift runs at 50 MHz on ``clk_core``. The scan
ports stand in the RTL with the outputs tied low and are listed as inserted by
the flow.

Each chain ends on a ``clk_core`` flip-flop with a reset, so that its scan
output is known from reset on in functional mode and, like the scan ports'
budgets, belongs to ``clk_core``. An ``hclk`` register at a chain's end
would be a crossing into an output port, which sign-off's crossing check
failed in revision A of run R30. The stitcher moves the member that can end
the chain nearest the chain's last flip-flop to its end. A chain that covers
a part of the core holding no such flip-flop instead gives its last
flip-flop outside a synchronizer pair to another chain, in exchange for
that chain's flip-flop nearest its own end that can end it, which then ends
it. Both chains keep their lengths. Without
a flip-flop to trade, the stitcher stops with an error. In revision B's
trial in the outline of release 1.1, chain 2 ended on
``u_scan.entry_valid[1]`` from chain 4 (run R21).

Each chain also starts on a ``clk_core`` flip-flop, since an ``hclk``
register at a chain's start would be a crossing from an input port under
the crossing bound of 8 ns, which the scan inputs' budget of 5.0 ns after
the ``clk_core`` reference leaves no room to meet. In revision B of run R38
chain 7 started on ``u_cdc_status.destination_data[20]``, and sign-off's
setup in ``func`` missed by 0.525 ns at its scan data pin. The stitcher
moves the single ``clk_core`` flip-flop of the chain nearest the chain's
first flip-flop to its start, and stops with an error when the chain holds
none.

``test_mode`` = 1 changes three things. The test clock multiplexer drives the
``hclk`` domain from ``clk_core``, so the chains may mix domains without
lockup latches. The reset synchronizers are bypassed, so the reset pins drive
the resets directly. The root clock gates are open, since their test enable
is ``test_mode`` or ``scan_en``. The leaf clock gates that synthesis inserts
take the place of their registers' enables, so their test enable is
``scan_en`` alone: they are open in scan shift and follow their enables in
scan capture and in every other test-mode cycle.

The tester holds both reset pins high through a shift, and changes
``core_rst_n`` or ``hresetn`` in a capture only while ``clk_core`` is
stopped. With the reset synchronizers bypassed, both pins then reach the
registers asynchronously, and the constraints bound their delay and do not
time their removal in ``scan_capture``.

==========
12. Timing
==========

The block is implemented flat, as one level, so its own timing is its flat
timing. No partition boundary lies inside it, and no budget between levels
needs to be checked on top of the block's sign-off.

12.1 Clocks, modes and corners
------------------------------

Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and
fast corners, with extracted parasitics and a 5% on-chip variation derate,
early and late, on cells and nets. The clocks are given in the following
table.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 24 22 40

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Domain
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - 0.25 ns, 0.05 ns
     - everything but the register interface
   * - ``hclk``
     - 10.0 ns (100 MHz), asynchronous to ``clk_core``
     - 0.30 ns, 0.05 ns
     - AHB-Lite slave, registers, ``hclk`` half of the crossings
   * - test clock
     - 20.0 ns on ``clk_core``
     - 0.25 ns, 0.05 ns
     - every flip-flop in both scan modes

The constraints define three modes, each fixed by case analysis on the test
inputs, as listed below.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 18 12 12 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and paths
   * - ``func``
     - 0
     - 0
     - both functional clocks, crossings bounded (section 12.4)
   * - ``scan_shift``
     - 1
     - 1
     - the test clock on both domains, shift paths
   * - ``scan_capture``
     - 1
     - 0
     - the test clock on both domains, capture paths, the crossings timed as
       synchronous paths with setup and hold

The ``scan_capture`` mode exists because in test mode the paths between the
two domains are synchronous and can fail hold, yet ``func`` bounds them only
for setup and ``scan_shift`` does not exercise them.

12.2 Port budgets
-----------------

External delays are taken as the same in both directions of each interface.
The budgets count from the mean clock arrival at the port registers and are
listed below.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 50 14 36

   * - Ports
     - Clock
     - Input and output delay
   * - ``s_axis_grad_*``
     - ``clk_core``
     - 3.3 ns, the gradient filter abuts
   * - ``m_axis_label_*``
     - ``clk_core``
     - 4.2 ns, the DMA is farther away
   * - ``s_ahb_*``, ``irq``, ``hresetn``
     - ``hclk``
     - 4.5 ns

Every input is captured in a register before any logic, and every output
comes from a register, with two exceptions that the protocols need. The label
stream's tready drives the load enable of its output register slice, and the
AHB-Lite slave drives ``s_ahb_hrdata`` from the register read multiplexer in
the data phase. The gradient stream's tready comes from a flip-flop. Its
tvalid reaches the load enable of the loader's input register and the
enables of the loader's and the store's root gates, so that both clocks run
in the cycle of the first beat.

12.3 Clock tree
---------------

The ``clk_core`` tree of release 1.2 is sized to its loads. The tree
builder forms clusters of at most eight sinks, the kit's fanout limit,
within 100 µm, puts a repeater every 300 µm of wire and a buffer at the
fork of each branch longer than 100 µm. It builds every level with
``sg13g2_buf_8``, the tree buffer (``CLOCK_TREE_BUFFER``), and the root
with ``sg13g2_buf_16``. Release 1.1 gave the tree builder no buffer list,
so it took ``sg13g2_buf_16`` at every level, and its balancing chains,
early-sink buffers and test clock chain took the same cell. The tree is
built in the following steps.

1. The root gates of section 10 stand in one column at the centre of the
   core. One trunk runs from the clock port in the north edge to that
   column, and the tree builder builds each root gate's branch.
2. The delay buffers that the tree builder put into the trunk are removed,
   since its estimate of the branches left out the weak drive of the root
   gate cell. The delay buffers inside the branches stay, because a trial
   that removed them as well left the sinks of one branch 1.4 ns apart
   (run R27). A tree buffer beside each root gate then drives its branch.
3. Clock wires longer than 400 µm get repeaters. In trials the repair that
   inserts them made them ``sg13g2_buf_1``, with up to 0.26 ns of slew at
   the typical corner, so they then take the tree buffer.
4. Each cluster buffer, which drives register or SRAM clock pins, takes the
   smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
   ``sg13g2_buf_16`` that keeps the slew at every pin it drives within
   0.100 ns at the typical corner (``CLOCK_SLEW_TARGET``). The levels
   above the clusters take the tree buffer, and so do the tree builder's
   delay buffers inside the branches, which it had made ``sg13g2_buf_16``.
   Sized by slew, those delay buffers took ``sg13g2_buf_2`` and moved the
   latest sink of revision A 0.21 ns later at the tree stage.
   When the tree's latest sink then lies above the insertion limit of
   3.0 ns (``CLOCK_INSERTION_MAX``), every delay buffer inside a
   ``clk_core`` branch that has a leaf gate behind it is taken out. The tree builder takes a leaf gate's clock pin for a sink and
   leaves out the gate and the tree behind it, about 0.8 ns at the slow
   corner, so such a buffer delays registers that are late already. In
   revision A of run R33 two of them made a cloned gate's registers the
   latest sinks, at 3.200 ns at the tree stage. Taken out on that placement,
   the 76 such buffers moved the latest sink to 3.099 ns, and steps 5 and 6
   took up the sinks that came too early. The delay buffers of the ``hclk``
   tree stay, because without them the ``hclk`` registers of revision B
   spread too far for step 6 (run R34). Below the limit every delay buffer
   stays, since step 6 then needs more buffers: in revision B, whose latest
   sink lay at 2.890 ns, the rule doubled the buffers of step 6 in the scan
   modes (run R35).
   No sink may then lie above 2.90 ns (``CLOCK_TREE_LATEST_MAX``). While
   one does, the tree builder's delay buffer nearest the root gate on that
   sink's path is taken out, and a sink with no such buffer on its path
   stays where it is. The stage reads latencies with the flow's late
   derate of 1.05, so 2.90 ns there is about 2.76 ns on the hand-off
   models, and routing moved sinks up to 0.18 ns later than the end of the
   stage in revision A of run R36, whose insertion delay reached 3.121 ns
   routed. On R36's placement of revision A the rule took out six buffers
   in the control and descent branches, and the readout branch, whose late
   sinks have none, kept its latest sink at 3.024 ns (run R37).
5. Each branch is measured from its sinks' latencies. Every branch whose
   middle latency lies ahead of the latest branch's gets a chain of clock
   buffers right after its root gate, until it lies within half a buffer
   delay of it. No chain takes its branch's latest sink past the latest
   sink of the tree as built or past 2.90 ns, so a branch much wider than
   the rest stops short, and step 6 takes up its early sinks. Behind the
   gate the chain stops with its branch. Once the chains are built, the
   design is legalized and each branch with a chain is measured again, and
   while its latest sink lies past that bound, the chain loses its last
   buffer. The chain buffers are inserted at their gate's location, and in
   run R36 the legalizer moved them apart, so that the walker branches,
   with up to eight buffers each, ended the stage up to 0.2 ns later than
   balanced. The second measurement took out four buffers in revision A
   and three in revision B (run R37).
6. Every sink that arrives more than 0.45 ns (``CLOCK_EARLY_LIMIT``) ahead
   of the latest sink of its clock, on either edge at any corner, gets a
   buffer shared by the early sinks of its net. Most of these sinks hang on
   inner nets of their branch. The ``clk_core`` sinks and the ``hclk``
   registers go through the step in turn, because in the scan modes the
   ``hclk`` registers join the ``clk_core`` sinks and their own spread
   counts there. The latest sink is read once, before the first pass, and
   a buffer that takes its sinks past it is raised to the next larger cell.
   A buffer that is still late as ``sg13g2_buf_16`` is taken out again,
   and its sinks stay early, since a later sink would widen the spread and
   raise the insertion delay. The step runs at most six passes for each
   clock, and any other sink still outside the bound after the sixth stops
   the stage (error FLW 958).
7. The test clock multiplexer's ``clk_core`` input gets a chain of clock
   buffers. Buffers are added one at a time while each narrows the spread
   of the scan modes, with the ``hclk`` registers measured in test mode,
   and the buffer that widens it is taken out again. In ``func`` the
   multiplexer selects ``hclk``, so the chain delays no functional clock.
   Where the ``hclk`` registers are the latest sinks of the scan modes,
   the chain cannot help, and the ``clk_core`` sinks that lie more than
   0.45 ns ahead of them in test mode take buffers as in step 6, none of
   them later than the latest ``clk_core`` sink in ``func``. This step
   judges the rising edge only, on which every register and SRAM samples
   and on which the clock report reads the spread of the scan modes. In
   revision B one ``hclk`` register arrived 0.16 ns later on the falling
   edge than on the rising edge in test mode, and judged on both edges the
   step buffered 1,002 ``clk_core`` nets for it (run R36), against 37 on
   the rising edge alone (run R37).
8. The spread of the ``clk_core`` sinks is measured on each edge at each
   corner, in ``func`` and, with ``test_mode`` held at 1, in the scan modes
   with the ``hclk`` registers included. A spread above 0.6 ns
   (``CLOCK_SPREAD_MAX``) stops the stage (error FLW 959), on either edge
   in ``func`` and on the rising edge in the scan modes.

Every latency in these steps is measured from the clock port, on both edges,
at the slow, typical and fast corners, with estimated parasitics. The
balancing of step 5 and the cap of steps 4 and 5 compare the later edge at
the slow corner, and the test clock chain of step 7 compares the rising
edge at every corner. The buffers of steps 5, 6 and 7 start from
``sg13g2_buf_2`` and are sized by the slew rule of step 4. Release 1.1
measured the rising edge alone and ended the early-sink step after four
passes without a check.

The slew target of step 4 lies 50 ps below sign-off's clock slew limit of
150 ps at the typical corner. The tree is sized on estimated wires, while
the limit is first read on extracted wires at sign-off, because the
constraints set no clock transition and every repair after the tree leaves
the clock nets alone. The margin is checked on the routed and extracted
database of revision B's trial, where sign-off read 106 ps (run R28). On the
same database the spreads of step 8 grew by about 0.13 ns from the tree
stage to the hand-off models' arcs, so the tree stage's bound of 0.6 ns
left the scan modes' spread at 0.652 ns at the slow corner. With the rules
of steps 5 to 7, which hold the tree stage's spreads near 0.45 ns, the
release run read 0.561 and 0.584 ns in the scan modes and 0.484 and
0.442 ns of skew, and the insertion delay fell by 0.18 and 0.10 ns from
the stage to the arcs (run R30). The same run read 157 ps at one clock pin
of revision A, on a leaf net whose wire took the driver's 85 ps to 157 ps,
so the routed repair of section 12.5 also holds the clock pins to 140 ps. The levels above the clusters are not
sized by slew alone, because in a trial on revision B's placement they then
took ``sg13g2_buf_2`` on wires of 40 fF, at 0.28 ns a stage at the slow
corner, and the latest sink moved from 2.8 ns to 4.3 ns (run R27). The
sizing covers both clocks, so the ``hclk`` tree and the parts of the
``clk_core`` tree that run in idle, the trunk, the control branch and the
test clock chain, are sized in the same pass as the rest.

The tree stage's figures of revision B are given in the following table,
for release 1.1's tree and release 1.2's tree on the same placement (run
R27). They are estimated at the slow corner on the later edge, before
balancing, and are not the figures on which the limits below are judged.

.. list-table:: Tree stage of revision B, run R27
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 1.2
   * - Clock buffers
     - 2,212
     - 2,182
   * - Clock buffer area
     - 97,783 µm²
     - 42,851 µm²
   * - Latest sink
     - 2.841 ns
     - 3.021 ns

Release 1.2's area is taken after sizing. Its tree holds 1,218 cluster
buffers. Over the whole tree it holds 982 ``sg13g2_buf_2``, 197
``sg13g2_buf_4`` and 341 ``sg13g2_buf_16``, and its other buffers are
``sg13g2_buf_8``.

Step 7 serves the port register skew and the spread of the scan modes.
The ``hclk`` registers reach the multiplexer over a short path, and without
the chain they arrived 0.645 ns ahead of the port registers' mean in release
1.1's outline (run R23). Release 1.1 added buffers until the two means lay
within half a buffer delay, which on revision B's placement of R27 left the
late end of the ``hclk`` registers 0.54 ns after the ``clk_core`` mean and
a scan-mode spread of 0.726 ns at the slow corner, and stopped the stage.
With the ``hclk`` registers' early sinks buffered in step 6 and the chain
chosen by the spread, three buffers took the spread from 0.722 ns to
0.519 ns (run R27).

The ``clk_core`` insertion delay must stay at or below 3.0 ns and the skew
at or below 0.6 ns in ``func`` over every register clock pin and every SRAM
clock pin (``A_CLK``), at the slow, typical and fast corners. The SRAM clock
pins are balanced with the flip-flops, with no intended early clock, because
an intended offset would leave too little of the skew limit.

Both limits are judged on the hand-off timing models, with which the SoC
times the block. The models are built on parasitics extracted with the
kit's cut resistances (section 12.5). In each corner's model the
``clk_core`` pin carries a ``max_clock_tree_path`` and a
``min_clock_tree_path`` arc, the latest and the earliest clock arrival over
all sinks, for the rising and the falling edge. The arcs hold no on-chip
variation derate and no driver at the clock port, because the SoC applies
its own. The insertion delay is the larger ``max_clock_tree_path`` value of
the two edges, and the skew is the larger difference between
``max_clock_tree_path`` and ``min_clock_tree_path`` of one edge.

The clock report reads these arcs and also times the final database
itself, with parasitics extracted from it with the kit's cut resistances
(section 12.5) at the corner's capacitance scale (1.12 slow, 1.0 typical,
0.88 fast), without derate and without a driver at the clock port. Its
latest and earliest sink arrivals of each edge must agree with the arcs
within 0.005 ns. The tolerance lies far above the rounding of the models,
which stayed below 0.00001 ns in release 1.0, and below the smallest effect
that a wrong model would show, the 0.013 ns of the clock port's driver at
the fast corner (run R21). The report fails when a model is missing or
cannot be read, when an arc misses a limit, or when the sink arrivals and
the arcs differ by more than the tolerance.

In ``scan_shift`` and ``scan_capture`` the ``hclk`` registers join
``clk_core`` behind the test clock multiplexer. In release 1.2 the spread of
``clk_core`` arrivals in these modes, ``hclk`` registers included, must
also stay within 0.6 ns at every corner, and step 8 holds the tree to it.
Releases 1.0 and 1.1 recorded this spread as a figure with no limit, and
release 1.1's revision B exceeded 0.6 ns. Release 1.0 read 0.779 ns in
revision A and 0.943 ns in revision B at the slow corner, with scan hold
slack of +0.040 ns and +0.051 ns at the fast corner (run R21). Release 1.1,
with the test clock chain, read 0.468 ns in revision A and 0.648 ns in
revision B at the slow corner, with scan hold slack of +0.051 ns in both at
the fast corner (run R25). The clock report records the spread of the scan
modes at each corner on the final database, beside the hold slack of the
scan modes.

Synthesis gives each register enable one leaf gate, except where the enable
comes from a bank read in the cycle of the read. Those registers, in the
walkers, the scan's dispatch entries and the crossbar's pointers, keep a
multiplexer enable, because a
leaf gate's clock arrives ahead of its registers' and its enable must settle
a gate setup time before it, which the walker loop cannot give (R14). Before
the tree is built, every leaf gate with more than 48 registers is cloned, one
clone to each cluster of its registers by location, so that a leaf gate
drives at most one level of leaf buffers (run R11). A cluster whose
registers span more than 600 µm (half perimeter) is cut again by location,
and so is a smaller gate whose registers span as far. On revision A's
placement of release 1.2 a gate of 33 registers spread over 1,550 µm had
a tree that crossed the core through ten buffers, and its last register
arrived at 3.69 ns, 0.67 ns after the latest sink of any other branch, which
moved every other sink later through
the early-sink step and left an insertion delay of 3.69 ns at the tree
stage. On revision B a seven-register ``hclk`` gate put
``u_cdc_config.primed`` behind three levels and three repeaters, 0.2 ns
after every ``clk_core`` sink in the scan modes (run R27). The rule gives
94 clones in revision A and 88 in revision B, where 400 µm gave about 130
in each.

12.4 Crossings and asynchronous inputs
--------------------------------------

In ``func`` every path between the domains, and every path from
``core_rst_n`` or from one domain's reset into the other domain's crossing
reset, is bounded by a maximum delay of 8.0 ns with clock latency ignored, and
is not checked for hold. The bound is shorter than both clock periods, so
held data are stable before the synchronized request samples them. Every
timing exception in the constraints carries its reason beside it.

A crossing half enters reset at an edge of its own clock (section 9.1), and
the clear pins of its registers pass the reset on to the read data, the bus
responses, ``irq`` and the core's copy of ``CONTROL`` within the same cycle.
These paths run through the registers' clear-to-output arcs, which static
timing leaves out. From the clock tree stage on, the flow's mode turns those
arcs on for the registers of the three crossings, so that the repairs of the
tree stage, of global routing and of the routed loop time these paths against
the port budgets and the clock periods. Every other register keeps its
clear-to-output arc off, since its reset asserts asynchronously. Two kinds of
path through the crossing registers' clear pins exist only in test mode and
are left out of the flow's timing. They are the reset ports through the
test-mode reset bypass, and ``clk_core`` launching ``u_hclk_crossing_reset``
through the test clock multiplexer. The own check ``reset-paths`` times the
paths from both crossing reset synchronizers on the final databases with the
arcs turned on.

12.5 Repair on the routed database
----------------------------------

The routed database is repaired in rounds. Each round extracts its input
with the kit's rules and the kit's cut resistances, scaling the capacitance
by 1.12 for the slow corner and 0.88 for the fast corner as sign-off does,
and times it at the slow, typical and fast corners. A round whose input
meets setup and hold and the kit's slew and capacitance limits ends the
loop. Otherwise the round first puts a strong buffer beside each driver on a
path within 0.05 ns of missing setup whose output slew at the slow corner
exceeds 0.75 ns. These drivers are chosen from the extracted timing, because
the repair tool times every net that it changes without wire parasitics and
so takes a weak driver of a long wire as mended after any change on its
path. The round then repairs slew and capacitance with the kit's limits of
all three corners, not the tighter slew limit of the earlier stages (section
12.7), puts a strong buffer beside the driver of each net that is still
over the slew or capacitance limit or that the round's own verdict found
over it, at the pin where the driver is an SRAM output, repairs setup by
sizing and buffering without removing any buffer, repairs hold with a
margin of 0.05 ns, and routes again only the nets that it touched. A net
counts as touched when an instance on it is new, resized or moved, or has
its pins swapped by the setup repair, since a swap changes the nets of two
pins and leaves their wires where they were. What a round inserts is
extracted and timed in the next one. The clock nets are held out of every repair of a round, as in the
stages from placement on (section 12.6). The setup repair removes no buffer,
because it would time the merged net without its wire and could take back an
earlier round's drive or slew buffer or a hold cell at an SRAM input.

A pin counts as over its slew or capacitance limit when its slack against
the limit is negative at any corner, read from the timer's full report of
each check. The timer's own violation count and its list of violators pass
over a miss of a fraction of a femtofarad, such as an SRAM output at
64.14 fF against its 64 fF limit at the slow corner in revision A of run
R41, which sign-off failed.

A round's input also meets only when every register and SRAM clock pin
lies within 140 ps of slew at the typical corner, 10 ps inside sign-off's
clock slew limit, which the constraints do not carry. Where a clock net has
pins over that slew, the round puts a tree buffer among those pins, since
the slew comes from the net's wire more than from its driver, and the
buffer's delay reaches only those pins. Only this step changes a clock net
on the routed database.

The loop ends only on a round whose input meets, and that input stands as
the routed database, so a repaired database is never handed on untimed. A
loop that reaches its limit of seven rounds without a met verdict fails the
stage and writes no routed database (run R21). The limit was five rounds
until revision A's loop in run R36 approached the verdict over five rounds
(setup −0.046, −0.049, −0.045 and −0.008 ns on rounds two to five) and
stopped short of it.

The flow's platform settings store 2 ohm a cut on the cut layers Via1 to
Via4, a tenth of the kit's value, in every database. Extraction reads a
via's resistance from its via definition, and every via definition of the
databases already carries the kit's value, 20 ohm a cut on Via1 to Via4,
4 ohm on TopVia1 and 2.2 ohm on TopVia2, so the 2 ohm reach only the
estimated parasitics before routing. A net with two Via1 and two Via2
extracted at 82.5 ohm with the databases as built, and at 10.5 ohm with its
via definitions set to 2 ohm (run R26). The following extractions set every
cut layer between routing layers and every via definition to the kit's
technology LEF before they extract, and stop when a value is missing:

* each round of this loop,
* the parasitics of the hand-off views, on which the timing models of
  section 12.3 are built,
* the clock report of section 12.3,
* the window power script of the idle power check.

The four move together. Release 1.1's hand-off parasitics rebuilt this way
are identical to R25's, and its clock arcs equal R25's at every corner (run
R26), so release 1.1's figures already stood on the kit's via values.

The rounds time the flow's own mode, in which ``test_mode`` and ``scan_en``
are free. It holds the functional paths and the shift and capture paths
together, with the paths between the two domains timed as in capture, so one
hold repair covers the three modes of section 12.1. The paths that only
test mode has are bounded by the tester's cycle, as section 12.4 bounds the
crossings. One of them runs from the bus inputs, which count from ``hclk``,
into the ``hclk`` registers clocked by ``clk_core`` through the test clock
multiplexer. No sign-off mode has it, since in ``func`` those registers
take ``hclk`` and in the scan modes the bus counts from ``clk_core``'s
reference. Timed under the 8 ns crossing bound, it held revision B's
rounds in R28 at -0.174 ns while the sign-off modes met on the same
database.

12.6 Area recovery
------------------

Release 1.1 takes back the area that does no work in three places: the tie
cells, the buffers and the cell sizes. The recovery runs after the clock
tree and before detailed routing, on estimated parasitics, and the
figures below are those of revision B's trial (run R21).

Every flip-flop of the kit has an asynchronous reset, and the flow's tie
repair gives each reset pin of a flip-flop without a reset a tie cell of its
own. After global placement the loads of each tie cell type are split into
groups of at most eight, by cutting each set in two across its longer side,
and each group gets one tie cell at its centre. Eight is the kit's default
maximum fanout, which the routed repair's verdict does not check. A tie
net that also reaches a port keeps its own cell. In revision B the 5,921
tie cells became 741 (657 ``sg13g2_tiehi`` and 84 ``sg13g2_tielo``).

Every clock net of both clocks is marked dont_touch while a repair runs,
from placement on: placement's repair, the tree stage's repairs, the
repairs and the recovery of the global routing stage, and the repairs of
each round on the routed database. The networks are traced from the ports
``clk_core`` and ``hclk`` through buffers, inverters, clock gates entered
at their clock pin and the test clock multiplexer, and every net found is
typed as a clock net, so that the gated nets count before the tree builder
has typed them. In revision B 87 clock nets are held at placement. In
release 1.0 the routed repair put a ``sg13g2_buf_8`` on the ``clk_core``
port net ahead of the tree's root buffer. The mark is taken off after each
repair, because the tree builder must still build on these nets and
antenna repair must still add diodes to them, so the global routing stage
repairs its antennas at its end, once the mark is off.

Release 1.1 marked the clock nets from the tree stage on. Its revision B
carried three ``sg13g2_buf_8`` in series on the gated ``hclk`` net
``_21574_``, which has seven sinks, on the branch to
``u_cdc_config.primed`` 350 µm from its leaf gate. A rebuild of release 1.1
(run R26) shows that placement's repair did not put them there, since its
placed database has no buffer on any clock net. They are the long-wire
repeaters of the clock tree stage (``wire18734`` to ``wire18736``), and
release 1.2 sizes such repeaters with the tree (section 12.3, step 3).

Buffers are taken back once, after the tree is built and before the tree
stage's repairs, on the placement estimate. A buffer is removed when all of
the following hold.

* Neither of its nets is a clock net or reaches a port, and it is not
  dont_touch.
* Its driver then drives at most eight loads.
* No SRAM pin and no dont_touch cell is among its loads.
* The setup slack at its output exceeds 1.0 ns and the hold slack 0.3 ns.

The setup spare covers the 0.6 ns by which setup reads worse at global
routing than after the tree. The stage's repairs then put back what slew,
capacitance and timing need. Buffers are not removed during global routing,
because the buffer removal crashed inside incremental global routing.
In revision B 349 buffers were taken back.

Cell sizes are taken back at the end of the global routing stage, on the
global routing estimate. Cells on paths with slack to spare are sized down,
except hold buffers, every driver of an SRAM input and every cell that
drives a clock net, which keep their size. A trial without the second
exception sized down a driver of a store data pin, whose slew then broke
the SRAM's hold check. A run without the third put delay cells in place of
three of the tree's buffers and a smaller cell in the ``hclk`` test
multiplexer, which left hold misses of 0.48 ns at the register block that
the routed repair could not mend (run R22). The flow's repairs then bring
slew, capacitance, setup and hold back to their margins. With every
exception in place the recovery took back 978 µm² in revision B and
691 µm² in revision A, with hold unchanged at +0.050 ns in the flow's
estimate (run R25), because synthesis already maps for area.

The cells that the routed repair adds for drive, slew and SRAM hold
(section 12.5) are never taken back, because the recovery runs before
detailed routing, when they do not yet exist. Recovery inside the routed
repair would time each changed net without wire parasitics and could
remove a buffer that the walker loop needs.

12.7 Data net slew
------------------

Placement's repair and the clock tree stage's repair hold every net to a
slew of 0.75 ns at every corner (``DATA_SLEW_MAX``), where the kit allows
2.5074 ns. The limit is set on the design in those two stages, and the
repairs meet it by drive strength and by buffering fanout. With the repair's
slew margin of 20% they aim at 0.6 ns, the most slew that a well-sized stage
on a near-critical path shows at the slow corner. The routed repair keeps
its own rule for weak drivers on paths within 0.05 ns of setup, and its
verdict, like sign-off, uses the kit's limits (section 12.5).

The rule is there because release 1.1's worst setup paths ran through weak
cells on loaded nets, well inside the kit's limit. In revision A of
release 1.1, built again as in run R25, the worst path at the slow corner
ran from ``u_descent.u_record_fifo.count[0]`` to
``u_descent.u_prepare.stage_order[10]`` at +0.082 ns, and the next from
``u_scan.labeled[2]`` to ``u_scan.start_address[0]`` at +0.091 ns. The
weak drivers on these paths are listed in the following table.

.. list-table:: Weak drivers on release 1.1's worst setup paths, slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell
     - Load
     - Slew
     - Delay
   * - ``sg13g2_nor2_1``
     - 8 pins, 115 fF
     - 1.47 ns
     - 1.19 ns
   * - ``sg13g2_a22oi_1``
     - 71 fF
     - 0.94 ns
     -
   * - ``sg13g2_inv_1``
     - 87 fF
     - 0.89 ns
     -

In revision B's placement (run R27) the rule resized 547 cells and inserted
708 buffers in 565 nets, which raised the area at that stage by 1.0%.
Release 1.1's flow inserted 34 buffers there.

12.8 Diodes at the SRAM pins
----------------------------

The kit's antenna rule allows a cumulative ratio of 200 between the metal
joined to a gate, summed from Metal1 up to the layer being made, and the
gate's area. A diffusion of more than 0.16 µm² on the net lifts that limit,
but only for the layers from the one through which it joins the gate. An
SRAM's own gates and inner wires count as well. The routing tools see an
SRAM only through its LEF, which gives each input's gate area and its metal
on Metal2, and they count a driver as protection on every layer wherever it
joins the net. A net into an SRAM can therefore pass the routing stage's
antenna check and still break the rule in the GDS.

Every SRAM input and every gate that an SRAM output drives is therefore
given an ``sg13g2_antennanp`` of its own, whatever the route. The tied
inputs (``A_BM`` of the stores, ``A_DLY`` and the BIST inputs) and
``A_CLK`` are included. The diodes are created at their pins at the end of
the clock tree stage, after its repairs, and legalized there.

Sign-off's fanout limit of 8 leaves antenna diodes aside, but the repairs
of the flow count every input pin. A net with five SRAM pins and their
diodes would exceed the limit, and the repair would split it and leave
some diodes on the far side of the new buffer. The global routing stage
and each round of the routed repair therefore take the diodes off their
nets before their repairs and join them again after them. A pin takes back
the nearest diode of its own net first and the nearest free diode next,
within 80 µm of an SRAM input or 25 µm of a gate, and gets a new diode only
when neither is left. Diodes that no pin takes are removed. The reach of
an SRAM input covers its halo of 20 µm, in which no row lies, and the rows
below a store's pins, which its drivers and diodes crowd. A round of the
routed repair routes again every net that a diode joined or left.

With the diodes off, the repairs read less load on a net into an SRAM than
the routed net carries, by 1.2 fF for each diode's pin at the slow corner.
A round of the routed repair therefore also
buffers the nets that its own verdict, timed with the diodes on their nets,
found over the slew or capacitance limit (section 12.5).

Sign-off runs a copy of the kit's antenna deck on the GDS beside the kit's
own decks. In the copy, a layer's metal counts toward a gate's ratio unless
a diffusion of more than 0.16 µm² joins the gate through that layer or the
layers below it, and every net is judged against the ratio of 200. The
build writes the copy from the installed kit before each sign-off run, and
it stops when one of the four edits finds nothing to change in the kit's
deck. ``make antenna-probe`` runs the copy and the kit's deck on three
layouts of one SRAM with a 300 µm Metal2 wire on its ``A_ADDR[0]`` pin.
Without a diode both decks flag the wire. With a diode joined on Metal1
neither does. With a diode joined only through Metal3 the kit's deck passes
and the copy flags Metal2 and every layer above it.

======================================
13. Power grid and static IR drop
======================================

The grid is built from the stripes in the following table. On every layer
VDD and VSS alternate at half the pitch given for each net. The block's supply
pins are its TopMetal1 stripes. TopMetal2 is left to the SoC, and signals use
Metal1 to Metal5.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 14 10 22 34

   * - Stripes
     - Direction
     - Width
     - Pitch of each net
     - Connected to
   * - Metal1 rails
     - horizontal
     - 0.44 µm
     - two rows
     - the standard-cell rows, and TopMetal1 through via stacks
   * - Metal5 core stripes
     - horizontal
     - 2.00 µm
     - 52.92 µm (14 rows)
     - TopMetal1
   * - Metal5 SRAM stripes
     - horizontal
     - 2.00 µm
     - 24.0 µm
     - the vertical Metal4 supply pins of the macro below, and TopMetal1
   * - TopMetal1 stripes
     - vertical
     - 4.00 µm
     - 60.0 µm
     - the SoC's TopMetal2 straps

Each Metal5 core stripe runs midway between two rails, so VDD and VSS stand
7 rows apart. A stripe laid right over a rail left the rails beside it
without a via stack to TopMetal1, and the grid could not be built (run R06).
The SRAM stripes cross every macro and join its ``VDD!`` and ``VDDARRAY!``
pins to VDD and its ``VSS!`` pins to VSS. At the east edges of the east bank
and stack column, 28 crossings of Metal5 and TopMetal1 get no via
(run R06).

The block is fed only where the SoC's horizontal TopMetal2 straps cross its
TopMetal1 stripes. The integration notes assume one VDD and one VSS strap
every 150 µm. At the power of the sustained workload the static drop must
stay within 3% of the supply on each rail. In a hierarchy the drops of the
levels add, so the limit is shared out between them. This block takes the
whole 3% as its own share, because the SoC's share of its grid is specified
at the SoC. The measured drop is given in the run records.

=============
14. Floorplan
=============

14.1 Outline and pins
---------------------

The outline of release 1.2 is a 3:2 rectangle of 1,735.20 µm by
1,156.68 µm (2,007,071 µm²), with the core 30.24 µm inside it on every side.
The margin is 63 sites of 0.48 µm and 8 rows of 3.78 µm, so the core is
3,489 sites by 290 rows, or 1,674.72 µm by 1,096.20 µm. The outline is the
same for both revisions. It was derived from revision B's area so that
revision B's final database stays between 52.3% and 53% utilization, as
section 15.6 shows, and revision A is built in the same outline at a lower
utilization.

Release 1.2 is a derivative offered beside releases 1.0 and 1.1, which
keep their outlines and stay buildable from their release commits. Release
1.0 has the outline fixed at RTL freeze, 1,820.16 µm by 1,213.38 µm on 305
rows by 3,666 sites (commit 2daefff), and release 1.1 one of 1,769.28 µm
by 1,179.36 µm on 296 rows by 3,560 sites (commit 1571b03).

The first runs used a trial die of 1,620 µm by 1,080 µm with the core 30 µm
inside it. Its placed utilization was 60.1% (run R03), far above the figure
that revision A needs, which is why the outline is now derived from the
measured area instead of an estimate.

The pins stand on the edges given in the following table. Each span is taken
from the placed macros, and each group is placed in name order at an even
pitch over its span, on the routing tracks. The pin places therefore follow
from the outline and the macros alone, and both revisions have the same
pins.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 36 12 52

   * - Ports
     - Edge
     - Span
   * - ``s_axis_grad_*``
     - west
     - between the two stores, clear of their halos
   * - ``m_axis_label_*``
     - east
     - level with the bank pairs, from the south edge of the lower pair to
       the north edge of the upper pair
   * - ``clk_core``
     - north
     - within 10 µm of the centre of the bank cluster, where the trunk of
       section 12.3 starts
   * - ``s_ahb_*``, ``irq``, ``hresetn``, ``hclk``, ``core_rst_n``
     - north
     - from the halo of the bank cluster to the east edge of the core, above
       the register block
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the same span as the bus pins on the north edge

14.2 Macros
-----------

The data flow from west to east, from the stores through the descent to the
label banks and out through the readout. In the orientation R0 each of the three
SRAM types has its signal pins on its south edge only. A macro whose pins face
north is therefore placed MX, and the two macros of a pair stand side by side
4.80 µm apart. Abutted pairs broke the kit's Metal1 spacing rule (M1.b) and
its NWell spacing rule (NW.b1) along their shared edge (run R09), and the gap
clears the wider of the two, 1.80 µm of NWell spacing.
The floorplan places the macros from the core outline by the following rules,
and the floorplan check derives the places again by the same rules.

1. The two stores stand in the west corners of the core, flush with its west
   edge and with its north and south edges.
2. The four stacks and the four banks form a cluster of two columns. The
   stacks form a north row and a south row, flush with the north and south
   edges of the core and level with the stores. The two bank pairs stand
   between the stack rows.
3. The width that the stores and the cluster leave in the core goes half to
   the west channel, between the stores and the cluster, and half to the
   readout area, between the cluster and the east edge of the core.
4. The height that the two stack rows and the two bank pairs leave goes a
   quarter to each stack channel, between a stack row and its bank pair, and
   the rest to the crossbar channel between the bank pairs. A stack channel
   never falls below the minimum width of rule 5.
5. The two macros of a pair stand 4.80 µm apart, and every other two macros
   that face each other stand at least 80 µm apart. The floorplan stops with an error when the west channel, the
   readout area or the crossbar channel is narrower than that, or when two
   macros overlap.

The following table gives each macro's place, orientation and pin edge. The
instance names are those of the macro inside each wrapper.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 16 30 18 10 26

   * - Macros
     - Instances
     - Place
     - Orientation
     - Pins face
   * - store 0
     - ``u_store.u_buffer_0.u_macro``
     - north-west corner
     - R0
     - south, into the descent area
   * - store 1
     - ``u_store.u_buffer_1.u_macro``
     - south-west corner
     - MX
     - north, into the descent area
   * - stacks 0 and 1
     - ``u_walker[0].u_stack.u_macro``, ``u_walker[1].u_stack.u_macro``
     - north row
     - R0
     - south, to their walkers
   * - banks 0 and 1
     - ``u_banks.u_bank_0.u_macro``, ``u_banks.u_bank_1.u_macro``
     - upper pair
     - R0
     - south, into the crossbar channel
   * - banks 2 and 3
     - ``u_banks.u_bank_2.u_macro``, ``u_banks.u_bank_3.u_macro``
     - lower pair
     - MX
     - north, into the crossbar channel
   * - stacks 2 and 3
     - ``u_walker[2].u_stack.u_macro``, ``u_walker[3].u_stack.u_macro``
     - south row
     - MX
     - north, to their walkers

In the present outline the rules give the channels listed below, as run R06
placed them.

.. list-table:: Channels in the present outline
   :header-rows: 1
   :widths: 30 50 20

   * - Channel
     - Between
     - Width
   * - west channel
     - the stores and the cluster
     - 256.3 µm
   * - readout area
     - the cluster and the east edge of the core
     - 256.3 µm
   * - stack channels, north and south
     - each stack row and its bank pair
     - 135.1 µm
   * - crossbar channel
     - the two bank pairs
     - 270.1 µm
   * - descent area
     - the two stores
     - 922.9 µm

Every macro edge that faces logic keeps a halo of 20 µm, which the floorplan
covers with a placement blockage. Where the core edge lies closer to a macro
than the halo, the blockage fills the strip between them, so that no cell is
stranded there. The halo between the two macros of a pair covers the gap
between them, and the edges on the core boundary have no halo.

14.3 Placement of the units
---------------------------

The loader sits at the west edge between the stores, and the descent fills
the rest of the descent area. The crossbar, the scan and
the walker loop sit in the crossbar channel and at its two ends. Each
walker's stack logic sits in the stack channel between its stack and its bank
pair and reaches the crossbar channel around the ends of the bank pair,
because only horizontal Metal5 crosses a macro. The readout sits in the
readout area by the east edge. The register block and the crossings sit in
the north-east corner under the AHB-Lite pins.

14.4 Utilization
----------------

Utilization is the standard-cell area divided by the core area less the macro
area, measured on the final database without fill. It is measured by the
project's own script, which the floorplan check of the continuous integration
also uses. A figure that counts the macros as used area reads much higher for
the same design and is not the specification's utilization.

==========================
15. Sizes and margins
==========================

15.1 SRAMs
----------

A region holds 64 × 32 × 8 = 16,384 bits of gradients, which is 256 words of
64 bits, so each store buffer is one 256x64 macro and the double buffer needs
two. The 2,048 records of 16 bits are split four ways by parity into 512x16
banks. A walker's stack holds 11-bit addresses in 16-bit words and is 256 deep.
The table below gives the macro sizes from the kit's abstracts.

.. list-table:: SRAM area
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size (µm)
     - Area (µm²)
   * - RM_IHPSG13_1P_256x64
     - 2
     - 784.48 × 118.78
     - 186,361
   * - RM_IHPSG13_1P_512x16
     - 4
     - 236.8 × 191.34
     - 181,237
   * - RM_IHPSG13_1P_256x16
     - 4
     - 236.8 × 118.78
     - 112,508
   * - Total
     - 10
     -
     - 480,107

The macros take 25% of the core of section 14.1.

15.2 Channels
-------------

A channel of the minimum width leaves 40 µm, about ten rows, between its two
halos. That holds a pair of stack wrappers (output registers at the pin edge,
hold delay cells and tie cells) and the stack logic of two walkers, whose few
dozen nets each run along the channel to the ends of the bank pair. Metal3
alone gives 190 horizontal tracks across such a channel. A narrower channel
does not route, since 40 µm channels between SRAM pairs leave almost no
placeable width once the halos are taken.

The crossbar channel carries the request buses of all requesters (the
descent's quad write of 64 data bits, the scan's and the readout's quad
addresses, and each walker's address, data and mask), the 64 read-data bits of
the bank output registers, and the 4 × 62 pin connections of the banks. That
is about 350 nets along the channel against about 640 Metal3 tracks across
its width, with Metal5 on top, which leaves room for the crossbar's own
wiring.

On the trial die the west channel was 80.5 µm and the crossbar channel
208.7 µm wide, and global route overflowed at the mouth of the west channel
beside the north stack row and in the middle of the crossbar channel
(run R03). The present outline widens both, and run R06 routed globally
without overflow and without soft blockages or cell padding.

15.3 SRAM read budget
---------------------

Every SRAM output is registered by a flip-flop at the macro's pin edge with
nothing in between. The following table gives the read budget at the slow
corner.

.. list-table:: SRAM read budget, slow corner
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Bank
     - Store
     - Stack
   * - Clock to data, from the kit's Liberty
     - 6.25 ns
     - 5.15 ns
     - 5.00 ns
   * - Clock to data with the derate
     - 6.56 ns
     - 5.41 ns
     - 5.25 ns
   * - Left of the period after setup uncertainty
     - 1.52 ns
     - 2.67 ns
     - 2.83 ns

The scan flip-flop's setup (about 0.35 ns at the slow corner) and the clock's
on-chip variation take about half a nanosecond of that. A bank read is then
left with about 1.0 ns for the wire from the pin to the register and for the
skew between the macro's clock pin and the register's.

The SRAM address setup is negative (about −0.7 ns at the slow corner), but the
address hold is 0.85 ns at the slow corner and 0.34 ns at the fast one. Each
SRAM input therefore needs about one ``sg13g2_dlygate4sd3_1``, about 600 delay
cells over the ten macros.

15.4 Walker loop budget
-----------------------

The walker step of section 7.3 must fit decode, address arithmetic,
arbitration, the crossbar and the wire into the cycle after the registered
read. The budget below is the one confirmed by the design review.

.. list-table:: Walker loop budget, slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Time
   * - Clock period
     - 8.333 ns
   * - Setup uncertainty
     - −0.25 ns
   * - Clock-to-output of the record register, clock on-chip variation and
       the data-path derate
     - about −0.8 ns
   * - Left before the hold delay
     - about 7.3 ns
   * - Hold delay cell on the bank inputs
     - about −0.9 ns
   * - Left for decode, next address, arbitration, crossbar and wire
     - about 6.4 ns

The bank's negative address setup is not counted and is kept as margin.

15.5 Throughput
---------------

A 5-megapixel camera at 15 frames/s delivers 75 Mpixel/s. Regions overlap by
two pixels in each direction, so each region adds 62 × 30 = 1,860 new pixels,
and the camera needs 40,323 regions/s. At 120 MHz that allows 2,976 cycles a
region. The target is a mean of at most 2,400 cycles a region on the
testbench images with four walkers, which gives 50,000 regions/s, or
93 Mpixel/s net, 24% above the camera's rate.

The testbench images are the 30 regions of the workload case of the test
cases, cut with an overlap of two pixels from a scene of 374 by 152 pixels
that shows a shaded belt with nine flat parts and three areas saturated at 0
or 255, taken with Gaussian noise of sigma 2 through a Sobel filter scaled by
1/4, so that 8 regions lie 85% to 100% in the flat saturated areas, 3 of
them entirely, and 15 regions hold no saturated pixel.

Pass 0 and the readout take 512 cycles each plus their fills, which leaves
about 1,300 cycles a region between the end of pass 0 and the start of the
readout, for the later passes and the walks that run alongside them.
Following every chain from the banks alone would need about 9,900 bank
accesses a region, or 2,475 cycles with all four banks busy every cycle.
Labeling at descent time (section 5.5) removes most of them. A count on
synthetic Sobel images left 450 to 640 pixels a region for the walkers, with
chains of at most 4 to 7 steps. The testbench images, with their sensor
noise, leave far more, for the reasons given in section 17.2.

The region cycles are measured by the workload run of the testbench as the
mean number of ``clk_core`` cycles between the last beats of consecutive
regions on the label stream, over at least 16 regions, with the DMA always
ready. The figure is printed as ``FIGURE region_cycles N``.

The region cycles of the testbench images for each accepted walker count are
given in the following table, from the reference model and from the workload
run on the present RTL with ``WALKERS`` set to that count.

.. list-table:: Region cycles by walker count
   :header-rows: 1
   :widths: 30 35 35

   * - ``WALKERS``
     - Reference model
     - Workload run
   * - 2
     - 2,296
     - 2,473
   * - 3
     - 2,192
     - 2,304
   * - 4
     - 2,158
     - 2,231

Three and four walkers meet the target, and two walkers miss it. The
reference model counts fewer cycles than the workload run at every count, and
more so with fewer walkers. It limits the descent's reads to the banks that
they need, which the RTL does not do, and it estimates cycles without
following the RTL cycle by cycle, so its figures do not decide whether a
count meets the target.

The target holds for the testbench images, and the region cycles depend
strongly on the content. The following table gives the mean region cycles
that the workload run measured with four walkers on other scenes, beside the
target.

.. list-table:: Region cycles on other content, four walkers
   :header-rows: 1
   :widths: 70 30

   * - Content
     - Region cycles
   * - target, on the testbench images
     - at most 2,400
   * - scenes of the same kind without saturated areas, 6 to 15 flat
       objects on a shaded background, noise of sigma 2
     - 2,520 to 2,640
   * - low-noise scenes, 6 to 15 flat objects on a shaded background, some
       at the black or white level, noise of sigma 1, eight scenes of which
       one is the low-noise case of the test cases
     - 2,645 to 3,062
   * - low-noise scenes without saturated parts, 6 to 15 flat rectangles
       or ellipses 8 to 86 pixels wide and 8 to 56 high at levels 20 to 239
       on a background shaded by up to 40 levels across and 30 down, noise
       of sigma 1, eight scenes
     - 2,460 to 2,636

None of these kinds meets the target. The slowest of the low-noise scenes is
the low-noise case, whose plateaus of gradient 0 need up to 12 descent passes
(section 5.3), and it also falls short of the camera's rate. The scenes
without saturated parts need 3 to 8 passes a region, and they take 2,731 to
2,877 cycles a region with two walkers. The script ``tests/scene_cycles.py``
generates them from seeds 1 to 8, runs the workload run on each with the
reference model's labels, and stops if any label differs.

So that a change of the schedule cannot pass unseen, the workload and
directed runs also compare each region's cycles, from its first gradient
beat to its last label beat, with the figures recorded for that case in the
test cases. The figures are a record of the present RTL, not a limit, and a
deliberate change of the schedule records them again with the script beside
them.

15.6 Cell count and outline
---------------------------

The cell counts of the present RTL are given in the following table. The
synthesis counts come from a generic synthesis at the slow corner (run R05),
and the placed counts from the flow on the outline of section 14.1 (run R06).

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Two walkers
     - Three walkers
     - Four walkers
   * - Synthesis
     - 25,540
     - 27,110
     - 28,358
   * - Placement
     - not run
     - not run
     - 35,487
   * - Global route
     - not run
     - not run
     - 38,376

``WALKERS`` stays at 4, although three walkers would be smaller and still
meet the throughput target (section 15.5), because the specification's ten SRAMs include the
four walker stacks. The specification's plan of about 31,000 placed cells is
therefore exceeded, by 14% after placement and by 24% at global route. The
figure is corrected here to the measured counts, and no logic is removed to
reach the plan's.

Two groups of cells make up a third of the placed count. The design holds
about 6,600 flip-flops, every one a scan flip-flop, and most of them sit in
the descent's line and window buffers and the readout's label line buffer.
Every flip-flop of the kit has an asynchronous reset, so each flip-flop
that the RTL leaves without a reset has its reset pin tied. Release 1.0
gave each such pin a tie cell of its own, about 5,250 in all, and release
1.1 shares them (section 12.6).

The outline of section 14.1 follows from revision B's standard-cell area at
global route after the area recovery of section 12.6, A, and the growth G
from global route to the final database, which is taken from a measured
run. At the target utilization u of 53% the core needs (A + G) / u + M, with
M the SRAM area of section 15.1, and the 3:2 die with a margin of 8 rows and
63 sites is taken on whole rows and sites. The project's outline script
lists the outlines around that size with their projected utilization.

One row moves revision B's utilization by about 0.48 points, and placements
differ by about 0.2 points. The utilization check fails above 53.0%, so the
outline is the smallest one whose projection is at most 53.0%. A trial of
revision B in it, through global route, is accepted when its projection lies
between 52.3% and 53.0%. Otherwise the outline is derived once more from the
trial and then fixed.

The first estimate took revision B's area at global route in run R20,
793,626 µm², less the 37,594 µm² of tie cells that sharing frees, and R20's
measured growth of 1,586 µm² (795,212 µm² on its final database). That gave
296 rows with a projection of 52.91%, where 295 rows would give 53.39%.
Revision B's trial in the 296-row outline measured 755,585 µm² and 52.77%
at global route, a projection of 52.88% with R20's growth, inside the band,
so the outline was fixed (run R21). In release 1.1's signed-off run revision B grew
by 3,696 µm² from the size recovery at global route to its final database
and ended at 52.87%, and revision A at 51.99% (run R25).

Release 1.2 sizes the clock tree to its loads (section 12.3), which leaves
revision B with 710,702 µm² at global route in release 1.1's outline (run
R27). With release 1.1's growth of 3,696 µm², the only one measured, the
outline script gives 290 rows by 3,489 sites, a die of 1,735.20 x 1,156.68
µm (2,007,071 µm²), with a projection of 52.70%. That growth was measured on
release 1.1's tree and loop, so release 1.2's outline is accepted only on
the final database of a trial of revision B through the routed repair
loop, between 52.3% and 53.0%, and is derived once more from the growth
measured there otherwise (run R28).

R28's trial of revision B ended at 52.67% with a growth of 719 µm², inside
the band, so the outline was kept. In release 1.2's release run revision B
measured 709,962 µm² at global route and 711,297 µm² on its final database,
a growth of 1,335 µm² and a utilization of 52.47%, and revision A 700,449
and 701,596 µm², 51.75% (run R30).

Release 1.0's outline was derived the same way at RTL freeze, from revision
A's area at global route on a provisional outline (runs R11 and R12). Closure
then lowered the area, and revision B's final database reached 51.35%
(run R19), which release 1.1 corrects.

===============
16. Revision B
===============

Revision B adds a noise threshold to the pointer rule. A neighbour counts as
lower only when the pixel's gradient exceeds it by more than delta, as
g_p − g_n > delta in 9 bits. Delta is programmed from 0 to 15 in
``CONTROL.DELTA``. Neighbours lower by delta or less count as neither lower
nor equal, so a pixel whose only lower neighbours are within delta becomes a
plateau pixel or a single minimum. Delta = 0 gives revision A exactly.

Delta is sampled from the core's copy of ``CONTROL.DELTA`` at the edge at
which pass 0 of a region starts (section 6) and stays fixed for the whole
region. A 9-bit compare is needed, because an 8-bit threshold g − delta wraps
(with delta 15, gradients 3 and 4 side by side would each count the other as
lower).

The compare is pipelined in two stages after the window registers, and the
subtraction sits in the first stage, where revision A compares with a
threshold held at zero. Revision B therefore adds only the delta registers and
the variable threshold, 1.75% of the synthesized standard-cell area (run R12)
where the plan allowed 8%. Both revisions share the outline of section 14.1.

Revision A has no delta logic. Its ``DELTA`` field reads 0 and ignores writes,
and its ``ID`` register shows revision A. Revision B is built from revision
A's RTL with a patch applied to a copy, as the level ``dormer_revb``, in
revision A's outline, pins and layers, with no target relaxed. Revision A
ships until the customer approves the threshold, and both revisions are
delivered.

=========================
17. Architecture changes
=========================

17.1 Descent passes in place of the walker flood
------------------------------------------------

The first version of the architecture resolved plateaus by a breadth-first
flood in a walker, one plateau at a time, before the ordinary walks. The
descent passes of section 5 replace it for the reasons below.

* A walker sees only records. A flood therefore could not tell an exit from a
  higher neighbour, whose unlabeled record also carries a pointer, and would
  either take it for an exit and form a cycle or miss a real exit. In
  revision B, pending pixels of different values would have merged into one
  plateau (with delta 3, a pair of 10s beside a pair of 9s). The passes decide
  equality from the gradients in the store, so neither can happen.
* A serial flood of one pixel at a time, at two reads and one write a pixel,
  took about 6,144 cycles on a flat region, which is a single plateau of
  2,048 pixels, against the budget of section 15.5. A flat region now ends
  after pass 0 with every candidate 0.
* The cases that the flood was introduced for still hold. A plateau drains to
  an exit, and a plateau without exit is one regional minimum that carries its
  lowest address.

17.2 Region schedule
--------------------

In the first schedule every later pass ran over all quad rows, and the walk
phase followed the passes. The first count of the reference model gave
4,051 cycles a region with four walkers on the testbench images, of which
the passes took 1,893, the walk phase 1,642 and the readout 516, against the
target of section 15.5, which also defines the images. Two properties of the
testbench images caused it.
About 41% of their pixels are plateau pixels, because sensor noise leaves
gradients of 0 to 6 over the flat parts of an image, so that several later
passes ran over every quad row. And a pixel whose target follows it in quad
order cannot be labeled by pass 0, so each such pixel was left to a walker.

The schedule was changed in four steps. None of them changes the records that
the readout sends, for any input.

1. Later passes process only the quad rows that can change, with the
   line-buffer reload of section 5.6.
2. Only pixels whose target follows them in forward quad order start walks,
   and the readout labels the pixels whose target precedes them. The scan is
   served before the walkers, and a walk whose first target gives the label
   does not use the stack macro.
3. The walks start when pass 0 ends and run alongside the later passes, which
   write only the records that changed, through per-bank write enables. A
   walker that reads a PENDING record while the passes run abandons its walk
   and marks its start again. Waiting for the passes to end instead kept the
   walker from other starts for the rest of the passes.
4. Walker starts are only the pointers into a later quad (section 5.7), the
   readout also resolves the pointers inside a quad (section 8), and a
   descent write takes only the banks that it writes (section 7.3).

The region cycles after the steps are listed below, as counted by the
reference model and as measured by the workload run of the testbench on the
RTL, both with four walkers on the testbench images.

.. list-table:: Region cycles during the schedule changes
   :header-rows: 1
   :widths: 52 24 24

   * - Schedule
     - Reference model
     - Workload run
   * - first schedule
     - 4,051
     - not recorded
   * - step 2 alone
     - not recorded
     - 3,429
   * - steps 1 and 2
     - 2,792
     - not recorded
   * - steps 1 to 3, walkers waiting on PENDING records
     - 2,731
     - not recorded
   * - steps 1 to 3
     - 2,460
     - 2,483

Both figures of steps 1 to 3 are above the target. Step 4 came after them,
and section 15.5 gives the region cycles that it reached.

===============
18. RTL freeze
===============

The RTL of revision A was frozen at commit daa62d9, and revision B as the
patch of section 16 in commit 6521156, applied on top of it. The outline of
section 14.1 was derived from the frozen RTL. A later change to the RTL or to the revision B patch
needs a reason from a report, a review or a failing test, and is listed in
this section with that reason and the run that shows it. The changes since
the freeze are listed in the following table.

.. list-table:: Changes after the RTL freeze
   :header-rows: 1
   :widths: 30 42 28

   * - Change
     - Reason
     - Report
   * - Store, bank and control root gates, so that every ``clk_core``
       register stands behind a root gate (section 10), in both revisions
     - Idle power of 19.5% (revision A) and 17.9% (revision B) against 15%,
       drawn by the ungated bank read registers, crossbar tags and store
       capture registers and the tree above them
     - idle-power report of R14
   * - Pass limit raised from 8 to 1,024 passes with a ten-bit pass counter
       (section 5.3), in both revisions
     - Plateaus without an exit were labeled in parts: a serpentine corridor
       of 1,007 pixels went out under five labels, and a scene with noise of
       sigma 1 split plateaus of gradient 0 in three of 18 regions
     - bench runs ``plateaus`` and ``directed``, failing on the RTL before
       the change
   * - Each half of the crossings enters as well as leaves its reset through
       a two-stage synchronizer on its own clock, and the held words of the
       crossings have no clear (section 9.1), in both revisions
     - A core reset changed ``s_ahb_hrdata`` 1.962 ns before the ``hclk``
       edge at which the master samples it, and ``hresetn`` cleared the
       core's copy of ``CONTROL`` between ``clk_core`` edges
     - bench run ``reset_edges``, failing on the RTL before the change, and
       design review V2 to V6

