=====================================
Jonesboro-IMW Design Specification
=====================================

1. Description
==============

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch
line card for a regenerative satellite payload. It takes 64-byte cells from
four 1 Gb/s port framers and stores each cell once. It then sends one copy of
the cell on a 64-bit fabric bus for every destination class set in the cell's
mask, in the slots that a 256-slot frame calendar gives to that class. The
block is built in IHP SG13G2 and its core runs at 115 MHz.

The block has two levels. Four identical slices, one per port, are hardened
once as ``imw_slice`` and placed four times. The top level ``imw_top`` joins
them and holds the slot schedule, the fabric transmitter, the configuration
unit and the test access port. The design contains 14 SRAM macros and 83,444
synthesized cells (17,776 in each slice and 12,340 at the top). Placement adds
tie cells, clock trees, repair and hold buffers and antenna diodes, so 128,142
standard cells are placed (26,696 in each slice and 21,358 at the top, run
r17). Section 9.8 breaks the growth down by kind.

This document gives the implementation with its floorplan and clocking. What
is seen at the ports and registers is specified in the Jonesboro-IMW Interface
Specification, which governs where the two differ. Every size, area and delay
marked as an estimate comes from the first size estimate. Section 9.7 gives
the floorplan as the flow builds it, and the runs that made each figure are
listed in the project's run table.

A port delivers one cell per 32 port cycles (512 ns). The fabric carries one
copy per slot of 8 ``clk_fab`` cycles (80 ns), and a frame of 256 slots lasts
2,048 ``clk_fab`` cycles. Each slice holds 128 cell buffers and 16 class queues
of ``FIFO_DEPTH`` entries. The plan set 16 and accepted 8 to 24. The first
synthesis gave 14,138 cells per slice at 16 and 17,829 at 22, the depth
nearest the 17,400-cell estimate, so ``FIFO_DEPTH`` is 22 (run r01).

2. Architecture
===============

2.1 Data flow
-------------

A port's 16-bit words are packed into 64-bit beats in the port clock and pass
to the core clock through the rx-to-core FIFO. The cell writer takes a free
cell buffer, writes the even beats to bank 0 and the odd beats to bank 1 at
address ``pointer * 4 + b / 2``, writes the class mask to the residue macro and
then pushes the pointer into every class queue of the mask in one cycle.

The top reads one calendar entry per slot and grants one slice's offer for
the slot's class. The granted slice pops the class head, reads the 8 beats and
clears the class bit in the cell's residue. The cell is freed when the mask
reaches zero. The beats travel to the top along the beat chain, one register
per slice, and enter the egress FIFO, from which the fabric transmitter sends
them in their slot.

2.2 Units
---------

The units of both levels are listed below. Each unit is one module.

.. table:: Units

   ====================  =====  ============  ======================================================
   Module                Level  Clock         Function
   ====================  =====  ============  ======================================================
   ``imw_rx_assembler``  slice  ``clk_rx``    packs words into beats, frames cells on ``rx_first``
   ``imw_async_fifo``    both   two clocks    Gray-pointer FIFO in flops (rx 8 x 65, egress 32 x 72)
   ``imw_cell_writer``   slice  ``clk_core``  admission, bank writes, residue write, enqueue
   ``imw_free_list``     slice  ``clk_core``  pointers 0 to 126, one pop and one push per cycle
   ``imw_class_queues``  slice  ``clk_core``  16 FIFOs of ``FIFO_DEPTH`` 7-bit pointers in flops
   ``imw_copy_reader``   slice  ``clk_core``  pops on a grant, reads 8 beats, updates the residue
   ``imw_beat_chain``    slice  ``clk_core``  registered mux of own beats, neighbour beats, events
   ``imw_slice_bist``    slice  ``clk_core``  march of the three slice macros
   ``imw_slot_engine``   top    ``clk_core``  slot events, calendar read, arbiter, credit count
   ``imw_calendar``      top    ``clk_core``  active and shadow calendars, swap
   ``imw_egress``        top    both          egress FIFO and its core-side write staging
   ``imw_fabric_tx``     top    ``clk_fab``   slot timer, frame alignment, credit counters
   ``imw_config_unit``   top    ``clk_core``  register map, answers, event counters
   ``imw_tap``           top    ``tck``       IEEE 1149.1 controller and the MBIST register
   ``imw_top_bist``      top    ``clk_core``  march of the two calendars
   ====================  =====  ============  ======================================================

The macros, clock gates and synchronizers sit behind the wrappers
``imw_sram_1p_512x64``, ``imw_sram_2p_256x16``, ``imw_sram_1p_256x16``,
``imw_clock_gate``, ``imw_sync``, ``imw_pulse_sync`` and ``imw_reset_sync``.
``imw_march_engine`` runs March C- through one macro's BIST port. The only
parameter is ``FIFO_DEPTH`` of ``imw_slice``, and the top never overrides it.

3. Clocks, Modes and Boundary Timing
====================================

3.1 Clocks
----------

The clocks are listed below with their uncertainties at the slow corner
(1.08 V, 125 C). The four functional groups are asynchronous to each other.

.. table:: Clocks

   ============  =====================  =========  ===========  ==========  =========
   Clock         Source                 Frequency  Period (ns)  Setup (ns)  Hold (ns)
   ============  =====================  =========  ===========  ==========  =========
   ``clk_core``  chip clock pin         115 MHz    8.695        0.3         0.05
   ``clk_rxN``   each port framer       62.5 MHz   16.0         0.5         0.05
   ``clk_fab``   fabric interface       100 MHz    10.0         0.3         0.05
   ``tck``       chip test access port  10 MHz     100.0        2.0         0.05
   ``clk_scan``  chip scan clock        25 MHz     40.0         0.5         0.05
   ============  =====================  =========  ===========  ==========  =========

3.2 Modes
---------

The design is timed in the modes below, each at the slow, typical
(1.2 V, 25 C) and fast corners with 5% on-chip variation.

.. table:: Timing modes

   ===========  ===============================================  =====================================  ==============
   Mode         Clocks                                           Case analysis                          Checks
   ===========  ===============================================  =====================================  ==============
   ``func``     ``clk_core``, ``clk_rxN``, ``clk_fab``,          ``scan_en`` and ``test_mode`` at 0     setup and hold
                ``tck`` as in section 3.1
   ``shift``    ``clk_scan`` on every clock port                 ``scan_en`` and ``test_mode`` at 1     setup and hold
   capture      ``clk_scan`` on every clock port                 ``test_mode`` at 1, ``scan_en`` at 0   hold, own check
   ===========  ===============================================  =====================================  ==============

The capture view times the paths between clock domains that the capture
pulse clocks together. They are asynchronous in ``func``, so that mode does
not cover them. The kit's scan flop checks hold at its D pin whatever its
scan enable holds, so ``shift`` times the same paths, but only inside one
level: a slice's paths between its ``clk_rx`` and ``clk_core`` trees depend on
how the top delivers both clocks. The capture view is therefore run flat
across the hierarchy, and on each level alone, by the project's own timing
scripts (``constraints/imw_*_capture.sdc``).

3.3 Boundary timing
-------------------

The external delays in ``func`` are listed below. In ``shift`` every input and
output has 0 to 10 ns against ``clk_scan``.

.. table:: Boundary timing in func

   ==========================================  ===========  ==========================================  ==========================
   Ports                                       Clock        Delay                                       Counted from
   ==========================================  ===========  ==========================================  ==========================
   ``rxN_data``, ``rxN_valid``, ``rxN_first``  ``clk_rxN``  input 0.8 ns min, 6.4 ns max                the ``clk_rxN`` pin
   ``rxN_ready``                               ``clk_rxN``  output 7.0 ns                               the ``clk_rxN`` pin
   ``fab_data``, ``fab_ctrl``                  ``clk_fab``  output 4.5 ns, hold requirement 0.3 ns      mean register arrival
   ``fab_credit``, ``fab_frame_start``         ``clk_fab``  input 0.5 ns min, 4.5 ns max                mean register arrival
   ``tms``, ``tdi``                            ``tck``      input 45 ns after the rising edge           mean register arrival
   ``tdo``, ``tdo_en``                         ``tck``      required 20 ns before the next rising edge  mean register arrival
   ==========================================  ===========  ==========================================  ==========================

The fabric and test ports count from the mean clock arrival at their
registers, about 3.7 ns after the ``clk_fab`` pin and 3.1 ns after the ``tck``
pin. The top holds no ``clk_rx`` register, so the port buses count from the
``clk_rxN`` pin. The port inputs leave 16.0 - 6.4 - 0.5 = 9.1 ns, and
``rxN_ready`` leaves 8.5 ns from the clock pin to the output pin. The fabric
outputs and inputs each leave 10.0 - 4.5 - 0.3 = 5.2 ns. ``tdo`` is launched on the falling
``tck`` at 50 ns and has 30 ns to its pin. The 0.8 ns minimum of the port
inputs, counted from the pin, lies below the insertion delay of the slices'
``clk_rx`` trees, so these inputs need hold delay on their way to the first
register.

4. Memories
===========

The 14 macros are the kit's and are fixed by the mission. They are listed
below.

