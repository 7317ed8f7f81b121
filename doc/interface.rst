=========================================
Jonesboro-IMW Interface Specification
=========================================

1. Description
==============

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch
line card. Four ingress ports each deliver 64-byte cells as a 16-bit
valid/ready word stream. Each cell carries a 16-bit destination class mask.
The block stores every cell once and sends one copy of it on the 64-bit
fabric bus for every class set in its mask, in the fabric slots that a
256-slot frame calendar gives to that class.

This document specifies what is seen at the block's ports and registers. It
is written so that the block can be verified from it. Internal pipeline
timing is given where it sets an observable outcome. The implementation
plan, floorplan and clocking are in the Jonesboro-IMW Design Specification.

Bit 0 is the least significant bit of every field. A cycle is a period of the
clock named in the section. "Sampled" means captured at a rising edge of that
clock.

2. Ports
========

The ports of the top level ``imw_top`` are listed below by edge of the
outline. ``N`` is the port number 0 to 3.

.. table:: Top-level ports

   =========================  ======  =====  ===============  ==========================================
   Port                       Dir     Width  Clock            Function
   =========================  ======  =====  ===============  ==========================================
   ``clk_rxN``                in      1      --               port N word clock, 62.5 MHz
   ``rst_rxN_n``              in      1      async            port N reset, active low
   ``rxN_data``               in      16     ``clk_rxN``      port N word
   ``rxN_valid``              in      1      ``clk_rxN``      word valid
   ``rxN_first``              in      1      ``clk_rxN``      word 0 of a cell
   ``rxN_ready``              out     1      ``clk_rxN``      port N accepts a word
   ``sliceN_scan_in``         in      7      scan             slice N scan chain inputs
   ``sliceN_scan_out``        out     7      scan             slice N scan chain outputs
   ``clk_core``               in      1      --               core clock, 115 MHz
   ``rst_core_n``             in      1      async            core reset, active low
   ``clk_fab``                in      1      --               fabric clock, 100 MHz
   ``rst_fab_n``              in      1      async            fabric interface reset, active low
   ``fab_data``               out     64     ``clk_fab``      fabric beat
   ``fab_ctrl``               out     8      ``clk_fab``      fabric beat control, section 5.2
   ``fab_credit``             in      1      ``clk_fab``      one returned fabric cell buffer
   ``fab_frame_start``        in      1      ``clk_fab``      fabric frame start
   ``scan_en``                in      1      scan             scan shift enable
   ``test_mode``              in      1      static           scan test mode
   ``scan_in``                in      6      scan             top scan chain inputs
   ``scan_out``               out     6      scan             top scan chain outputs
   ``tck``                    in      1      --               test clock, 10 MHz
   ``trst_n``                 in      1      async            test reset, active low
   ``tms``                    in      1      ``tck``          test mode select
   ``tdi``                    in      1      ``tck``          test data in
   ``tdo``                    out     1      ``tck`` falling  test data out
   ``tdo_en``                 out     1      ``tck`` falling  test data out enable
   =========================  ======  =====  ===============  ==========================================

``scan_en`` and ``test_mode`` must be held at 0 in mission mode. Every
output is driven from a register of its clock, except the scan outputs.

3. Clocks and Resets
====================

3.1 Clocks
----------

The four functional clock groups are asynchronous to each other.

.. table:: Clocks

   ==============  ===========  =====================================================
   Clock           Frequency    Logic
   ==============  ===========  =====================================================
   ``clk_core``    115 MHz      slices' cell store and queues, slot engine, calendars,
                                configuration, BIST
   ``clk_rxN``     62.5 MHz     port N word assembly, write side of port N's FIFO
   ``clk_fab``     100 MHz      fabric transmitter, read side of the egress FIFO
   ``tck``         10 MHz       test access port
   ==============  ===========  =====================================================

3.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
synchronously to its clock. The table states what a reset of one domain alone
does while the others run. Every reset also holds the affected ports quiet:
no port accepts a transfer while the logic behind it is in reset.

