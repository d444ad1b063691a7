####################################
Dormer-TWE interface specification
####################################

Dormer-TWE receives gradients on an AXI4-Stream slave and sends labels on an
AXI4-Stream master, both on ``clk_core``. It is programmed through an
AHB-Lite slave on ``hclk`` and signals events on one interrupt line. This
document specifies what is seen at the ports and registers, fully enough to
verify the block from it. Function, timing and the internal structure are
given in the specification. All signals are active high except the two
resets.

========
1. Ports
========

The top module ``dormer`` has the ports listed below. A clock entry names the
clock on whose rising edge the port is sampled or driven.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 7 16 45

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz, also the test clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, low active
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 100 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, low active, released synchronously by the fabric
   * - ``s_axis_grad_tdata``
     - in
     - 64
     - ``clk_core``
     - eight 8-bit gradients (section 2.1)
   * - ``s_axis_grad_tvalid``
     - in
     - 1
     - ``clk_core``
     - gradient beat valid
   * - ``s_axis_grad_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a region
   * - ``s_axis_grad_tready``
     - out
     - 1
     - ``clk_core``
     - gradient beat accepted when high with tvalid, from a register
   * - ``m_axis_label_tdata``
     - out
     - 64
     - ``clk_core``
     - four 16-bit records (section 3.1)
   * - ``m_axis_label_tvalid``
     - out
     - 1
     - ``clk_core``
     - label beat valid, from a register
   * - ``m_axis_label_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a region, from a register
   * - ``m_axis_label_tready``
     - in
     - 1
     - ``clk_core``
     - DMA ready
   * - ``s_ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``s_ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``s_ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``s_ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write when high
   * - ``s_ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only word (3'b010) is legal
   * - ``s_ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``s_ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete on the bus
   * - ``s_ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data, from the register read multiplexer
   * - ``s_ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer complete, from a register
   * - ``s_ahb_hresp``
     - out
     - 1
     - ``hclk``
     - response, 0 OKAY and 1 ERROR, from a register
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, from a register
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - 1 in scan shift, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - scan chain inputs, one bit per chain
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - scan chain outputs, tied low in the RTL and connected by the flow

The pin edges and the input and output delays are given in the
specification, sections 14.1 and 12.2.

===================
2. Gradient stream
===================

2.1 Beat format
---------------

A region of 64 by 32 pixels arrives as 256 beats. The left tile (x = 0 to 31)
comes first, then the right tile (x = 32 to 63), each tile in raster order at
four beats a row. For beat index n = 0 to 255, the tile is n[7], the row y is
n[6:2] and the word within the row is n[1:0]. Byte i of the beat, bits
8i + 7 to 8i of ``s_axis_grad_tdata``, is the gradient of pixel (y, x) with
x = 32·n[7] + 8·n[1:0] + i. The stream has no byte qualifiers, and every byte
of every beat is a gradient. The following table gives a few beats as
examples.

.. list-table:: Examples of beat layout
   :header-rows: 1

   * - Beat n
     - Byte 0 holds pixel (y, x)
     - Byte 7 holds pixel (y, x)
   * - 0
     - (0, 0)
     - (0, 7)
   * - 3
     - (0, 24)
     - (0, 31)
   * - 4
     - (1, 0)
     - (1, 7)
   * - 128
     - (0, 32)
     - (0, 39)
   * - 255
     - (31, 56)
     - (31, 63)

2.2 Handshake
-------------

A beat is accepted at a rising edge of ``clk_core`` at which
``s_axis_grad_tvalid`` and ``s_axis_grad_tready`` are both high. The sender
may leave gaps in tvalid of any length.

The loader takes each accepted beat into one input register and writes it
from there into the store buffer that it is filling. ``s_axis_grad_tready``
comes from a flip-flop and is high in a cycle exactly when all of the
following hold.

* The core is out of reset.
* The core's copy of ``CONTROL.ENABLE`` was 1 in the cycle before.
* The store buffer being filled is free in that cycle.

In every cycle in which tready is high, a beat held in the input register is
therefore written to the store, and the register is free for the beat that
tready accepts. tvalid has no combinational path to tready, and every
accepted beat is stored. No beat is taken while the core is in reset.

When the other store buffer is taken, the beat that follows the last beat of
a region can still be accepted in the next cycle. It waits in the input
register, with tready low, until a store buffer is freed, and is written into
that buffer at the third ``clk_core`` edge after the edge that accepted the
last label beat of the region that held it. Every other beat is written into
the store at the edge after the edge that accepted it. Both buffers are taken
while one region is processed and the next one is loaded
(``STATUS.INPUT_FULL``).

2.3 tlast
---------

The loader counts 256 beats a region whatever ``s_axis_grad_tlast`` says, and
each beat lands where its count puts it. tlast must be high on beat 255 and
low on every other beat. Each beat on which it is wrong increments
``ERRORS.TLAST_ERRORS`` and sets ``IRQ_STATUS.TLAST_ERROR``. A beat is counted
when the loader writes it into the store. A source that has dropped or added a
beat stays out of step with the count, so the following regions report tlast
errors too. A core reset brings the count back to beat 0.

===============
3. Label stream
===============

3.1 Beat format
---------------

A region leaves as 512 beats, one quad a beat, in quad-address order. Beat m
carries quad (q, k) with m = 32q + k, and its four records are placed as the
table below gives. ``m_axis_label_tlast`` is high on beat 511 only.

.. list-table:: Label beat
   :header-rows: 1

   * - Bits of ``m_axis_label_tdata``
     - Record of pixel (y, x)
   * - 15:0
     - TL, (2q, 2k)
   * - 31:16
     - TR, (2q, 2k + 1)
   * - 47:32
     - BL, (2q + 1, 2k)
   * - 63:48
     - BR, (2q + 1, 2k + 1)

3.2 Records
-----------

Each 16-bit record holds a 3-bit direction in bits 15:13, two flags in bits
12:11 and an 11-bit label in bits 10:0. The direction is a neighbour code
(0 UL, 1 U, 2 UR, 3 L, 4 R, 5 DL, 6 D, 7 DR), and a label is a pixel address
64y + x within the region. The records that can appear at the port are given
in the following table.

.. list-table:: Records at the port
   :header-rows: 1
   :widths: 10 18 18 54

   * - Flags
     - Direction
     - Label
     - Meaning
   * - 11
     - 0
     - address of the minimum
     - a single minimum, labeled with its own address, or a pixel of a
       plateau without exit, labeled with the plateau's lowest address
   * - 10
     - pointer
     - address of the minimum
     - a pixel whose pointer chain ends at that minimum
   * - 00
     - pointer
     - 0
     - a pixel left unlabeled by a walk that ended with a walk error
       (the specification, section 7.2), or a pixel whose pointer chain
       leads to one

Flags 01 never appear at the port, and flags 00 appear only in a region that
raised ``WALK_ERROR``.

3.3 Handshake
-------------

A beat is accepted at a rising edge of ``clk_core`` at which
``m_axis_label_tvalid`` and ``m_axis_label_tready`` are both high. Once tvalid
is high it stays high, and tdata and tlast stay unchanged, until the beat is
accepted. tready may take any pattern, and every beat is sent exactly once.
``m_axis_label_tvalid`` is low while the core is in reset.

=================
4. AHB-Lite slave
=================

4.1 Transfers
-------------

A transfer is taken when ``s_ahb_hsel``, ``s_ahb_hready`` and
``s_ahb_htrans[1]`` are high at a rising edge of ``hclk``. NONSEQ and SEQ are
handled alike, one register access each. IDLE and BUSY, and cycles with
``s_ahb_hsel`` low, have no effect and get a zero-wait OKAY. The slave
registers the address phase. A write takes ``s_ahb_hwdata`` in its data phase
and updates the register at the end of it. A read drives ``s_ahb_hrdata``
from the register that it addresses during its data phase. Outside the data
phase of a read with OKAY the value of ``s_ahb_hrdata`` is not specified.
Register bit 0 is data bit 0.

4.2 Responses
-------------

Every transfer completes with a zero-wait OKAY, except those listed below,
which get an ERROR and have no effect. Each applies to reads and writes
alike.

* ``s_ahb_hsize`` other than word.
* A word access whose ``s_ahb_haddr[1:0]`` is not 0.
* An offset outside the register map, from 0x020 to 0xFFF.
* An access to ``REGIONS``, ``LAST_CYCLES`` or ``ERRORS`` while
  ``STATUS.CORE_READY`` is 0, which covers a core reset from the second or
  third rising edge of ``hclk`` after its assertion (section 6).

The response is decided in the address phase. A write that gets an ERROR
changes no register.

A write to a read-only register that is mapped and accessible is ignored and
completes with OKAY.

ERROR is the two-cycle response of AHB-Lite. In the first cycle of the data
phase ``s_ahb_hreadyout`` is low and ``s_ahb_hresp`` is high. In the second
cycle ``s_ahb_hreadyout`` is high and ``s_ahb_hresp`` stays high. While
``hresetn`` is low, ``s_ahb_hreadyout`` is high and ``s_ahb_hresp`` is low.

============
5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide and are listed below. A register marked core
side is kept in the ``clk_core`` domain and read through the status crossing.
Bits not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 16 22 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - constant
     - [31:0] identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 by ``hresetn``
     - [0] ENABLE, [11:8] DELTA
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] BUSY, [1] INPUT_FULL, [2] CORE_READY
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0 by ``hresetn``
     - [0] REGION_DONE, [1] WALK_ERROR, [2] PASS_LIMIT, [3] TLAST_ERROR
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0 by ``hresetn``
     - the bits of ``IRQ_STATUS``
   * - 0x014
     - ``REGIONS``
     - RO, core side
     - 0 by ``core_rst_n``
     - [31:0] REGIONS
   * - 0x018
     - ``LAST_CYCLES``
     - RO, core side
     - 0 by ``core_rst_n``
     - [15:0] LAST_CYCLES
   * - 0x01C
     - ``ERRORS``
     - RO, core side
     - 0 by ``core_rst_n``
     - [7:0] TLAST_ERRORS, [15:8] PASS_LIMIT, [23:16] WALK_ERRORS