.. table:: Memories

   ==================  ===================================  =====  ===============  =================================================
   Instance            Macro                                Count  Size (um)        Use
   ==================  ===================================  =====  ===============  =================================================
   ``u_bank0..1``      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.48 x 191.34  cell beats, 4 of each of 128 cells per bank
   ``u_residue``       ``RM_IHPSG13_2P_256x16_c2_bm_bist``  4      419.95 x 136.97  residue mask, read on port A, written on port B
   ``u_calendar0..1``  ``RM_IHPSG13_1P_256x16_c2_bm_bist``  2      236.80 x 118.78  frame calendar, active and shadow
   ==================  ===================================  =====  ===============  =================================================

Banks and residues sit in every slice, the calendars in the top. ``A_DLY`` and
``B_DLY`` are tied to 1. The residue uses 128 of its 256 words, and the march
covers all 256. At the slow corner the bank's clock-to-output time is 6.4 ns
and that of the residue and calendar is 5.0 ns. Every macro output is
therefore registered in the first flop after its pins, with no logic between,
and that flop is placed beside the pins. The residue's port B BIST pins are
tied inactive, and the march runs through port A.

5. Slice
========

5.1 Assembly and admission
--------------------------

The rules of admission are given in the Interface Specification, section 4.3.
The rx assembler writes beat ``b`` after word ``4b + 3`` into the rx FIFO with
a first flag. A new ``rx_first`` before 32 words drops the partial beat,
starts the new cell and raises a framing event. The cell writer waits for a
first beat at the FIFO head, decides on beat 0 without popping it, and
discards beats outside a cell. A data cell waits until the prefetched free
pointer is valid and every class of its mask has room. Only slice 0 counts
frame ticks while a data cell waits, and it drops the cell as a timeout after
8 ticks. Ports 1 to 3 rely on ``rx_ready`` alone. A rejected, zero-mask or
timed-out cell is counted when its beat 7 is discarded. A cell cut by a new
first beat or by the port clear before that is counted only as the framing
error or not at all. A configuration cell in slice 0 waits for buffer 127
and raises offer bit 16 until the copy reader has read all 8 beats.

5.2 Storage, queues and beat chain
----------------------------------

The free list holds pointers 0 to 126, all free after a traffic reset, and
takes one pop and one push per cycle. A bank read for a copy goes ahead of a
bank write, which waits one cycle. The residue write of a grant at c7 goes
ahead of a new cell's mask write on port B, which follows one cycle later.
The pointer is pushed into every class queue of the mask in the cycle after
the mask write.

Each slice has one chain register driving ``inner_beat_data`` and
``inner_beat_ctrl``. In each cycle it takes the slice's own beat, else the
outer neighbour's beat or event, else one of its own pending events, else
idle. Each slice keeps a 2-bit count per event kind, saturating at 3, so a
fourth pending event of a kind is lost. It inserts an event when the chain is
idle and no copy of its half of the outline can reach the inner neighbour's
chain register in the same cycle (Interface Specification, section 9.3). The configuration unit adds each
event to its ``DROPS_s_k`` counter. The event encoding is given in the
Interface Specification, section 9.3.

6. Slot Schedule
================

6.1 Slot events
---------------

The fabric transmitter owns slot time. At each slot start it toggles a slot
event into ``clk_core`` and holds the bus ``{aligned, seq[1:0], slot[7:0]}``
stable for the whole slot. The core detects the toggle through a two-flop
synchronizer and an edge detector and captures the held bus at the event. It
ignores an event that comes less than 8 core cycles after the previous
accepted one. A slot of 80 ns is 9.2 core cycles, so the guard acts only on a
fault.

At the event for slot ``s`` the core prepares the copy for slot ``s + 2``,
which leaves 160 ns from the event to the copy's first beat on the bus.

6.2 Slot pipeline
-----------------

The slot pipeline is fixed in ``clk_core`` cycles from the calendar read, as
listed below.

.. table:: Slot pipeline

   ======  =====  ===============================================================================
   Cycle   Place  Action
   ======  =====  ===============================================================================
   c0      top    calendar address ``slot + 2`` registered, read started on the active calendar
   c1      top    calendar word (enable, class) registered beside the macro
   c2      top    offers registered every cycle, round robin per class among the four slices,
                  credit check, grant registered and driven on ``inner_grant`` for one cycle
   c3      slice  grant captured in every slice within 300 um of the inner edge
   c4      slice  class queue head popped, pointer registered
   c5      slice  residue read started on port A, end slices start the bank read of beat 0
   c6      slice  residue word registered, class bit cleared, zero detected, inner slices
                  start the bank read of beat 0
   c7      slice  residue written on port B, pointer returned to the free list on zero
   ======  =====  ===============================================================================

The residue write ends within eight cycles of the calendar read. Events are at
least 8 cycles apart, so the next slot reads the residue at c13 or later and no
bypass is needed, even when one cell is granted for two classes in consecutive
slots. The round robin keeps a 2-bit last-granted slice per class. At the
decision for slot 0 a frame tick follows the grant on the grant bus at c3 when
a credit is available. The grant encoding is given in the Interface
Specification, section 9.2.

6.3 Beat cycles
---------------

The inner slices start their bank reads one cycle after the end slices, so
every copy reaches the top on cycles c9 to c16 whatever slice sends it. The
cycles of beats 0 to 7 are listed below.

.. table:: Beat cycles

   ===========================  ==================  ====================
   Stage                        End slice (0 or 3)  Inner slice (1 or 2)
   ===========================  ==================  ====================
   bank read started            c5 to c12           c6 to c13
   first flop beside the macro  c6 to c13           c7 to c14
   own chain register           c7 to c14           c8 to c15
   neighbour's chain register   c8 to c15           not used
   top input register           c9 to c16           c9 to c16
   egress FIFO write            c10 to c17          c10 to c17
   ===========================  ==================  ====================

Two copies 8 cycles apart therefore never meet in a chain register or at the
egress FIFO. The configuration read of buffer 127 uses the end-slice timing
with ``ctrl`` bit 3 set, and the top passes those beats to the configuration
unit. An answer is written into the egress FIFO on c10 to c17 of the slot
that granted it. Each egress entry holds the beat and ``{tag[1:0],
class[3:0], response, first}``, where the tag is ``(seq + 2) mod 4`` of the
event, carried from the grant by a fixed delay line.

6.4 First-beat margin
---------------------

Only the first beat must be in the egress FIFO at its slot start, because the
core writes a beat every 8.7 ns and the fabric reads one every 10 ns. The
event reaches c0 about 3 core cycles (26 ns) after the slot start. Beat 0 is
written at c10 (87 ns later), and the write pointer crosses into ``clk_fab``
in about 30 ns. The first beat is therefore visible about 143 ns after the
slot start, against 150 ns at which the transmitter examines the FIFO head for
slot ``s + 2`` (estimate, to be confirmed in simulation).

6.5 Credits
-----------

The credit count lives in ``clk_core`` and is decremented at the grant. It is
built from the three 8-bit counters below.

.. table:: Credit counters

   =======  ============  ==========================================  ================================
   Counter  Clock         Counts                                      Reset
   =======  ============  ==========================================  ================================
   C        ``clk_fab``   ``fab_credit`` pulses and discarded copies  ``rst_fab_n``
   K        ``clk_fab``   copies sent to their last beat and          ``rst_fab_n``
                          discarded copies
   G        ``clk_core``  data and answer grants                      loaded from K while the core side
                                                                      of the egress is not ready
   =======  ============  ==========================================  ================================

C and K cross to the core as Gray codes through three-stage ``imw_sync``. A
slot may be granted when ``C - G`` modulo 256 is above zero. C minus K is the
number of fabric buffers free, and the grants in flight lie between K and G.
A discarded copy adds one to C in a cycle without a pulse, so that the Gray
code moves one step at a time, and a pulse in the same cycle goes first. A
copy that completes on the edge at which a discard starts steps K in that
cycle and again in the next, which holds neither event. After a
traffic or fabric reset G is loaded from K, so copies dropped by the reset are
neither sent nor charged and the count is true. The count never exceeds 255.
Frame errors and discards cross the same way as 8-bit Gray counters, which the
configuration unit extends to its 16-bit saturating registers.

6.6 Frame alignment and slot tags
---------------------------------

The frame rules seen at the ports are given in the Interface Specification,
section 5.1. The transmitter counts 8 cycles per slot with ``slot[7:0]`` and
``seq[1:0]``. After ``rst_fab_n`` it runs unaligned. A frame start sampled at
edge ``n`` is in phase when the transmitter is aligned and edge ``n`` launches
beat 0 of slot 255. Any other frame start completes the current slot, adds
idle cycles up to edge ``n + 8`` and starts slot 0 there with a sequence number
3 above that of the slot in progress. No slot is shortened, so events stay at
least 80 ns apart.

At each slot start with sequence number ``t`` the transmitter compares the tag
of the FIFO head with ``t``, as listed below.

.. table:: Head of the egress FIFO at a slot start

   ===================  =======================  ====================================================
   ``(tag - t) mod 4``  Meaning                  Action
   ===================  =======================  ====================================================
   0                    copy for this slot       send its 8 beats, one per cycle
   1                    copy for the next slot   leave it, send an idle slot
   2 or 3               copy for a removed slot  drop its 8 beats, count a discard, return its credit
   ===================  =======================  ====================================================