.. table:: Reset of one domain alone

   ================  ===================================================================================
   Reset             Effect
   ================  ===================================================================================
   ``rst_core_n``    Every cell held in the slices is lost. Free lists become full, class queues empty,
                     configuration registers and counters return to their reset values, and the
                     calendar is marked invalid, so no data copy is sent until a new calendar is
                     swapped in (section 6.3). All four port FIFOs and the egress FIFO are cleared.
                     Every ``rxN_ready`` falls after the third ``clk_rxN`` edge after ``rst_core_n``
                     falls, and stays low until the core reset has ended. Words taken on those three
                     edges are discarded. The fabric bus is idle from the third ``clk_fab`` edge after
                     ``rst_core_n`` falls. A copy whose last beat is launched on the first or second
                     edge ends whole and uses its credit. Any other copy on the bus is cut short
                     without its last beat. The fabric transmitter keeps its slot timing, frame
                     alignment and credit count, and sends idle slots until copies arrive again.
   ``rst_rxN_n``     Port N's word assembler and FIFO are cleared. A partly received cell of port N is
                     discarded, and ``rxN_ready`` is low until the reset has ended. The other ports,
                     the queues and the fabric side are not affected.
   ``rst_fab_n``     The fabric transmitter stops at once (a copy in progress is cut short), loses
                     frame alignment, and clears its credit count and counters. ``FRAME_ERRORS`` and
                     ``DISCARDS`` keep their values. The egress FIFO is
                     cleared and copies prepared for the fabric are dropped. Cells queued in the
                     slices are kept. No copy is sent until a new frame start has been seen and the
                     fabric has returned credits (section 5.4).
   ``trst_n``        The test access port enters Test-Logic-Reset and the instruction becomes
                     IDCODE. A running march test goes on to its end. Mission traffic is not affected.
   ================  ===================================================================================

The core reset and the BIST run (section 8.3) are both called a traffic reset
below. A traffic reset also clears the egress FIFO. After a traffic reset or a
fabric reset, the core takes its credit count from the fabric transmitter
(section 5.4), so the count is true whatever was in flight.

A reset reaches the logic of its own clock at once, and the logic of another
clock through a two-stage synchronizer in that clock, so every register sees
it on an edge of its own clock. The edges given above for ``rst_core_n``
apply when the synchronizer resolves at once; a late resolution moves each of
them one edge later.

A reset ends for the logic behind it at the second rising edge of that
logic's clock after the reset pin rises, because the release passes a
two-stage synchronizer. The table below gives, for each input, the first edge
at which it is acted on. Edge 1 is the first rising edge after the reset pin
rises.

.. table:: First edge at which an input is acted on after its reset

   ==============================  ===============  ==========================================================
   Input                           Reset            First edge acted on
   ==============================  ===============  ==========================================================
   ``rxN_data``, ``rxN_valid``,    ``rst_rxN_n``    the first edge at which ``rxN_ready`` is high (edge 3 at
   ``rxN_first``                   or core reset    the earliest); the handshake covers the wait
   ``fab_credit``,                 ``rst_fab_n``    edge 3 of ``clk_fab``. The fabric holds both low on
   ``fab_frame_start``                              edges 1 and 2, and pulses there are not counted.
   ``tms``, ``tdi``                ``trst_n``       edge 3 of ``tck``. The controller stays in
                                                    Test-Logic-Reset on edges 1 and 2 whatever ``tms`` is.
   ==============================  ===============  ==========================================================

After any reset, the first word offered by a port in the first cycle in which
``rxN_ready`` is high is accepted if it carries ``rxN_first``. Words before the
first ``rxN_first`` are discarded.

4. Port Interface
=================

4.1 Word transfer
-----------------

A word is transferred at a rising edge of ``clk_rxN`` when ``rxN_valid`` and
``rxN_ready`` are both high. ``rxN_first`` marks word 0 of a cell. A cell is 32
words (64 bytes). ``rxN_valid`` may be low between words. ``rxN_ready`` may
change in any cycle, and the sender holds its word until it is taken.

4.2 Cell format
---------------

Words are packed into 64-bit beats. Beat ``b`` (0 to 7) holds words ``4b`` to
``4b+3``, with word ``4b+k`` in bits ``16k+15`` to ``16k``. Beat 0 carries the
header.

.. table:: Header fields in beat 0

   ============  ===========  ========================================================
   Bits          Word         Field
   ============  ===========  ========================================================
   15:0          0            class mask, bit ``c`` requests a copy for class ``c``
   27:16         1            user field, carried unchanged
   31:28         1            cell type: 0 data, 1 configuration, others reserved
   63:32         2, 3         user field, carried unchanged
   ============  ===========  ========================================================