5.2 Fields
----------

The fields have the meaning given in the following table.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``ID``
     - 0x5457_0041 in revision A and 0x5457_0042 in revision B ("TW" and the
       revision letter)
   * - ``CONTROL.ENABLE``
     - 1 lets the loader accept gradient beats. Regions already loaded are
       processed and read out whatever its value.
   * - ``CONTROL.DELTA``
     - noise threshold, 0 to 15. Each region takes the value of the core's
       copy at the ``clk_core`` edge at which its pass 0 starts (the
       specification, section 6). In revision A it reads 0 and ignores
       writes.
   * - ``STATUS.BUSY``
     - a region is in its passes, its walk phase or its readout. The core's
       value rises two ``clk_core`` edges before pass 0 starts and falls at
       the second edge after the edge that accepted the region's last label
       beat. When the next region is already loaded it is 0 for that one
       cycle only, which the status crossing may not carry.
   * - ``STATUS.INPUT_FULL``
     - both store buffers hold a complete region
   * - ``STATUS.CORE_READY``
     - the core is out of reset and the status crossing has delivered its
       first word set since the crossings left reset. It falls at the second
       or third rising edge of ``hclk`` after either reset is asserted
       (section 6). While it is 0, BUSY and INPUT_FULL read 0.
   * - ``IRQ_STATUS`` bits
     - set by their event, cleared by writing 1, unchanged by writing 0. The
       core raises each event at a ``clk_core`` edge, at which the matching
       counter also changes, and the event sets its bit within the status
       and event crossing bound of the specification, section 9.2, except
       around a reset (section 6).
   * - ``IRQ_STATUS.REGION_DONE``
     - the last beat of a region was accepted on the label stream. The core
       raises the event at the third ``clk_core`` edge after the edge that
       accepted that beat.
   * - ``IRQ_STATUS.WALK_ERROR``
     - a walk needed more record reads than the bound of the specification,
       section 7.2. The core raises the event at the ``clk_core`` edge after
       the walker ends that walk.
   * - ``IRQ_STATUS.PASS_LIMIT``
     - the last allowed descent pass still raised AGAIN. The core would raise
       the event at the ``clk_core`` edge after that pass ends, but no region
       reaches the limit (the specification, section 5.3). The passes of a
       region end within 1,066,496 ``clk_core`` cycles, which a watchdog in
       firmware must allow.
   * - ``IRQ_STATUS.TLAST_ERROR``
     - a gradient beat had tlast in the wrong place (section 2.3). The core
       raises the event at the ``clk_core`` edge that writes the beat into the
       store.
   * - ``IRQ_ENABLE`` bits
     - a bit set to 1 lets the matching ``IRQ_STATUS`` bit drive ``irq``
   * - ``REGIONS``
     - regions whose last beat was accepted on the label stream since the
       core reset, wrapping at 2\ :sup:`32`
   * - ``LAST_CYCLES``
     - the difference of the ``clk_core`` cycle numbers of the edges that
       accepted the last beats of the last two regions on the label stream,
       saturating at 65,535. It changes with ``REGIONS`` and reads 0 until
       two regions have ended since the core reset.
   * - ``ERRORS.TLAST_ERRORS``
     - beats with tlast in the wrong place, saturating at 255
   * - ``ERRORS.PASS_LIMIT``
     - regions that reached the pass limit, saturating at 255. No region
       reaches it (the specification, section 5.3).
   * - ``ERRORS.WALK_ERRORS``
     - walks that ended with a walk error, saturating at 255