When a frame start arrives in the slot with sequence number ``p``, the two
copies already prepared carry tags ``p + 1`` and ``p + 2``, and slot 0 gets
``p + 3``. Both copies then fall into the last row whether they are seen at
slot 0 or slot 1. The first copy prepared after the realignment is for slot 2,
so slots 0 and 1 are idle. An empty FIFO gives an idle slot.

No copy is ever prepared for slot 0 of a realignment, so the transmitter
drops the head there whatever its tag. This matters when a frame start comes
during slot 0 of an earlier realignment: the earlier realignment's second
removed copy still waits, and its tag equals the new slot 0's sequence
number. A realignment then finds at most two removed copies waiting, one
dropped at its slot 0 and the other, tagged ``t - 1`` for slot 0's ``t``,
in the last row at slot 1.

6.7 Calendar validity and swap
------------------------------

The slot engine reads the active calendar at c0 and the configuration unit
owns the shadow calendar. A swap requested by ``CONTROL.SWAP`` is applied at
the decision for slot 0, made at the event of slot 254. The active select
flips before the read of address 0, the request clears and the calendar valid
flag is set. A traffic reset, and so a march test, clears the flag. While it
is clear every slot is treated as disabled and left free for configuration,
so no data copy is sent from an unwritten or overwritten calendar. The
observable rules are given in the Interface Specification, section 6.3.

6.8 Configuration unit
----------------------

The configuration unit takes the 8 beats of a configuration cell from the
chain and executes each operation one cycle after its beat arrives. It builds
the answer in an 8 x 64 buffer, and the answer is ready after the last
operation. A counter of slot decisions runs while an answer is ready or
offer bit 16 is high with no answer waiting. At 256 it forces the next slot,
which bounds the latency to about two frames under any load. The rules of
choice, the register map and the answer format are given in the Interface
Specification, sections 6.4, 7.2 and 7.3.

7. Resets
=========

Each domain's reset is synchronized by ``imw_reset_sync``, which passes the
reset pin through when ``test_mode`` is 1. A reset clears the registers of its
own clock asynchronously and releases them through its two-stage
synchronizer. It reaches the registers of another clock only as a level
through a two-stage synchronizer of that clock, which clears them on its own
edges. The table lists what clears each group.

.. table:: Resets by logic

   ===============================  ============  ==========================  =====================================
   Logic                            Clock         Asynchronous reset          Cleared on its own edges by
   ===============================  ============  ==========================  =====================================
   slice and top BIST               ``clk_core``  ``rst_core_n``
   slice and top traffic logic      ``clk_core``  ``rst_core_n``, the
                                                  registered BIST traffic
                                                  hold
   rx assembler, rx FIFO write      ``clk_rx``    ``rst_rx_n``                the slice traffic reset, through the
                                                                              port clear handshake
   rx FIFO read, cell writer flush  ``clk_core``  the slice traffic reset     ``rst_rx_n``, through the port clear
                                                                              handshake
   egress FIFO write                ``clk_core``  the top traffic reset       ``rst_fab_n``, through the egress clear
                                                                              handshake, then 16 more cycles
   egress FIFO read, transmitter    ``clk_fab``   ``rst_fab_n``               the top traffic reset, through the
   send state and outputs                                                     egress clear handshake
   transmitter slot timer, C, K     ``clk_fab``   ``rst_fab_n``
   test access port                 ``tck``       ``trst_n``
   ===============================  ============  ==========================  =====================================

The two sides of each asynchronous FIFO are joined by a clear handshake
(``imw_clear_link``) whose main side is in ``clk_core``. A reset of either
side puts both sides in clear, the own side at once and the other side on the
second edge of its clock. A side in clear neither writes nor reads the FIFO
and ignores what crosses from the other side. The main side then raises a
four-phase request. The far side clears its FIFO pointer and, in the slice,
the framing toggle while it sees the request, and acknowledges. The main side
clears its pointer once it sees the acknowledge, and drops the request when
its own reset and the far reset have ended. The far side leaves clear two
edges after the request falls, so that the main side's cleared pointer has
passed the far synchronizers by then. A new request waits for the previous
acknowledge to fall. No register that crosses between the clocks takes an
asynchronous reset.

``rx_ready`` is low while the port side is in clear. The cell writer sees the
core side's clear as a synchronous flush and abandons a cell in progress. It
keeps its prefetched pointer, writes no residue and enqueues nothing. The
egress write side stays not ready 16 cycles after its clear so that grants
already in the slice pipeline (c2 to c17) drain and are dropped. While it is
not ready, G is loaded from K.

The fabric reset clears C, K and the event counters, which the core samples.
The core receives them through three-stage synchronizers and stops using them
on the two-stage synchronized fabric reset, which includes the egress ready
flag that gates the credit count, the grant and the event counters' steps, so
their clear never reaches a core register. What a reset of each domain alone
does at the ports is given in the Interface Specification, section 3.2.

8. Test
=======

8.1 Scan chains
---------------

Full scan replaces every flop after synthesis. A chain holds at most 700
flops, never changes clock tree except through a lockup latch
(``sg13g2_dllrq_1``) and never ends on the first stage of a synchronizer.
Each slice has seven chains. A slice holds about 3,300 flops at
``FIFO_DEPTH`` 16 (about 470 per chain) and about 4,230 at depth 24 (about 604
per chain), because the class queues hold 16 x ``FIFO_DEPTH`` x 7 flops. Six
chains would need 705 flops each at depth 24. At the chosen depth of 22 the
slice has 4,050 flops in seven chains of 580 or fewer, and the top 4,004 in
six chains of 668 or fewer (run r17). Each slice chain takes the port-clock registers
first and passes to the core clock through a lockup latch, so every chain
ends on a core-clock register, which the top budgets the scan outputs
against. Every clock gate is enabled by ``scan_en``. At the top, the flops
behind one clock gate follow one another in their chain, because each gate's
subtree reaches its flops at its own time and a scan hop from one gate's group
to another's needs hold padding for the difference. The groups and the
ungated flops, each group at the centre of its flops, run in a serpentine
over rows 20 um high, and so do the flops inside a group.

8.2 Test access port and MBIST
------------------------------

The test access port follows IEEE 1149.1. The data register captures and
shifts on the rising ``tck`` and updates on the falling ``tck``, and ``tdo``
changes on the falling ``tck``. Its instructions and the MBIST register are
given in the Interface Specification, section 8.

The MBIST start is a level in ``tck``. It is synchronized into ``clk_core`` at
the top and drives ``bist_start`` of the four slices and of ``imw_top_bist``.
The synchronizer and each unit's start flops reset to 1, so a start level that
is still high when a core reset ends gives no start edge. Each BIST unit holds
traffic from the start edge until its done. Done is the AND of the five units'
done bits and is synchronized into ``tck``. The 14 fail bits are held at the
end of the march in a register of ``clk_core`` without a reset, and sampled in
``tck`` only while the synchronized done is 1, so a core reset cannot change
them while ``tck`` takes them. March C- has
10 operations per word, so a march of the 512-word banks takes 5,124 core
cycles (44.6 us) from the edge that samples the start. During the march the
slot engine grants nothing, every ``rx_ready`` is low and the egress FIFO is
cleared. Afterwards the free lists,
queues, credits and slot engine restart from reset, and the calendar is
invalid until it is written and swapped again.

9. Floorplan
============

9.1 Outline
-----------

The outline is an estimate of about 5,275 x 1,030 um (5.43 mm2, ratio 5.1).
It sits between the port framers on the north side and the fabric interface
on the south side. Its regions from west to east are listed below.

.. table:: Outline from west to east (estimate)

   ===========  ==============  ==========  ===============================
   Region       x (um)          Width (um)  Contents
   ===========  ==============  ==========  ===============================
   west pocket  0 to 25         25          test port buffers, slice 0 ties
   slice 0, R0  25 to 1,150     1,125       slice
   channel      1,150 to 1,180  30          straight feedthrough wires only
   slice 1, R0  1,180 to 2,305  1,125       slice
   top strip    2,305 to 2,970  665         top logic and both calendars
   slice 2, MY  2,970 to 4,095  1,125       slice
   channel      4,095 to 4,125  30          straight feedthrough wires only
   slice 3, MY  4,125 to 5,250  1,125       slice
   east pocket  5,250 to 5,275  25          slice 3 ties
   ===========  ==============  ==========  ===============================

The widths add up to 25 + 4 x 1,125 + 2 x 30 + 665 + 25 = 5,275 um. A 30 um
north band with standard-cell rows runs across the full width and carries the
port buffers, the ``clk_core`` trunk, resets, scan enables, BIST lines and the
test access port route. The top strip is 1,000 um high and sits below the band,
which makes the outline 1,030 um high. The slices are 990 um high and leave
10 um. Both channels are under the 40 um limit. The tie cells in the pockets
drive the end slices' outer inputs.

9.2 Slice area and utilization
------------------------------

Utilization is standard-cell area over the core area outside the macro halos.
The slice estimate is 3,300 scan flops at 69 um2 and 14,100 other cells at
9 um2, which give 354,600 um2 of standard cells and need 681,900 um2 of rows
at 52%. The two banks with 10 um halos take 340,000 um2 (804.5 x 211.3 um
each) and the residue 69,100 um2 (440.0 x 157.0 um), so the core must hold
about 1,091,000 um2. A core of 1,115 x 980 um (1,092,700 um2) with a 5 um
margin makes the slice 1,125 x 990 um, and its starting utilization is
354,600 / (1,092,700 - 409,100) = 51.9%. At the slice's mean of 20.4 um2 per
cell, the top's 13,600 cells take about 277,000 um2, which is 47% of the top
strip outside the calendar halos. All these figures are estimates.