Every copy on the fabric carries all 8 beats of the cell unchanged, header
included.

4.3 Admission
-------------

A received cell is handled as follows, in this order.

1. A cell cut short by a new ``rxN_first`` before its 32nd word is discarded
   and counted as a framing error. Words received with no cell open (before
   any ``rxN_first``) are discarded and counted as one framing error per run
   of such words.
2. A cell of a reserved type is discarded and counted as rejected.
3. A configuration cell on ports 1 to 3 is discarded and counted as rejected.
4. A data cell whose mask is zero is discarded and counted as a zero-mask drop.
5. A data cell is accepted when a free cell buffer exists and every class
   queue named in its mask has room. Until then it waits at the head of its
   port's FIFO, the FIFO fills, and ``rxN_ready`` falls. On port 0 only, a data
   cell that has waited through 8 frame ticks (section 6.5), counted from the
   arrival of its beat 0 at the head of the FIFO, is discarded and counted as a
   timeout drop, so that configuration cells behind it are never
   blocked for good. Ports 1 to 3 never drop a cell for lack of room.
6. A configuration cell on port 0 waits at the head of the FIFO until the
   configuration buffer is free, and is then accepted. It is never dropped.

An accepted data cell gets one copy for every class set in its mask. Its cell
buffer is freed when its last copy has been read.

Each slice holds 128 cell buffers. Buffer 127 is the configuration buffer and
is used only by slice 0. Each class queue holds ``FIFO_DEPTH`` (22) cells.

4.4 Port rate
-------------

Each port accepts one cell per 32 port cycles when the sender keeps
``rxN_valid`` high and queues have room, so ``rxN_ready`` stays high at line
rate.

5. Fabric Interface
===================

5.1 Slots and frames
--------------------

The fabric transmitter divides time into slots of 8 ``clk_fab`` cycles. In
each slot it sends either one copy (8 beats, one per cycle) or nothing. 256
slots, numbered 0 to 255, form a frame.

``fab_frame_start`` is a one-cycle pulse from the fabric. Let it be sampled
high at edge ``n``. Beat 0 of slot 0 is then launched at edge ``n+8`` (it is on
``fab_data`` from just after edge ``n+8`` until edge ``n+9``), and slot ``s``
starts at edge ``n+8+8s``. A frame start is in phase when it is sampled at the
edge that launches beat 0 of slot 255. An in-phase frame start changes nothing.

Any other frame start realigns the transmitter. The current slot is completed,
never shortened, and idle cycles follow until edge ``n+8``, where slot 0
begins. Copies prepared for the slots that the realignment removes are
discarded and counted (section 5.4), and their credits return. The first two
slots after a realignment are always idle. A frame start that is not in phase
while the transmitter is aligned is counted as a frame error. So is a frame
start that arrives while an earlier frame start, the first after ``rst_fab_n``
included, is still waiting for its slot 0, and the later one then sets the
timing. The first frame start after
``rst_fab_n`` aligns the transmitter without being counted.

Until the first frame start after its reset, the transmitter runs unaligned
slots and sends no copy.

5.2 Beat control
----------------

``fab_ctrl`` qualifies ``fab_data`` in each cycle.

.. table:: ``fab_ctrl`` encoding

   ======  =============  ===============================================================
   Bits    Field          Meaning
   ======  =============  ===============================================================
   0       valid          ``fab_data`` carries a beat
   1       first          beat 0 of a copy
   2       last           beat 7 of a copy
   3       response       the copy is a configuration answer, not a data copy
   7:4     class          the class of a data copy, 0 for an answer
   ======  =============  ===============================================================

In an idle cycle ``fab_ctrl`` and ``fab_data`` are all zero. A copy fills the 8
cycles of its slot with beats 0 to 7 in order, all with the same class and
response bits. A copy without its last beat can only follow a reset (section
3.2), and the fabric discards it.

5.3 Slot contents
-----------------

A data copy of class ``c`` is sent in slot ``s`` only if calendar entry ``s`` of
the active calendar is enabled with class ``c``, the calendar is valid, the
transmitter is aligned, and a credit is available. Section 6 says which slice's
cell is chosen and when a configuration answer takes the slot.