5.3 Interrupt
-------------

``irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit by bit, registered
on ``hclk``. It follows a change of either register one ``hclk`` cycle later
and stays high until the bits that drive it are cleared or disabled. Events
set their ``IRQ_STATUS`` bit whether or not the bit is enabled.

=========
6. Resets
=========

Each reset must be held low for at least the minimum length given in the
specification, section 9.1. The effect of each reset, alone and together, is
given below, and the release sequence is given in the same section of the
specification.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 27 27 28

   * - Reset
     - Gradient stream
     - Label stream
     - AHB-Lite and registers
   * - ``core_rst_n`` alone
     - tready low at once. The partly loaded region, the input register and
       both store buffers are dropped. The first beat accepted after the
       release is beat 0 of a new region.
     - tvalid low at once. A region cut short is not completed, and its
       remaining beats are never sent.
     - ``CONTROL``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``irq`` keep their
       values. ``CORE_READY`` falls at the second or third rising edge of
       ``hclk`` after the assertion (the specification, section 9.1) and
       stays 0 until the release sequence ends. Until it falls, core-side
       registers are read with OKAY from the ``hclk`` copy. Core-side
       registers restart at 0, and no event is raised.
   * - ``hresetn`` alone
     - The core's copy of ``CONTROL`` goes to 0 at the second or third
       rising edge of ``clk_core`` after the assertion (the specification,
       section 9.1), and tready is low from the next edge on. Beats can be
       accepted until then. A partly loaded region keeps its beats and its
       count and resumes when ``ENABLE`` is set again.
     - Loaded regions are processed and read out as usual.
     - All ``hclk`` registers return to their reset values at once and
       ``irq`` falls. Core-side registers keep their values. Events are
       counted, and set ``IRQ_STATUS`` only as given below.
   * - both
     - as for ``core_rst_n``, with ``ENABLE`` at 0 after the release
     - as for ``core_rst_n``
     - every register at its reset value