The flow's floorplan stage sizes the slice from the synthesized area at the
same 52% start. It counts one tie cell per six tied pins, because the tie
stage shares the ties out after global placement (section 9.9). Release 1.0
counted one tie cell per tied pin. With the shared count the slice's 3,639
tied pins take 607 tie cells (4,405 um2) in place of 3,639 (26,410 um2), and
the slice comes out at 1,124.16 x 1,043.28 um, 40.80 um narrower than release
1.0's 1,164.96 um. That outline is now fixed: the flow keeps the core width at
1,113.60 um and the top strip at 665.28 um, so later RTL changes move the
starting utilization instead of the outline.

9.3 Placement
-------------

In the slice's own frame the port edge is north, the inner edge faces the top
strip and the outer edge faces the end of the outline. Slices 0 and 1 are
placed R0 with the inner edge east, and slices 2 and 3 MY with the inner edge
west. Bank 1 is placed R0 against the north and outer edges with its pins
facing south, and bank 0 MX against the south and outer edges with its pins
facing north. The residue sits against the outer edge between them with its
pins facing the logic. The queues fill the band between the banks and the
strip toward the inner edge, and the rx assembler sits in the north corner on
the inner side. Macros are placed R0, MX, MY or R180 only, with 10 um halos.
The top strip keeps both calendars in its north half with pins facing south,
the slot engine and arbiter at its centre, and the egress FIFO and fabric
transmitter at its south edge beside the fabric pins.

9.4 Pins
--------

The macro strips block Metal1 to Metal4, so north-to-south port traffic never
crosses a bank and pins follow the data flow. The pin counts per edge are
listed below against the edge lengths. The port lists are given in the
Interface Specification, sections 2 and 9.

.. table:: Pins per edge

   ===========================  ===============================  ====  ===============
   Edge                         Length used (um)                 Pins  Mean pitch (um)
   ===========================  ===============================  ====  ===============
   slice north                  300 (inner part, beside bank 1)  46    6.5
   slice inner                  990                              113   8.8
   slice outer                  about 420 free of macros         96    4.4
   top north, above each slice  1,125 (above the slice)          35    32
   top south                    665 (top strip)                  92    7.2
   top west                     1,030                            6     172
   ===========================  ===============================  ====  ===============

The table gives the planned spread. The layout packs each group more
closely, as the Integration Notes, section 2, list. In run r17 the top's
south pins span 218 um at a 2.4 um pitch, each north group stands straight
above its slice's pins at about 6 um, and the west pins lie within 21 um in
the north band.

The top's north edge carries 140 pins and the whole block 238. The densest
edge uses about one track in ten of Metal2 (0.48 um) or Metal3 (0.42 um). The
outer edge is free of macros on Metal1 to Metal4 only between the banks and
the residue (990 - 10 - 2 x 201.3 - 157.0 = about 420 um), and Metal5 is also
free over the banks. The inner pins line up with the neighbour's outer pins,
so they use the same positions.

9.5 Channels
------------

Each channel carries 96 wires between an end slice's inner edge and its
neighbour's outer edge (72 beat, 17 offer and 7 grant). The end slice's
``inner_far_offer`` has no partner and is left open. The wires cross the
channel straight on the horizontal layers. Metal3 and Metal5 (0.42 um pitch)
each give 2,333 tracks along the 980 um core height, less the Metal5 power
straps. Metal2 and Metal4 (0.48 um pitch) each give 62 tracks across the
30 um width, which straight crossings do not need. The 96 wires take 4% of
the Metal3 tracks alone (about 40 um of edge), so wiring does not set the
channel width.

9.6 Power grid and IR drop
--------------------------

The slices route on Metal1 to Metal5. Their grid is Metal1 rails joined
straight to TopMetal1 vertical straps (2.20 um wide at a 75.6 um pitch), with
Metal5 stripes across the SRAMs' Metal4 supply pins, and their supply pins
are on TopMetal1. The plan's Metal5 horizontal straps over the cells were
dropped, because beside the rails' via stacks to TopMetal1 they left rails
unconnected, so Metal5 carries signals outside the SRAMs. The top routes
signals up to TopMetal1, and its TopMetal2 horizontal straps join every
slice's TopMetal1 pins. The 3% static IR-drop limit per rail is split into
2.0% in the slice and 1.0% in the top, because the drops of the two levels
add. On the workload run's activity, run r17 gives 10.3 mW and 0.125% of drop
for a slice, and 55.9 mW for the whole block with 0.405% of drop in the
top's own grid.

The top's rows start 0.84 um inside its south and north edges. This is more
than the 0.63 um that a rail's via stack reaches, and it keeps the rows on the
0.42 um track grid. Every supply shape and via of the top then lies inside the
outline (y = 0.21 to 1,071.21 um), while the TopMetal2 straps still run from
the west edge to the east edge, where the chip's supply reaches them.

9.7 Floorplan as built
----------------------

The flow sized each core from the synthesized area up to release 1.2, so the
outline moved from the estimate above. The slice has 272 core rows, which
makes it taller and narrower than the estimate and keeps the outline near
5:1. Release 1.1 shares the tie cells (section 9.9), which narrows the slice
and shortens the outline. Release 1.3 keeps the outline of releases 1.1 and
1.2 with its own RTL: its slice starts at 52.17% at the floorplan stage
(383,885 of 735,862 um2) and 52.07% after the scan stage, where the
project's floorplan figures check reads it, and its strip's logic would need 670.16 um at 55% (run r34). The floorplan of the
two outlines is listed below.

.. table:: Floorplan as built

   ================================  ======================================  ======================================
   Item                              Releases 1.1 to 1.3                     Release 1.0
   ================================  ======================================  ======================================
   slice die                         1,124.16 x 1,043.28 um                  1,164.96 x 1,043.28 um
   slice core                        1,113.60 x 1,028.16 um at (5.28, 7.56)  1,154.40 x 1,028.16 um at (5.28, 7.56)
   slice rows                        272                                     272
   slice start, floorplan count      51.97% (382,434 of 735,862 um2)         52.0% (404,439 of 777,811 um2)
   slice start, after the tie stage  51.88%                                  no tie stage
   top die                           5,272.32 x 1,073.52 um (4.91:1)         5,435.52 x 1,073.52 um (5.06:1)
   top rows                          283, from y = 0.84 to 1,070.58 um       284, from y = 0 to 1,073.52 um
   end pockets                       24.96 um                                24.96 um
   channels                          30.24 um                                30.24 um
   top strip                         665.28 um                               665.28 um
   north band                        30.24 um (8 rows, 7 over slices)        30.24 um (8 rows, 7 over slices)
   ================================  ======================================  ======================================

The slice's starting utilization is taken outside the macro halos, with
every flop at its scan twin's area. The tie stage reads the floorplan's
figure again with the ties as clustered, and both figures leave out the
buffers that timing-driven global placement keeps. The top strip stays at its planned width, because its logic
alone needs about 662 um at 55% and the top's tie cells were never counted
in it. The release 1.1 figures come from the floorplan and placement stages
of run r19, the working build of release 1.1, whose slice the clean
rebuild of run r20 repeated exactly. The release 1.0 figures come from
the floorplan stages of runs r12 and r13.

The top's row 275 (y = 1,040.34 to 1,044.12 um) crosses the slices' north
edge at 1,043.28 um and is kept only over the pockets and the strip, because
its Metal1 rail would lie inside each slice's obstruction. Row 276 runs the
full width from 1,044.12 um. Rows under the calendars stop at their halos
for the same reason. In release 1.0 the rows started at the die's edge, and
the band's lowest row was left out over the slices and the channels.

9.8 Instances as built
----------------------

The requirement's figure of about 83,000 instances matches the synthesized
netlists, 83,444 logic cells over all levels in release 1.0 and 84,167 in
release 1.3. The placed designs of run r17
hold 128,142 standard cells, 54% more. The kinds of placed instance are
listed below per level, as ``scripts/records/instance_kinds.tcl`` counts them
in each level's final database. Fillers and macros are not counted as
placed.

.. table:: Placed instances by kind, run r17

   ===============================================  ======  ======  ========  ============
   Kind                                             Slice   Top     Block     Slice area
                                                                              (um2)
   ===============================================  ======  ======  ========  ============
   synthesized logic, flops and clock gates         17,823  12,346  83,638    378,076
   tie cells on the reset pins of reset-less flops  3,264   2,882   15,938    23,689
   other tie cells (macro pins, constant inputs)    375     258     1,758     2,722
   timing and electrical repair buffers             2,955   2,262   14,082    22,450
   port buffers                                     235     225     1,165     2,170
   clock tree buffers and dummy loads               1,420   1,924   7,604     44,876
   delay chains on clock roots                      25      118     218       1,134
   hold buffers and delay cells                     390     744     2,304     6,369
   scan lockup latches                              7       2       30        203
   antenna diodes                                   202     597     1,405     1,100
   placed in all                                    26,696  21,358  128,142   482,786
   ===============================================  ======  ======  ========  ============