5.4 Credits
-----------

The fabric returns one ``fab_credit`` pulse for each cell buffer that it frees.
Pulses may come in consecutive cycles. After ``rst_fab_n`` the credit count is
zero and the fabric announces its free buffers by pulses. Every copy sent
(data or answer) uses one credit, taken when the slot is granted in the core.
A copy discarded at a realignment returns its credit. A copy cut short by a
reset uses no credit. The count is at most 255.

The credit count seen by the core lags the pulses by a few cycles, and never
exceeds the true count, so no copy is sent without a buffer.

6. Slot Schedule
================

6.1 Calendar
------------

The block holds two calendars of 256 words: one active, read by the slot
engine, and one shadow, written by configuration. Entry ``s`` governs slot
``s``.

.. table:: Calendar word

   =======  ==========  =======================================================
   Bits     Field       Meaning
   =======  ==========  =======================================================
   15       enable      the slot may carry a data copy
   14:4     reserved    stored and read back, no effect
   3:0      class       class of the slot
   =======  ==========  =======================================================

6.2 Slot pipeline
-----------------

The core prepares the copy for slot ``s+2`` (modulo 256) when it learns that
slot ``s`` has started. Because of this, the outcome for a slot is decided
about two slots before it is sent. For the observable rules below, "the state
at the decision" means the state in the core roughly 160 ns before the slot.

6.3 Calendar swap and validity
------------------------------

Writing 1 to ``CONTROL.SWAP`` requests a swap. The swap takes effect with the
decision for slot 0 (made at the start of slot 254), so the new calendar
governs whole frames from slot 0 on. A request made after that decision waits
for the next frame. ``CONTROL.SWAP`` reads 1 while the request is pending.

The calendar is valid from the first swap after a traffic reset. While it is
invalid, every slot is treated as disabled, and no data copy is sent.

6.4 Choice of a copy
--------------------

For each slot, at the decision, the core applies these rules in order.

1. If a configuration read or answer has waited 256 slot decisions or more,
   the slot serves it (rule 4 or 5), and no data copy is chosen.
2. If the slot is enabled with class ``c``, the calendar is valid, the
   transmitter is aligned, a credit is available, and at least one slice
   holds a cell for class ``c``, the slot carries a data copy of class ``c``.
   Among the slices that hold one, the slice after the one last granted for
   class ``c`` is chosen, in the order 0, 1, 2, 3, 0. After a traffic reset the
   order starts at slice 0. Within a slice, cells of
   a class are copied in the order in which they were accepted. A copy that
   is later discarded at a realignment still counts as the last grant of its
   class.
3. Otherwise the slot is free for configuration.
4. In a free slot, if an answer is ready, the transmitter is aligned and a
   credit is available, the slot carries the answer.
5. Otherwise, if slice 0 holds a configuration cell and no configuration
   cell is being read, executed or answered, the configuration cell is read
   into the configuration unit in this slot. The slot itself is sent idle.

A configuration cell's answer is ready no earlier than two slots after its
read. Both are bounded by rule 1, so a configuration cell is answered within
about two frames under any load, given credit and an aligned transmitter.

6.5 Frame ticks
---------------

At each decision for slot 0 at which a credit is available, the core sends a
frame tick to the slices. Only port 0's timeout counts frame ticks. A frame
that begins at a realignment has no decision for its slot 0, so it sends no
frame tick.

7. Configuration
================

7.1 Configuration cell
----------------------

A configuration cell is a cell of type 1 on port 0. Beat 0 is its header, in
which the class mask is ignored and the user fields are returned in the
answer. Beats 1 to 7 each hold one operation, executed in order.

.. table:: Operation beat

   =======  ==========  =======================================================
   Bits     Field       Meaning
   =======  ==========  =======================================================
   63       valid       the beat holds an operation, else it is skipped
   62       write       write, else read
   61:48    reserved    ignored, returned as zero
   47:32    address     register address
   31:0     data        write data, ignored for a read
   =======  ==========  =======================================================

7.2 Answer
----------

The answer is a copy with ``fab_ctrl.response`` set and class 0. Beat 0 is the
request's beat 0 unchanged. Beat ``k`` (1 to 7) returns bits 63 to 32 of
request beat ``k`` with bit 61 set when the address is not in the register
map, and in bits 31 to 0 the register value after the operation (zero for an
unmapped address or a skipped beat). A skipped beat (valid 0) is returned as
all zero.