An event sets its ``IRQ_STATUS`` bit only when the core raises it, at the
edge that section 5.2 gives, while ``hresetn`` is high and the core half of
the crossings is out of reset. That half leaves reset at the second or third
rising edge of ``clk_core`` after both resets are high. An event raised at
the fourth edge or later therefore sets its bit, one raised at the third
edge may or may not, and one raised earlier does not. An event that has not
yet set its bit when ``hresetn`` is asserted is lost. When ``core_rst_n`` is
asserted alone, an event that has not yet set its bit either sets it or is
lost.

After ``hresetn`` rises, a transfer in the first ``hclk`` cycle is taken.
After ``core_rst_n`` rises, a transfer in the first cycle is also taken, and
it gets an ERROR if it addresses a core-side register before ``CORE_READY``
is 1. The loader accepts no beat until the core's copy of ``CONTROL.ENABLE``
is 1, which takes up to the configuration crossing bound of the
specification, section 9.2, after both halves of the crossings have left
reset.

======================
7. Concurrent requests
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free. ``IRQ_STATUS`` is
the only register that both the bus and the core change.

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two walkers label one pixel, in one cycle or in any order
     - Both write the same label, so the record is the same whichever write
       lands last. The order is free. Two writes to one bank in one cycle are
       serialized by its arbiter.
   * - A walker labels a pixel that waits in the dispatch queue
     - The queue entry is dropped. A pixel that the queue misses is walked
       again and gets the same label, so the output is unchanged.
   * - Several requesters ask for one bank in one cycle
     - The descent, the scan and the readout are served in that order and
       before any walker, and the walkers share each bank round-robin (the
       specification, section 7.3). The grant order does not change any
       record that is sent.
   * - A later descent pass and a walker write records of one quad
     - They never write the same record, because later passes change
       PENDING records only and walkers POINTER records only, and a later
       pass writes only the banks whose record changed. The order is free.
   * - A walker reads a PENDING record while descent passes still run
     - The walk is abandoned and its start is walked again on a later sweep
       (the specification, section 7.2). The records sent do not change.
   * - A W1C write to ``IRQ_STATUS`` in the cycle in which an event sets the
       same bit
     - The event wins and the bit stays 1. Other bits of the write are
       cleared as usual.
   * - An event on a bit of ``IRQ_STATUS`` that is already 1
     - The bit stays 1. The matching ``ERRORS`` or ``REGIONS`` counter counts
       every event.
   * - Events of one kind in consecutive ``clk_core`` cycles
     - The event crossing merges the events that arrive while it still
       carries an earlier one, so the ``IRQ_STATUS`` bit is set fewer times
       than there were events, and at least once after the last event of the
       burst. A clear written during the burst therefore leaves the bit set.
       The matching counter counts every event, and two walk errors in one
       cycle count as two.
   * - An event and the counter that counts it
     - They cross separately, and the order in which ``IRQ_STATUS`` and the
       counter change is free. Both change within the status and event
       crossing bound of the specification, section 9.2.
   * - A read in the cycle after a write to the same register
     - The read returns the written value. For ``IRQ_STATUS`` it returns the
       value after the clear, with any bit that an event has set since.
   * - A write to ``CONTROL.DELTA`` during a region
     - The region keeps the delta that it took when its pass 0 started
       (section 5.2). A region whose pass 0 starts more than the
       configuration crossing bound of the specification, section 9.2, after
       the end of the write's data phase uses the new value, and one that
       starts within the bound may use either.
   * - ``CONTROL.ENABLE`` cleared during a region
     - Once the core's copy is 0, tready falls and no beat is accepted.
       Beats accepted before are kept. The region in process, and a complete
       region waiting in the other buffer, are processed and read out.
   * - ``CONTROL`` written during a core reset
     - The write takes effect in ``CONTROL`` at the end of its data phase,
       and the core's copy takes it within the configuration crossing bound
       after both halves of the crossings have left reset.
   * - An access to a core-side register while ``STATUS.CORE_READY`` is 0
     - ERROR. ``STATUS`` reads with OKAY and all bits 0.
   * - A core reset that asserts before the end of the data phase of a
       read of a core-side register whose address phase was taken while
       ``STATUS.CORE_READY`` was 1
     - The read completes with OKAY. Its data are either the value before
       the reset or 0, the reset value of the ``hclk`` copy, and stay
       unchanged through the data phase, because the copy is cleared only
       at the rising edge of ``hclk`` at which ``CORE_READY`` falls. A read of
       ``STATUS`` in the same case returns either its value before the reset
       or 0.
   * - An ``hresetn`` during an AHB-Lite transfer
     - The transfer is abandoned, and the register it addresses holds its
       reset value after the release.
   * - A reset during a transfer between the clocks, alone or both
     - Each half of every crossing enters reset at the second or third
       rising edge of its own clock, and a reset of the minimum length holds
       both halves in reset together (the specification, section 9.1). A
       ``CONTROL`` word in flight is sent again after the release, and a
       status word set in flight is replaced by the first one after the
       release. An event in flight is lost when ``hresetn`` is asserted, and
       either sets its bit or is lost when ``core_rst_n`` is asserted
       alone.
   * - A gradient beat at the edge at which ``core_rst_n`` asserts
     - Either taken or not. It is dropped with the partial region in both
       cases.
   * - tlast in the wrong place
     - As section 2.3 gives.
   * - Backpressure on the label stream
     - Any tready pattern. No beat is lost or repeated, and the region holds
       the banks until its last beat is accepted. Loading continues into the
       other store buffer until ``INPUT_FULL``, and then gradient tready
       falls.
   * - Gaps on the gradient stream
     - Any tvalid pattern. The region starts once its 256th beat has been
       accepted.

=============
8. Test ports
=============

In functional operation ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is
ignored and the value of ``scan_out`` is not specified. With ``test_mode`` at
1 both clock domains run from ``clk_core``, the reset synchronizers are
bypassed and every clock gate is open. ``scan_en`` at 1 then shifts the eight
chains, one bit per ``clk_core`` cycle from ``scan_in[i]`` to
``scan_out[i]``. The chains are balanced to within one flip-flop, and their
lengths are given in the run records.