The block column counts four slices and the top. The synthesized row counts
the cells of the synthesized netlist that are still placed, 17,823 of the
slice netlist's 17,826. The logic count of 17,776 leaves out its 48 buffers
and two tie cells. In release 1.0 the tie cells are the largest addition.
Every register without a reset gets its own tie cell on its reset pin at the
floorplan stage (3,585 inserted in the slice, 3,264 left on reset pins at the
end), about 4.9% of the slice's cell area. The clock trees hold the most area
among the additions, because their leaf buffers are large.

Release 1.1 shares the tie cells after global placement (section 9.9) and
leaves the synthesized netlists as they are. The placed
instances of run r19, counted in the same way, are listed below beside those
of run r17.

.. table:: Placed instances by kind, runs r17 and r19

   ===============================================  =========  =======  =========  =======
   Kind                                             Slice r17  Top r17  Slice r19  Top r19
   ===============================================  =========  =======  =========  =======
   synthesized logic, flops and clock gates         17,823     12,346   17,823     12,346
   tie cells on the reset pins of reset-less flops  3,264      2,882    471        377
   other tie cells (macro pins, constant inputs)    375        258      39         201
   timing and electrical repair buffers             2,955      2,262    2,919      2,358
   port buffers                                     235        225      235        225
   clock tree buffers and dummy loads               1,420      1,924    1,432      1,926
   delay chains on clock roots                      25         118      25         109
   hold buffers and delay cells                     390        744      461        1,676
   scan lockup latches                              7          2        7          2
   antenna diodes                                   202        597      195        605
   placed in all                                    26,696     21,358   23,607     19,825
   ===============================================  =========  =======  =========  =======

Over four slices and the top, run r19 places 114,253 standard cells, 13,889
fewer than run r17. The top's hold cells more than double (744 to 1,676),
because the top now repairs shift hold with a 0.10 ns margin at every shift
endpoint, and not only at the slices' scan inputs that need it (section
9.9 gives the ties, the README the hold-cell share).

Release 1.2's release run r33 places 110,224 standard cells (22,899 per
slice and 18,628 at the top). Its leaner trees hold 693 buffers per slice and
712 at the top with no dummy loads, its balancing chains 123 and 423 small
cells, and its hold cells number 396 per slice and 1,357 at the top
(``runs/r33_instance_kinds.txt``; the run record of runs r24 to r33 compares
the two releases by level).

Release 1.3's run r34 synthesizes 84,167 logic cells by the sign-off
command's count (17,887 per slice and 12,619 at the top) and places 110,989
standard cells (22,985 per slice and 19,049 at the top). Its trees hold 699
buffers per slice and 717 at the top, and its hold cells number 337 per
slice and 1,499 at the top (``runs/r34_instance_kinds.txt``).

Release 1.4's run r38 places 110,118 standard cells (22,985 per slice, the
slice layout being release 1.3's, and 18,178 at the top). The top's hold
cells number 596 and its clock-root delay chains 430 cells
(``runs/r38_instance_kinds.txt``).

Release 1.5's run r42 synthesizes 84,375 logic cells (17,937 per slice and
12,627 at the top) and places 111,795 standard cells (23,379 per slice and
18,279 at the top). Its antenna diodes number 543 per slice and 729 at the
top, of which 377 and 114 sit on SRAM inputs (section 9.10); the top's hold
cells number 581 (``runs/r42_instance_kinds.txt``).

9.9 Tie cells
-------------

The kit has no flop without a reset pin, so every register without a reset
has its ``RESET_B`` tied high, and a few macro pins and constant inputs are
tied as well. One tie cell drives a cluster of tied pins that lie close
together. A cluster holds at most 8 pins, the kit's default maximum fanout,
which sign-off's electrical check applies to every driver, and every pin lies
within 40 um of its tie cell, which stands beside the cluster.

The floorplan stage still gives each tied pin a tie cell of its own for
global placement, and a tie stage shares them out once the loads are placed.
The tie stage runs after global placement and scan stitching
(``flow/scripts/ties.tcl`` in the slice, ``flow/scripts/top_ties.tcl`` at
the top, both on ``flow/scripts/tie_clusters.tcl``). It gathers the loads of
the level's own tie cells at their placed locations, groups them into
clusters of at most 8 pins within 35 um of a seed, and places one tie cell at
the centre of each cluster, so that legal placement leaves every pin within
40 um of it. The floorplan check of each level holds every tie cell to 8 pins
and 40 um, with at most 600 tie cells on reset pins in a slice and 550 at the
top.

A net that reaches a port or a slice pin, and a fixed tie cell, keeps its own
tie cell. The 178 tie cells in the top's end pockets, on the outer inputs of
slices 0 and 3, therefore stay one per pin, as do the ties on the slices'
``slice_id`` pins. No tie net crosses a level boundary, and a slice's tie
cells serve only their slice. Tie nets are set ``dont_touch``, so they are not
buffered or resized. They are constant, so they are not timed, and they are
routed as ordinary signal nets with the usual antenna repair.

In the slice the floorplan stage inserts 3,585 tie-high and 54 tie-low cells.
Scan stitching removes the 7 tie-low placeholders on the scan inputs and adds
7 tie-high cells on the lockup latches' reset pins, so the tie stage starts
from 3,639 tie cells, one per pin. The counts of run r19's tie stages are
listed below.

.. table:: Tie cells at the tie stage, run r19

   ===========================================  ======  ======
   Item                                         Slice   Top
   ===========================================  ======  ======
   tied pins                                    3,639   3,140
   tied pins on tie-high cells                  3,592   2,958
   tied pins on tie-low cells                   47      182
   tie cells before the tie stage, one per pin  3,639   3,140
   shared tie cells after it                    510     392
   tie cells kept one per pin                   none    186
   tie cells after the tie stage                510     578
   tie cells on reset pins                      471     377
   tie cells removed                            3,129   2,562
   tie cell area removed (um2)                  22,709  18,594
   ===========================================  ======  ======

At the top the 2,954 pins that may be shared all lie on tie-high cells and
take 392 tie cells. The 186 tie cells kept one per pin are the pocket ties
and the 8 on the ``slice_id`` pins (4 tie-high and 4 tie-low). A tie cell is
1.92 x 3.78 um (7.26 um2), so the tie stage removes 22,709 um2 from each
slice, 4.7% of release 1.0's slice cell area (run r17), and 18,594 um2 from
the top, about 109,400 um2 over the block. The 510 tie cells formed in the
slice lie below the floorplan's count of 607 (section 9.2), so the starting
utilization read again after the tie stage is lower than the floorplan's
(section 9.7). The final counts of run r19 are given in section 9.8.

9.10 Antenna diodes
-------------------

The router's antenna check counts only the metal that the router lays and
the gates that the database holds. Three kinds of net reach gates that it
cannot see, and each takes an ``sg13g2_antennanp`` diode at the global-route
stage, before the first global route, so that the router joins the diode
within a few micrometres of the pin:

* Slice inputs: the top's wire is outside the slice's database, so each
  input port's net takes a diode beside its first load in the slice.
* Slice pins at the top: the slice's abstract holds neither the gates behind
  an input nor the driver behind an output, so a diode goes beside each slice
  input that a top wire reaches, just outside the slice edge, and beside each
  top gate that a slice drives.
* SRAM inputs, at both levels: the macro's LEF gives the cumulative ratio of
  the wire inside the macro from each input pin to its gates, up to 82 for an
  address pin and up to 24 for any other input, against the kit's limit of
  200. The router adds its own metal to none of it, so each SRAM input that
  logic drives takes a diode just outside the macro's halo on the edge that
  the pin lies on. Inputs that a tie cell drives take none: a tie serves
  pins within 40 um of it (section 9.9), which keeps the wire's ratio well
  under the limit, and a diode would count against the tie's fanout limit of
  8.

The router's own repair then runs as before. ``make antenna-slice`` and
``make antenna-top`` measure the result on each level's final GDS, with the
metal and gates inside the macros and slices, in a run-time copy of the
kit's antenna deck that counts a diode or driver only from the metal that
joins it (section 13.3).

10. Clock Trees
===============

The ``clk_core`` pin is at the south centre. The top tree runs up the strip
(about 1,000 um) and along the north band to each slice's ``clk_core`` pin on
the inner part of its north edge, and to the top's own registers and
calendars. The pins of slices 1 and 2 lie about 0.3 to 0.6 mm from the centre
and those of slices 0 and 3 about 1.5 to 1.8 mm, so the top balances its four
branches to one arrival. Each slice builds its own tree, which is the same in
all four placements.

Insertion from the ``clk_core`` pin to any flop or macro clock pin is at
most 5.1 ns, and about 3.5 ns is expected (estimate). The sinks of all five
trees lie within 0.7 ns. Each macro clock pin leads the mean of its own
tree's registers by 0.2 to 0.5 ns, inside that 0.7 ns, as section 10.1
derives. Skew in the port and fabric domains stays within 0.5 ns. Skew,
insertion and the macro leads are measured on the flat design, because the
sign-off figures count one level's registers only.