7.3 Register map
----------------

The registers are listed below. Counters are 16 bits wide, saturate at 65535,
and clear on any write. A counter that counts and is written in the same cycle
is cleared, and the count is lost. Unlisted addresses read as zero and ignore
writes. The access codes are RO (read only), RW (read and write) and R/WC
(read, and any write clears).

.. table:: Register map

   ===============  ==================  =====  ======  ===========  =====================================================
   Address          Name                Width  Access  Reset value  Meaning
   ===============  ==================  =====  ======  ===========  =====================================================
   0x0000           ``IDENT``           32     RO      0x494D5701   block identity
   0x0001           ``CONTROL``         1      RW      0            bit 0 ``SWAP``: write 1 to request a calendar swap,
                                                                    reads 1 while pending. Writing 0, or 1 while a swap
                                                                    is pending, has no effect.
   0x0002           ``STATUS``          4      RO      0            bit 0 calendar valid, bit 1 active calendar (0 or 1),
                                                                    bit 2 swap pending, bit 3 transmitter aligned: 1
                                                                    from slot 0 of the first frame start after
                                                                    ``rst_fab_n``, kept through later realignments, 0
                                                                    again after ``rst_fab_n``
   0x0003           ``CREDITS``         8      RO      0            bits 7:0 credits available to the core
   0x0004           ``FRAME_ERRORS``    16     R/WC    0            frame errors (section 5.1)
   0x0005           ``DISCARDS``        16     R/WC    0            copies discarded at realignment
   0x0010 + 4s + k  ``DROPS_s_k``       16     R/WC    0            slice ``s`` (0 to 3) counter ``k``: 0 zero-mask drops,
                                                                    1 timeout drops, 2 rejected cells, 3 framing errors
   0x0100 + e       ``SHADOW_e``        16     RW      undefined    entry ``e`` (0 to 255) of the shadow calendar,
                                                                    bits 15:0
   ===============  ==================  =====  ======  ===========  =====================================================

Only port 0 drops a cell on timeout, so ``DROPS_1_1``, ``DROPS_2_1`` and
``DROPS_3_1`` have no counter behind them and always read 0.

``SHADOW_e`` reads the shadow calendar as it is when the operation executes.
A write to the shadow calendar while a swap is pending may land in either
calendar, so software must wait until ``CONTROL.SWAP`` reads 0 before writing
the next calendar. After power-up or a march test the calendar words are
undefined until written.

Counters in the slices reach the configuration unit a few cycles after the
event, so a read just after an event may not yet include it.

8. Test Access Port
===================

8.1 Controller
--------------

The test access port follows IEEE 1149.1. ``tms`` and ``tdi`` are sampled at
the rising edge of ``tck``. The controller state changes at the rising edge.
The selected register captures and shifts at the rising edge, and updates at
the falling edge. ``tdo`` and ``tdo_en`` change at the falling edge. ``tdo_en``
is high in Shift-IR and Shift-DR, and ``tdo`` is 0 while ``tdo_en`` is low.
Registers shift least significant bit first.

8.2 Instructions
----------------

The instruction register is 4 bits and captures 0b0001.

.. table:: Instructions

   ========  ============  ==================================================
   Code      Instruction   Data register
   ========  ============  ==================================================
   0b0001    IDCODE        32-bit identification, 0x0494D001
   0b1000    MBIST         16-bit march test register
   0b1111    BYPASS        1-bit bypass
   others    BYPASS        1-bit bypass
   ========  ============  ==================================================

The block has no boundary-scan register. EXTEST and SAMPLE/PRELOAD select
the bypass register. The manufacturer field of the identification code is
zero. It is a constant of the top's RTL, so another code needs a new build
of the top.

8.3 March test register
-----------------------

.. table:: MBIST register

   =======  ==========  ===================================================================
   Bits     Field       Meaning
   =======  ==========  ===================================================================
   0        start       captures the last value written. Updating it from 0 to 1 starts a
                        march test of all 14 macros. An update that reaches the core
                        while it is in reset starts none. ``trst_n`` and
                        Test-Logic-Reset clear it.
   1        done        captures 1 when the last started march test has ended. Done and
                        fail read 0 from a core reset until a march ends.
   4:2      slice 0     fail: bank 0, bank 1, residue
   7:5      slice 1     fail, same order
   10:8     slice 2     fail, same order
   13:11    slice 3     fail, same order
   14       calendar 0  fail
   15       calendar 1  fail
   =======  ==========  ===================================================================