In shift every clock port carries the one scan clock, so every tree must
reach its registers when ``clk_core`` does, or the slice boundaries and the
paths between trees lose their hold margin. The ``clk_core`` trunk takes about
2 ns to reach the slices, while each ``clk_rx`` port sits straight above its
slice's pin and ``clk_fab`` and ``tck`` drive short top trees. A chain of
``sg13g2_buf_1`` cells ending in a ``sg13g2_buf_4`` at each of these roots
makes up the difference. The slice lines its ``clk_rx`` tree up with its
``clk_core`` tree itself (section 10.2), because its own shift sign-off times
both clock pins at one arrival, so each slice's ``clk_rx`` pin is matched to
that slice's ``clk_core`` pin. The ``clk_fab`` and ``tck`` registers are
matched to the mean of the top's ``clk_core`` registers. Every build derives
the chains again from the slice's slow view and the pin arrivals, so a change
of the slice's tree moves them with it. In mission mode
these clocks are asynchronous and their port budgets count from their
registers' mean arrival, so the chains cost no port timing.

The top's ``clk_core`` registers are delayed until their mean arrival equals
a slice pin's arrival plus the slice's register mean. The slice's timing view
gives its earliest sink, which is its SRAM clock pins, and its tree places
those 0.30 ns ahead of its register mean, so the register mean is that
earliest arrival plus 0.30 ns. The calendars take the same lead, so the
calendars line up with the slices' SRAMs and the registers of all five trees
with each other. The branches are balanced at placement estimates, and the
long branches to the end slices come out about 0.2 ns faster once routed, so
the top's repair stage measures each slice's ``clk_core`` pin again on the
extracted wires and trims an early one with a buffer beside the pin.

Placement estimates read the slice trunk's long wires about 0.2 ns slower
than routing delivers them, and the register tree's short wires within a few
tens of picoseconds, so the register chain is sized a second time once the
trees are routed globally, on global-route estimates, which read both kinds of
wire slower by similar amounts. The ``clk_rx`` chains are sized again there
against the latest slice ``clk_core`` pin, and the ``clk_fab`` and ``tck``
chains against the new register mean. The routed ECO then measures the
register mean on the extracted wires against the latest slice pin plus the
slice's register latency; a mean more than 0.06 ns late loses as many of the
chain's first stages as its stage delay calls for. The ``clk_fab`` and
``tck`` register means are lined up with the new mean there as well, by
taking stages from the front of their chains or adding ``sg13g2_buf_1``
stages, because their global-route estimates run up to 1.2 ns slower than
the extracted wires.

Clock gates (``sg13g2_slgcp_1`` behind ``imw_clock_gate``) gate each class
queue, each FIFO entry group and each large register group at both levels,
such as the answer buffer and the configuration cell registers. Section 10.2
gives the cells, spans and spacing of the trees.

10.1 Macro clock lead
---------------------

A macro clock pin that leads the registers of its tree by a time L moves four
kinds of path by L. The macro's input hold and its read setup gain L, and its
input setup and its read hold lose L. The window of 0.2 to 0.5 ns comes from
the two limits that bind.

The lower end comes from input hold. The kit's SRAM views ask for up to
1.38 ns of hold at an input at the slow corner and up to 0.64 to 0.67 ns at
the fast corner, at the largest input slew. The launching register's
clock-to-output delay and the wire to the pin cover most of this, and a lead
of at least 0.2 ns leaves delay cells only on the shortest inputs, inside the
hold-buffer budget of section 11.4.

The upper end comes from the 0.7 ns spread of all sinks. The registers of a
tree lie up to 0.2 ns after their mean (0.18 ns over all five trees in run
r17), so a lead above 0.5 ns would place the earliest macro pin more than
0.7 ns before the latest register.

The two kinds of path that lose the lead have far more margin than 0.5 ns.
Input setup loses it against the 8.695 ns period, and read hold against an
access time of at least 1.80 ns at the fast corner. The table below gives the
calendars' worst paths in run r17, timed flat in ``func`` by
``scripts/records/macro_paths.tcl``. Calendar 0 leads by 0.477 ns, above the
flow's aim of 0.30 ns, because its tap is chosen on placement estimates and
the routed tap net is faster. The first plan gave 0.4 ns as the upper end
without a path that needs it, and the window above replaces it. The project's
clock check fails on every macro clock pin whose lead lies outside the window.

.. table:: Calendar paths and clock lead, run r17 (ns)

   ==========  =====  ===========  ===========  ===========  ===========  =========
   Calendar    Lead   Input hold   Input hold   Read setup   Input setup  Read hold
                      slow         fast         slow         slow         fast
   ==========  =====  ===========  ===========  ===========  ===========  =========
   0           0.477  0.344        0.091        3.046        3.522        1.496
   1           0.334  0.251        0.049        2.726        3.627        1.561
   ==========  =====  ===========  ===========  ===========  ===========  =========

10.2 Tree design
----------------

Both levels build their trees by the same rules. A leaf serves at most 8 clock
pins, because the sign-off electrical check holds every driver to the kit's
default maximum fanout of 8. Power is saved in the cells, in full clusters and
in the buffer spacing. The tree builder inserts no dummy loads.

Each stage takes the smallest buffer that meets the 150 ps clock-slew bar at
the typical corner with its pins and wire. The flow aims at 120 ps, which
leaves the 20% slew margin of its repair. The load at which each buffer
reaches that slew is listed below, from the kit's typical Liberty with a
0.1 ns input slew. A register clock pin is 2.9 fF and the clock wire
0.145 fF/um (2.49 ohm/um).

.. table:: Buffer load at the slew aim, typical corner

   ==================  ===================  ===================
   Cell                Load at 120 ps (fF)  Load at 150 ps (fF)
   ==================  ===================  ===================
   ``sg13g2_buf_1``    --                   35
   ``sg13g2_buf_2``    55                   69
   ``sg13g2_buf_4``    107                  136
   ``sg13g2_buf_8``    217                  --
   ==================  ===================  ===================