A march test acts as a traffic reset for its whole length. The configuration
registers and counters return to their reset values and stay there until the
top's march ends, so frame errors and drops in that time are not counted. Every
``rxN_ready``
is low and the fabric transmitter sends idle slots, from the edges that section
3.2 gives for ``rst_core_n``, counted from the edge that starts the march. At
the end the free lists,
class queues, slot engine and credits restart from their reset state. The
march overwrites every macro word, so the calendar is invalid afterwards and
must be written and swapped again. Done and fail read 0 from the fourth
``tck`` cycle after the update that starts a march until its end, because
the start and the status pass synchronizers in both directions. A march of
the 512-word banks takes 5,124 core cycles (44.6 us) from the edge that
samples the start, and done reaches ``tck`` a few cycles later.

Each level's traffic reset lasts until its own march ends. The calendar
march is the shortest, so the top leaves its traffic reset first and runs
with no offers and an invalid calendar until the slices have ended theirs
and a calendar has been swapped in.

Every macro runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) with all-zero and all-one words, through the macro's BIST port.

9. Slice Interface
==================

The slice ``imw_slice`` is hardened once and placed four times. Its ports are
internal to the block and listed for integration and for the slice's own
timing budgets.

.. table:: Slice ports

   ======================  ===  =====  ===============================================================
   Port                    Dir  Width  Function
   ======================  ===  =====  ===============================================================
   ``clk_rx``              in   1      port clock
   ``rst_rx_n``            in   1      port reset
   ``rx_data``             in   16     port word
   ``rx_valid``            in   1      word valid
   ``rx_first``            in   1      word 0 of a cell
   ``rx_ready``            out  1      word accepted
   ``clk_core``            in   1      core clock
   ``rst_core_n``          in   1      core reset
   ``scan_en``             in   1      scan shift enable
   ``test_mode``           in   1      scan test mode
   ``scan_in``             in   7      scan chain inputs
   ``scan_out``            out  7      scan chain outputs
   ``bist_start``          in   1      march test request, level, ``clk_core``
   ``bist_done``           out  1      march test ended
   ``bist_fail``           out  3      fail of bank 0, bank 1, residue
   ``slice_id``            in   2      slice number, tied at the top
   ``inner_beat_data``     out  64     beat toward the top
   ``inner_beat_ctrl``     out  8      beat control toward the top
   ``inner_offer``         out  17     this slice's offer
   ``inner_far_offer``     out  17     the outer neighbour's offer, passed through
   ``inner_grant``         in   7      grant from the top
   ``outer_beat_data``     in   64     beat from the outer neighbour
   ``outer_beat_ctrl``     in   8      beat control from the outer neighbour
   ``outer_offer``         in   17     the outer neighbour's offer
   ``outer_grant``         out  7      grant passed to the outer neighbour
   ======================  ===  =====  ===============================================================

9.1 Offer
---------

Bit ``c`` (0 to 15) of ``inner_offer`` is high when the slice holds a cell for
class ``c``. Bit 16 is high when slice 0 holds a configuration cell. The offer
is registered. ``inner_far_offer`` is ``outer_offer`` through buffers only.

9.2 Grant
---------

``inner_grant`` is zero except in the one cycle of a command. ``outer_grant``
is ``inner_grant`` through buffers only. Each slice acts on commands whose
slice number equals its ``slice_id``.

.. table:: Grant encoding

   ==========  =========  ========  ============================================
   Bit 6       Bits 5:4   Bits 3:0  Command
   ==========  =========  ========  ============================================
   1           slice      class     send a data copy of the class's head cell
   0           0          1         slice 0: read the configuration buffer
   0           0          2         frame tick, to every slice
   0           any        0         no command
   ==========  =========  ========  ============================================

9.3 Beat chain
--------------

Each slice has one chain register. In each cycle it takes the slice's own beat
if it has one, else the outer neighbour's beat or event, else one of its own
pending events, else idle (all zero). The own beat and a neighbour's beat never
meet by construction of the pipeline timing. ``inner_beat_ctrl`` uses the
``fab_ctrl`` encoding for beats (bit 0 high), with bit 3 and class 0 marking a
configuration cell on its way to the configuration unit. With bit 0 low and
bit 1 high it carries an event, with ``inner_beat_data`` zero.

.. table:: Event encoding, bit 0 low and bit 1 high

   ======  ===========================================================
   Bits    Field
   ======  ===========================================================
   3:2     slice number
   5:4     counter: 0 zero-mask drop, 1 timeout drop, 2 rejected, 3 framing error
   7:6     zero
   ======  ===========================================================

Copies reach the top in the same cycles whichever slice sends them, as the
Design Specification's slot pipeline states.

Each slice counts its pending events per counter, up to 3. An event that finds
3 pending of its counter is lost and never reaches ``DROPS_s_k``, unless the
slice sends one of that counter's pending events in the same cycle, in which
case the new event takes its place and is kept. A slice sends
its lowest-numbered pending counter first, and only in a cycle in which it has
no own beat and its outer neighbour sends nothing. It also loads no own event
into its chain register at the 4th to 11th rising edges after the edge at which
it captures a data command on ``inner_grant`` for a slice of its own half of the
outline (slices 0 and 1, or 2 and 3), and, in slices 0 and 1, a configuration
read. These are c7 to c14 of the Design Specification's slot pipeline, so an
event never meets the inner slice's beats.
With such commands 8 cycles apart, the closest that slot events allow, the
held cycles join and an end slice sends no event.

9.4 March test
--------------

``bist_start`` is a level in ``clk_core``. Its rising edge starts a march of
the slice's three macros. ``bist_done`` and ``bist_fail`` are registered. They
are 0 while a march runs, and hold the result from its end until the next
rising edge of ``bist_start``.

10. Contention and Order
========================

The table lists every place where two requests can meet on one resource, and
the outcome.

.. table:: Outcomes where requests meet

   =============================================  ===========================================================
   Case                                           Outcome
   =============================================  ===========================================================
   One cell granted for two classes in            Both copies are sent, and the buffer is freed after the
   consecutive slots                              second. The second slot's residue read follows the first
                                                  slot's write, so no bypass is needed.
   Residue update of a grant and the initial      The grant's update goes first. The new cell's mask is
   mask write of a new cell, same cycle           written one cycle later.
   Bank read for a copy and bank write of a       The read goes first. The write waits one cycle.
   new cell, same bank and cycle
   Buffer freed and buffer taken, same cycle      Both happen. The order in which free buffers are reused
                                                  is free.
   Push and pop of one class queue, same cycle    Both happen. The pop takes the older head.
   Several slices hold the class of a slot        Round robin per class, section 6.4.
   Data copy and a waiting configuration item     The data copy, unless the item has waited 256 decisions.
   Answer ready and configuration cell waiting    The answer goes first.
   Credit pulse and a returned credit, same       The pulse is counted first, the returned credit one cycle
   cycle                                          later.
   Counter write and counter event, same cycle    The write clears the counter, and the event is lost.
   Shadow write while a swap is pending           The order is free: either calendar may be written.
   Two frame starts close together                The later one sets the timing, and the earlier one is
                                                  counted as a frame error if the transmitter was aligned.
   Configuration cell and full buffer             The cell waits at the head of port 0's FIFO.
   March start during traffic                     A traffic reset for the length of the march.
   Events of two slices on the beat chain         Each slice queues up to 3 events of each counter, and
                                                  sends them when the chain is idle, so counts can lag.
   =============================================  ===========================================================

11. Throughput
==============

While every slot's class has a queued cell and credit, the fabric bus carries
one copy per slot (8 ``clk_fab`` cycles per copy). Each port accepts one cell
per 32 port cycles at line rate. A configuration read or answer takes a slot
ahead of data only after it has waited a whole frame, which is the one
exception to the first rule.

12. Scan Test
=============

Scan chains are stitched after synthesis. Each slice has seven chains and the
top six, each of at most 700 flops. With ``test_mode`` high, every reset
synchronizer passes its reset pin through, and every clock gate is enabled by
``scan_en``. In shift mode one scan clock drives every clock pin. The scan
ports have no function in mission mode and must be held at 0.