A leaf of 8 pins holds 23.5 fF of pins. ``sg13g2_buf_1`` leaves only 11 fF
for wire, about 80 um, which no cluster keeps to, so leaves are
``sg13g2_buf_2``. That leaves 31 fF, or about 214 um of wire, at the 120 ps
aim. The wire of a cluster is about twice its span, so the span can reach
about 100 um. The slice takes 80 um from its placed register density. Any 8
neighbouring ``clk_core`` registers of the slice span 45 um at the median,
58 um at the 75th percentile and 73 um at the 90th, so 94% of them can fill a
cluster of 8 within 80 um (78% within release 1.1's 60 um). Their leaf wire is
then 97 to 140 um (14 to 20 fF), and a leaf of 38 to 44 fF switches in 90 to
100 ps. The top's registers are sparser. Its ungated ``clk_core`` registers
have their seventh neighbour at 24 um (median), its counters at 33 to 50 um
and its configuration entries at about 72 um, so its span is 100 um. Tree
stages are ``sg13g2_buf_4``. The top's root is ``sg13g2_buf_8``, and so is
its trunk, with one ``sg13g2_buf_16`` at the hub that feeds the four
branches.

Stages are 200 um apart at both levels. The wire's own delay, half of r times
c times the length squared, is 7 ps over 200 um and 10 ps over 236 um. A
``sg13g2_buf_4`` that drives 200 um (29 fF) and the next stage switches in
about 97 ps with a 49 ps output slew, so the wire is under a tenth of a stage.
The delay-optimal spacing of a ``sg13g2_buf_8`` on clock wire is about 180 um.

The tree builder clusters only nets of 200 sinks or more. Below that it halves
the sink region down to leaves of 4 or 5 registers under one buffer, so a
class queue of 154 registers took 41 buffers in release 1.1. The flow
therefore builds the subtree behind every clock gate itself. The registers are
split into leaves of up to 8 by halving the longer side of their region, and
up to 8 leaves hang under each upper buffer. Each stage takes the smallest of
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` whose load at 120 ps
covers its pins plus twice its region's half perimeter of wire. A class queue
now has 20 leaves and 3 upper buffers. The builder skips these nets but times
them when it balances the gates against the ungated registers.

A clock gate further from the centre of its registers than 20 um (slice) or
25 um (top) is moved there before the tree is built, because the placer
leaves a gate where its enable logic pulls it, up to 600 um away. The gates'
enable nets grow longer, and the repair stage buffers them.

The gates and the ungated registers on one root reach their registers at
different times. The builder balances them with delay buffers taken from the
root buffer, which in the slice is now ``sg13g2_buf_4`` like the tree's
stages, so the match holds at every corner (8 cells in place of release 1.1's
25 ``sg13g2_buf_16``). The builder judges each gate on its own estimate of the
subtree behind it, which left the slice's gated groups up to 0.40 ns apart on
``clk_core`` and 0.51 ns on ``clk_rx`` once extracted (run r21), and the top's
up to 0.4 ns apart at the tree stage. At both levels each group is therefore
brought to the latest group's mean by a chain of ``sg13g2_buf_1``, behind its
gate where it has one, so that the chain toggles only while the gate is open.
In the slice the ``clk_rx`` groups are brought to the latest ``clk_core``
group, so that the two trees meet inside the slice.

The macro taps of section 10.1 are chosen in two passes. The first takes the
tree net whose arrival at the macro's clock pin comes closest to the register
mean less 0.30 ns on placement estimates. After a global route of the trees
the choice is made again on routed estimates, and a macro whose second choice
lands further from the aim keeps its first. The tap report also gives each
macro's lead over the registers that drive its inputs, because hold at a macro
input depends on that lead and not on the mean. Hold repair covers what a
short lead leaves.

Routed estimates still read the trees up to 0.45 ns slower than the extracted
wires, and not evenly: run r22's flat check found both calendars 0.52 to
0.55 ns ahead of the top's register mean and the slices' bank 0 0.15 ns
ahead. The routed ECO stage of each level (``flow/scripts/eco_repair.tcl``)
therefore measures each macro's lead once more on the extracted wires. A macro
more than 0.36 ns ahead gets a chain of ``sg13g2_buf_1`` cells
(``clock_chain_lead*``) beside its clock pins, of the length that brings its
lead closest to 0.30 ns; one less than 0.22 ns ahead gets the tap buffer size
that does. The chain cells count with the tree's balancing chains.

11. Timing Budgets
==================

11.1 Slice port budgets
-----------------------

One hardened slice serves both the inner and the end placement, so each
budget is set for the worse of the two. The budgets are listed below in
percent of the ``clk_core`` period at the slice pin.

.. table:: Slice port budgets

   ===============================================  =============================================================  ==========
   Path                                             Budget                                                         ns
   ===============================================  =============================================================  ==========
   registered outputs                               leave by 25% (``inner_beat_*``, ``inner_offer``, BIST status)  2.17
   inputs from a neighbour's or the top's register  arrive by 35%                                                  3.04
   ``inner_grant`` to the grant register            arrive by 55%, register within 300 um of the inner edge        4.78
   ``inner_grant`` to ``outer_grant``               at most 20% pin to pin                                         1.74
   ``outer_offer`` in, ``inner_far_offer`` out      arrive by 30%, leave by 50%                                    2.61, 4.35
   ===============================================  =============================================================  ==========

11.2 Sums at the four placements
--------------------------------

The budgets add up along each cross-boundary path as listed below. Slices 0
and 3 are alike, and so are slices 1 and 2.

.. table:: Budget sums

   =====  ==========================  ==============================================================
   Path   Slice 1 or 2                Slice 0 or 3
   =====  ==========================  ==============================================================
   grant  top 30% + slice 45% = 75%   top 30% + feedthrough 20% + channel 5% + slice 45% = 100%
   offer  slice 25% + top 75% = 100%  slice 25% + channel 5% + feedthrough 20% + top 50% = 100%
   beat   slice 25% + top 75% = 100%  arrival by 35% (slice 25% + channel 5%) + neighbour 65% = 100%
   =====  ==========================  ==============================================================

The grant to an end slice has no margin beyond what each part keeps inside its
own budget. It runs from the top's grant register at the strip centre to the
grant register in slice 0, about 1.8 mm in a straight line, and the budget
allows about 2.4 mm of route. The project's flat timing across the hierarchy
checks these sums at all four placements.

11.3 Macro reads
----------------

At the slow corner a bank read leaves 8.695 - 0.3 - 6.4 x 1.05 = 1.68 ns, and
about 1.4 ns for the wire after the capture flop's setup of 0.2 to 0.3 ns. The
macro clock's lead of 0.2 to 0.5 ns adds to this. The residue and calendar
reads (5.0 ns) leave about 2.9 ns in the same way. The calendar word is
registered before the arbiter, so the arbiter has the whole of c2.

11.4 Hold and the hold-buffer budget
------------------------------------

Hold is met in every mode of section 3.2 at the slow, typical and fast corners
with 5% on-chip variation and 50 ps uncertainty. This covers every slice
boundary in all four placements, every macro pin and every scan segment. The
typical corner is timed by the project's own script. Hold is designed in:
macro clocks arrive early, slice boundary inputs are captured behind at least
one cell, and chains change trees only through a lockup latch. Hold buffers
and delay cells stay under 10% of standard-cell area at each level. That is
35,460 um2 in the slice, where about 20,000 um2 is expected, and about
27,700 um2 at the top (estimates).

Both levels repair hold with a 0.05 ns margin. The top sees each slice
through its timing view, which leaves out the derate of the slice's own clock
tree, so at the slice's scan inputs the view reads more hold slack than the
flat design. The slice build measures that excess at every corner, timing each
scan input once on the view and once on the routed netlist with the view's
parasitics under the same shift constraints. On release 1.1's slice it was
0.029 to 0.032 ns at the fast corner and 0.066 to 0.074 ns at the slow one.
The top repairs the scan inputs again with the largest excess plus 0.05 ns,
with every other endpoint held out of that pass, and flat hold in ``shift``
and capture at the fast corner gates the top's build.

That pass ran on placement estimates, and the routed repair that follows
works in ``func`` alone, so run r21 lost about 0.11 ns at the scan inputs
between the two and read -0.007 ns flat. Both levels therefore repair shift
hold once more on the extracted wires of the routed database, each in an ECO
stage of its own. The slice repairs every shift endpoint with 0.05 ns and then
the paths between its ``clk_core`` and ``clk_rx`` registers, either way, with
0.13 ns, because the top's trees deliver the two clock pins up to 0.05 ns
apart in ``shift`` while the slice's own sign-off times them at one arrival.

The top's routed shift stage repairs every endpoint with 0.05 ns and then
the slices' scan inputs with their wider margin. It reads the routed wires as
the hand-off and the flat checks read them: extracted once for each corner in
a session of its own, with the sign-off via resistances and the sign-off
capacitance scale of that corner (1.12 slow, 0.88 fast), and read in before
the constraints, so that the port delays take their reference register from
the extracted clock arrivals. Before, the stage repaired the scan inputs
alone, on one nominal extraction read at both corners after the constraints.
On run r29's top that session read ``fab_credit``
into ``u_fabric_tx.credit_q`` at +0.064 ns in ``shift`` at the fast corner,
where the top alone on the fast hand-off parasitics reads +0.025 ns and the
flat design +0.019 ns, so the path was left below the project's flat target
of +0.020 ns. The same stage repairs slew and capacitance with a 15% margin,
because the mission mode holds the scan inputs constant and its routed ECO
does not judge the nets from their port buffers to the first scan flops.
The mission-mode ECO repairs setup once more on its nominal extraction with
a 0.70 ns margin, because sign-off's slow corner reads the long enable paths
of the egress FIFO's clock gates up to 0.35 ns slower, and the flat session
up to 0.5 ns slower.

12. Known Hazards
=================

The hazards below follow from the structure of the design.

* The end slices' beats cross two tiles to the centre, through the
  neighbour's chain register.
* The round-robin grant spans half the outline in one cycle, and its budget
  to an end slice sums to exactly one period.
* The macro strips block Metal1 to Metal4, so pin sides, channels and the
  outer-edge pin positions follow the data flow.
* In ``shift`` every tree meets on one clock with unequal latency, so slice
  boundary pins and cross-tree chain segments compete for the hold budget.
* In capture the paths between domains are clocked together, and only the
  capture view times them.
* The same cell can be granted in consecutive slots for two classes, which the
  residue timing of section 6.2 covers.
* On ports 1 to 3 a cell for a class that the calendar never schedules holds
  its port until the calendar changes.
* The first beat of a copy reaches the fabric side with a few nanoseconds to
  spare (estimate, section 6.4).

13. Verification Plan
=====================

13.1 Testbench runs
-------------------

The self-checking top-level testbench is written from the Interface
Specification and scores the fabric output against a reference model. It
holds the sixteen tests listed below, and ``make -f tb/run.mk`` runs each of
them alone. A run can also take several tests in order
(``+test=frame,realign_twice``). It then brings the design and the bench up
afresh for each test and gives one verdict, which fails if any of its tests
fails.

The sign-off configurations of both levels list twelve runs, one for each of
the first twelve tests in the table. The last four tests run after the test
closest to them: ``credit_realign`` after ``credit``, ``realign_twice`` after
``frame``, ``march_core_reset`` after ``reset_core`` and ``cut_cells`` after
``admission``. All sixteen tests and all twelve runs passed at the working
build of run r34.

One known miss stands outside the sign-off runs. With Verilator's own random
initial values (``+verilator+rand+reset+2 +verilator+seed+4``),
``test=spacing`` fails, because configuration counters then read random
values after reset. A trace showed a reset synchronizer whose output starts
low and so never makes the falling edge that the simulator's asynchronous
reset waits for, while the counters' clock gates stay closed. Silicon resets
them, because the reset is level-sensitive. The sign-off command's three random starts and its
all-ones start pass.

.. table:: Testbench tests

   ============================  =============================================================================
   Test                          Coverage
   ============================  =============================================================================
   ``workload``                  sustained multicast load, measuring fabric cycles per copy (at most 8) and
                                 port cycles per cell (at most 32), and giving the activity for power
   ``spacing``                   ``clk_fab`` at the core period so slot events are 8 core cycles apart, with
                                 copies alternating between end and inner slices
   ``credit``                    credits at 0 and 1 with grants in flight, and ``fab_credit`` pulses back to
                                 back
   ``swap``                      register map, and swaps requested at slots 253, 254 and 255
   ``frame``                     early, late and repeated frame starts, discards and credit recovery, and
                                 the delay from a frame start to slot 0
   ``bist``                      march started from the test access port in mid-traffic, calendar invalid
                                 afterwards, and a fault in one macro reporting its own fail bit
   ``config_starve``             an unscheduled class on port 0 ahead of a configuration cell, two port 0
                                 timeouts pending in slice 0 at once while slice 1 sends a copy in every
                                 slot (``DROPS_0_1`` reads 2), four framing errors on port 1 in the same
                                 streak, of which slice 1 keeps three and loses the fourth, a port that
                                 holds through eight frame ticks on full queues with no credit, and
                                 configuration under saturating load
   ``reset_core``                ``rst_core_n`` alone in mid-traffic, with an access in the first cycle after
   ``reset_port``                ``rst_rxN_n`` alone in mid-traffic, with an access in the first cycle after
   ``reset_fab``                 ``rst_fab_n`` alone in mid-traffic, with an access in the first cycle after
   ``admission``                 zero-mask drops, rejections and framing errors on every port
   ``calendar_invalid``          traffic before any calendar is loaded
   ``credit_realign``            frame starts at the launch of a loaded slot, whose copy ends on the edge of a
                                 discard, then ``rst_core_n`` alone, with ``CREDITS`` checked against the
                                 fabric's free buffers and more cells sent than there are credits
   ``realign_twice``             a second frame start 8 to 15 edges after the first, which falls on each beat
                                 of a loaded slot in turn, with slots 0 and 1 idle and every removed copy
                                 discarded and counted
   ``cut_cells``                 reserved-type, zero-mask and (ports 1 to 3) configuration cells cut after 4
                                 to 31 words by ``rxN_first``, or after 12 by ``rst_rxN_n``, counted as
                                 framing errors only or not at all
   ``march_core_reset``          ``rst_core_n`` alone after a march polled with the start bit at 1, with every
                                 ``rxN_ready`` high from 2 us after the reset, the shadow calendar kept and
                                 traffic flowing
   ============================  =============================================================================

Every run carries the assertions of the RTL. They flag a collision in a chain
register or at the egress FIFO, an egress FIFO overflow, a pop of an empty
class queue, a push into a full one, and a fabric underrun inside a copy.

The counter rules of the Interface Specification are checked as listed
below. For events held in a slice, the reference model keeps up to three
pending events per counter and counts any further event as lost. The bench
tells the model when a half of the outline holds its events, which is
throughout a streak of copies from that half with slot events 8 core cycles
apart. Timeout drops are counted by the scoreboard instead and never reach
that limit in any run.

.. table:: Counter checks

   ==============================================  ==============================================================
   Outcome                                         Check
   ==============================================  ==============================================================
   Three pending events of one counter, and a      ``test=config_starve``: four framing errors on port 1 during
   fourth lost (Interface Specification, section   slice 1's streak. ``DROPS_1_3`` reads the model's count of 3
   9.3)                                            in the swap cell's answer and again at the end of the run.
   Two pending timeouts in an end slice            ``test=config_starve``: ``DROPS_0_1`` reads 2.
   Clear on write, each counter alone (Interface   ``test=config_starve``: every counter read and cleared in
   Specification, section 7.3)                     address order, then the drop counters in reverse order.
   Saturation at 65,535, an amount that would      Counter unit testbench (``make counter-unit``), below.
   pass it, and a clear that wins over an event
   in the same cycle (Interface Specification,
   section 7.3)
   ==============================================  ==============================================================

The counter unit testbench drives ``imw_saturating_counter`` alone, with the
clock gate model of the top-level testbench. The configuration unit holds 15
instances of it: the 13 drop counters, which see at most one event per
cycle, and ``FRAME_ERRORS`` and ``DISCARDS``, which add a step of up to 255
taken from the fabric's Gray counts. They share the module because the
Interface Specification gives all of them one rule in its section 7.3 (16
bits, saturating, cleared by a write that wins over an event in the same
cycle). The bench counts single events from zero to 65,535 and on past it, adds every amount from 1 to 255,
adds 255 at several distances below the limit, clears with and without an
event in the same cycle, resets between clock edges, and runs 20,000 random
cycles against its own saturating sum. It does not cover how each instance
is connected: the event decode and address of each drop counter, the
clear decode, and the Gray-count steps of the fabric counters. The
top-level runs check those below the limit only, because 65,535 events take
about a millisecond of simulation at one event per port cycle, far beyond
the bench's time budget.

13.2 Mutants that no test can catch
-----------------------------------

The mutants below survive every run in which the sign-off command's
mutation check draws them. Each was traced cycle by cycle in simulation
against the unmutated design, and none changes a port in any cycle, so no
test is written for them. The reasons are listed below. Run r34 drew three
of them, ``copy_c4`` and the two bank enables, which survived; the
frame-error synchronizer's mutant was traced on release 1.2's two-stage
synchronizer, which now has three stages, and was not drawn in run r34.

.. table:: Surviving mutants

   ==================================================  ===========================================================
   Mutant                                              Why no port changes
   ==================================================  ===========================================================
   Frame-error synchronizer ``stage1`` without reset   It holds the fabric-side Gray count, which a core reset
   (top)                                               does not clear, instead of 0. The synchronized count then
                                                       differs only in the two cycles after the core reset
                                                       releases, while ``egress_ready`` is still low for at
                                                       least 16 cycles and no frame error can be counted.
   ``copy_c4`` without reset (top, slice 2)            It is loaded from ``copy_go`` at every edge, and
                                                       ``copy_go`` is 0 in reset. The reset synchronizer holds
                                                       reset over at least one edge, so the flop is 0 from then
                                                       on. The one extra residue read is overwritten before use.
   Bank read enable held during writes (top, slice 2)  Extra macro reads only. The bank output register loads
   and bank enable stuck at 1 (slice)                  only in the cycle after its own read, and a write never
                                                       shares a cycle with a read of the same bank.
   ==================================================  ===========================================================

The evidence was a comparison of every port in every cycle with each mutant
applied by hand to a copy of the RTL: ``test=reset_core`` for the two lost
resets (with two frame errors added ahead of its resets for the
synchronizer, in a copy of the testbench), and ``test=workload``,
``test=spacing``, ``test=reset_core`` and ``test=bist`` for the bank enables.
The ports matched the unmutated design's in every run. In test mode, where
the reset synchronizers are bypassed, a core reset shorter than one clock
cycle could leave ``copy_c4`` set, but the Interface Specification defines no
outcome for traffic in test mode.

13.3 Project checks
-------------------

Sign-off is the installed sign-off command, configured for ``imw_slice`` and
``imw_top``. The project's own checks cover the rest and are listed below.
Each is a script with a make target and is seen to fail on a bad input under
``tests/cases``.

.. table:: Project checks

   ===================================================  ===================================================
   Check                                                Target
   ===================================================  ===================================================
   scan shift simulation                                every chain of both levels shifts a pattern through
   four-state reset simulation in Icarus                no control output unknown after reset
   flat timing across the hierarchy                     budget sums of section 11.2 at all four placements
   typical-corner hold                                  hold at 1.2 V, 25 C in every mode
   capture hold view                                    hold of the capture cycle, section 3.2
   clock insertion and skew on the flat design          targets of section 10 across the five trees
   hold-buffer share per level                          under 10% of standard-cell area
   slice utilization and channel widths                 52% at the start, channels under 40 um
   floorplan and scan settings in CI                    utilization, keep-outs, pin sides, macro
                                                        orientation, chains and routing layers
   register counter unit testbench                      counting, saturation at 65,535 and clear
                                                        (section 13.1)
   testbench from all-ones and random starts            every testbench run passes on the RTL when the
                                                        registers start at all ones or at random, so a
                                                        register that loses its reset shows at the ports
   antenna ratios on each final GDS                     no gate over the kit's ratio of 200, a diode or
                                                        driver counted only from the metal that joins it
                                                        (section 9.10)
   ===================================================  ===================================================

The sign-off command's testbench runs start every register at zero, so a
register whose reset to zero is lost behaves there as if reset. ``make
bench-starts`` builds the same testbench with Verilator's unique initial
values and repeats all 12 runs from all ones and from two random starts
(seeds 11 and 23). Its bad input is the class queues' full flag without its
reset: from all ones every class queue reads full after reset, no cell is
admitted, and all 12 runs fail with copies never sent. A random start can
also show a simulator effect rather than a design fault: with seed 4,
``test=spacing`` fails because a reset synchronizer that starts low never
makes the falling edge that the simulator's asynchronous reset waits for
(release 1.1's open points in the README). Seeds 1 to 8 were also tried
on ``test=spacing`` alone, and only seed 4 failed, so a failure from a
random start is traced before it is taken for a design fault.

``make antenna-bad`` writes a case of two gates in the kit's layers, one
behind a plain Metal1 wire and one behind a Metal2 wire whose diode only
Metal3 joins, and the antenna check must fail on both; the kit's own deck
passes the second.

14. RTL Freeze
==============

The RTL is frozen at commit 677047b. It holds every RTL change that the
first runs called for: the test port's next-state table recoded so that the
mutant check's simulation of the netlist is correct, the timeout counters of
slices 1 to 3 removed because they can never count, and the transmitter's
completion count moved to the beat that the fabric samples. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, given in its commit message. Coverage runs in CI from the freeze on,
with 90% of lines and branches required.
