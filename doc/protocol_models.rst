=========================================
Jonesboro-IMW Protocol Models
=========================================

1. Description
==============

The cell-buffer protocol of Jonesboro-IMW is model-checked in Murphi with
Rumur. Two models are kept in ``model/murphi``:

- ``cell_protocol.m`` models the protocol as messages between the cell
  writer, the free list, the class queues, the copy reader, the slot engine,
  the configuration unit, the egress FIFO, the fabric transmitter and the far
  end of the fabric. Any interleaving of these steps is explored.
- ``slot_pipeline.m`` models the slot pipeline of the Design Specification,
  section 3, cycle by cycle in ``clk_core``, from the slot event through the
  calendar read (c0), the grant (c2), the pop (c4), the residue read and write
  (c5 to c7), the bank reads, the chain registers and the top input register
  to the egress FIFO write.

A state that receives a message it does not expect stops the check with an
error. Each model is run at the smallest size at which requests collide, and
the input budget or the configuration that keeps a run under five minutes is
given below with what it leaves out.

``make model`` builds every model with Rumur, compiles the verifier with
``cc -O2 -mcx16``, runs it with two threads and a 300 s limit, and fails on
an error, a crash or a run that does not finish. It then builds the bad
variants listed in ``tests/cases/murphi/bad_variants.txt`` and requires each
to stop with its own error, which shows that the check behind it works. The
target is not part of CI.

2. Cell Protocol Model
======================

2.1 Contents
------------

The model holds, per slice, the free list, the cell writer, the residue and
bank contents of every buffer, one FIFO per class and the copy reader. Slice 0
also holds the configuration buffer. The top holds the round-robin pointers,
the grant count, the configuration unit, the egress FIFO, the fabric
transmitter with its slot sequence, credit and returned counts, and a far end
with its own buffers. A traffic reset (core reset or march test), a fabric
reset and a frame start can arrive between any two steps.

The messages and their steps are listed below.

.. table:: Steps of the cell protocol model

   ==========================================  ==============================================================
   Step                                        Effect
   ==========================================  ==============================================================
   accept data cell                            the writer takes a free buffer (prefetch) for a cell with a
                                               non-zero mask, when every class queue of the mask has room
   write cell and enqueue                      beats, residue mask, then one push into every class of the mask
   accept configuration cell                   slice 0 fills the configuration buffer when it is empty
   slot start and decision                     the transmitter starts a slot (send, leave or discard the egress
                                               head by its tag), and the core decides the copy two slots later
                                               by the rules of the Interface Specification, section 6.4
   grant (inside the decision)                 pop of the class head, residue read, class bit cleared, residue
                                               write, free at zero
   copy leaves the banks                       bank reads end and the copy enters the egress FIFO
   configuration cell reaches the unit         the unit executes, then has its answer ready
   credit pulse, discarded copy returns        credit count of the transmitter, with a pulse counted before a
                                               return in the same cycle
   traffic reset, fabric reset, their ends     the effects of the Interface Specification, section 3.2, with
                                               the grant count reloaded from the returned count at the end of
                                               the egress write side's drain after its clear
   ==========================================  ==============================================================

The calendar word is free at every decision, which covers every calendar and
every swap. A decision may be forced to serve a waiting configuration item
(rule 1 of section 6.4).

2.2 Assumptions taken from the slot pipeline
--------------------------------------------

The message model does not count cycles, so three timing facts enter it as
guards. The slot pipeline model checks the first two.

1. The copy of one slot has left the slice before the next slot event, and
   the pop, residue read and residue write of a grant meet no other writer of
   the same residue word. The grant is therefore one step.
2. A buffer freed at c7 is not rewritten before its copy has left the banks
   (constant ``REUSE_AFTER_READ``).
3. The egress write side's 16-cycle drain after its clear ends only after
   every copy granted before the clear has drained and the returned count has
   crossed, so the reload reads the settled count. The drain against c2 to
   c17 and the three-flop synchronizer of the count was counted by hand and
   is not modelled in cycles.

2.3 Sizes and what is left out
------------------------------

Two slices with two data buffers each and two classes ran past 20 million
states without finishing, so the model runs in three configurations from the
same file. The table lists them.

.. table:: Configurations of the cell protocol model

   ============================  ======  =======  ============  =====  ==============  ============  ======
   Run                           Slices  Classes  Data buffers  Depth  Fabric buffers  Egress depth  Resets
   ============================  ======  =======  ============  =====  ==============  ============  ======
   ``cell_protocol_two_slices``  2       2        1 per slice   2      1               3             1
   ``cell_protocol_one_slice``   1       2        2             2      1               3             1
   ``cell_protocol_realign``     1       2        1             2      2               3             1
   ============================  ======  =======  ============  =====  ==============  ============  ======

Two slices collide on the round robin and on the egress FIFO, and two cells
in one slice collide on the class queues, the residue and buffer reuse. No run
has two cells queued in each of two slices at once. One reset, of either
kind, is allowed per run, and the states after it cover every state without
one. Two fabric buffers, in the third run, let two copies be prepared ahead
of a frame start, so that frame starts in any order against the slot starts
leave copies for removed slots waiting. A frame start marks every copy
prepared before it, in the egress FIFO or being read, as removed. Zero-mask,
reserved-type and timeout drops, the port FIFOs and port resets, event
counters, frame ticks and round-robin fairness are not modelled.

3. Slot Pipeline Model
======================

3.1 Contents
------------

Every register of the slot path is a state variable, and one rule is one
``clk_core`` edge, with the inputs of that cycle chosen freely. The top holds
the two-flop slot event crossing, the event guard, the c0, c1 and c2
registers, the registered offers, the round-robin pointers, the grant count,
the synchronized credit count, the configuration unit with its answer writer,
the top input register and the egress FIFO. Each slice holds its free list
with the writer's holding register, the cell writer, the residue macro (port A
read, port B write), the bank contents, its class queues, the c3 to c6
registers, the bank read address register, the bank output register and its
chain register. Slice 0 is an end slice, which starts its bank reads at c5,
and slice 1 is an inner slice, which starts them at c6. Slice 1's chain
register takes slice 0's beats, so every copy reaches the top input register
at c9 to c16 and the egress FIFO write at c10 to c17.

Only the stalls and bypasses that the Design Specification states are
modelled. The residue has no bypass. The cell writer's mask write yields to
the c7 write, and it pushes the pointer in the cycle after its mask write. A
bank write yields to a read of the same bank. The writer writes its beats on
consecutive cycles once it has a buffer, which is the fastest writer. The
fabric side sees a beat in the egress FIFO two cycles after its write, takes
a copy at its slot start when the first beat has crossed, and drops a stale
copy as its beats arrive.

Slot starts come 8 or 9 cycles apart (the fabric slot is 9.2 core cycles),
and a realignment moves the slot sequence by three instead of one, which
discards the copies prepared for the removed slots and returns their credits.

3.2 Sizes, input budget and what is left out
--------------------------------------------

The table lists the size of the run.

.. table:: Size of the slot pipeline model

   ==================  ==============================================================
   Item                Size
   ==================  ==============================================================
   Slices              2 (one end, one inner), two classes
   Buffers             2 in slice 0, 1 in slice 1, plus the configuration buffer
   Class queue depth   2
   Fabric buffers      1
   Input budget        2 data cells, 1 configuration cell, 1 realignment per run
   Slot spacing        8 or 9 cycles
   ==================  ==============================================================

Slices 2 and 3 mirror slices 1 and 0 on the other side of the top, and their
copies reach the top input registers on the same cycles, so the model checks
one side. Credit pulses come only at slot starts. Resets, the frame tick, the
calendar swap and an event source faster than the fabric are not modelled, so
the event guard is present but never acts. The answer is ready one cycle after
the last configuration beat. With one buffer in slice 1 and two in slice 0,
the reuse of a buffer while its copy is still being read is reached in the
inner slice only.

4. Properties and Results
=========================

Both models also stop on a state without a successor (Rumur's deadlock
detection in ``stuck`` mode). A liveness property ("every cell leaves and
every credit returns") was tried on the cell protocol model, but Rumur's
liveness proof did not finish in five minutes even with one buffer per slice,
so progress is checked through the conservation invariants below instead.

.. table:: Properties and results

   ===========  ============================================================  =============  ======
   Kind         Property                                                      Model          Result
   ===========  ============================================================  =============  ======
   ownership    a free buffer is neither queued, in the pipeline nor being    both           holds
                written, and every other buffer is being written or
                referenced (no leak)
   ownership    a buffer is freed at most once                                both           holds
   ownership    the residue of a queued buffer names exactly its queues       cell protocol  holds
   data         a copy reads the cell that was enqueued (beat by beat in the  both           holds
                slot pipeline)
   data         the second slot's residue read of a cell follows the first    slot pipeline  holds
                slot's c7 write and its mask write, and never meets a
                write to the same word
   data         the configuration buffer is not rewritten during its read     cell protocol  holds
   order        copies of one slice and class leave in acceptance order       cell protocol  holds
   collision    two copies never meet in a chain register or at the egress    slot pipeline  holds
                FIFO write, and answer beats never meet copy beats
   collision    the mask write and the c7 write never meet on port B          slot pipeline  holds
   credits      the count never exceeds the free fabric buffers, and with     both           holds
                no copy in flight it equals them (neither lost nor made up)
   credits      no copy is sent without a fabric buffer                       both           holds
   slots        no copy prepared for a slot that a realignment removed is     cell protocol  holds
                sent, whatever the order of frame starts and slot starts
   credits      the first beat of every copy is in the egress FIFO at its     slot pipeline  holds
                slot start
   protocol     a grant never pops an empty class queue, and a configuration  both           holds
                read never finds an empty buffer or a busy unit
   deadlock     every reachable state has a successor                         both           holds
   ===========  ============================================================  =============  ======

The figures of the last ``make model`` run are given below. The runs used two
threads. The state counts are exact, and the times include neither
translation nor compilation.

.. table:: State counts and run times

   ============================  ==========  ==========  ========  =================  ==========
   Run                           States      Rules       Run time  Compile (cc -O2)   State size
   ============================  ==========  ==========  ========  =================  ==========
   ``cell_protocol_two_slices``  922,715     7,041,171   45 s      30 s               35 bytes
   ``cell_protocol_one_slice``   293,890     1,980,376   11 s      31 s               26 bytes
   ``cell_protocol_realign``     74,672      616,039     2 s       31 s               24 bytes
   ``slot_pipeline``             1,450,276   2,541,554   163 s     93 s               75 bytes
   ============================  ==========  ==========  ========  =================  ==========

The state counts, run times and state sizes are those of the ``make model``
run at the working build of run r34, with Rumur 2025.02.02 from Debian's
package. The compile times are from an earlier run. With the six bad variants, ``make model`` took about 16 minutes, most of
it in compiling the slot pipeline verifier (3.7 MB of C).

To make sure the checks are not vacuous, the slot pipeline model was run once
by hand with reachability probes (invariants stating that a situation never
occurs). A realignment discard, a cell whose residue word holds both class
bits at c6, the second residue read of the same cell with one bit left, a mask
write held back by a c7 write, a configuration answer being sent, a copy of
slice 0 passing slice 1's chain register while slice 1 reads its own copy, and a buffer rewritten in the inner slice
while its previous copy was still being read were all reached. The probes are
not part of ``make model``.

5. Counterexamples and Decisions
================================

Each counterexample below was produced by a model and is kept as a bad
variant, so that ``make model`` shows it again. The testbench turns each into
a test.

5.1 Configuration read granted twice
------------------------------------

Rule 5 of the Interface Specification, section 6.4, grants a configuration
read when "slice 0 holds a configuration cell and no answer is waiting". Both
models break it.

In the slot pipeline model, slice 0 holds a configuration cell and no slice
holds a cell of the slot's class. The decision for slot s (c2 at cycle t)
grants the configuration read. Slice 0 reads buffer 127 on c5 to c12 with the
end-slice timing and clears its configuration flag after beat 7, at c13, and
the top's offer register follows at c14. Slot s+1 is decided 8 cycles later,
at c10 of slot s, while offer bit 16 is still high and no answer is ready, so
the same cell is read a second time. Its beats reach the configuration unit
from c17 of slot s, while the unit is executing the first copy of the cell
(error "configuration beats reach a busy configuration unit").

In the cell protocol model, a second configuration cell enters the buffer as
soon as the first has been read. The next idle slot sees offer bit 16 and no
answer ready, because the unit is still executing, and grants a read whose
beats reach the busy unit (error "configuration cell arrives before the
previous one is answered"). The answer buffer would be overwritten.

Decision: the slot engine keeps at most one configuration item outstanding.
From the grant of a configuration read until the last beat of its answer has
been written to the egress FIFO, no other configuration read is granted. The
specification must state rule 5 as "slice 0 holds a configuration cell and no
configuration cell is being read, executed or answered". With that rule both
models pass.

Test: slice 0 receives a configuration cell while the calendar is valid but
every entry is disabled, so every slot is free, with slot events at the
minimum spacing. The test checks that exactly one answer is sent and that its
operations were executed once (a counter read after a clearing write reads
zero). A second run sends two configuration cells back to back on port 0 and
checks two answers in order.

5.2 Buffer rewritten while its copy is read
-------------------------------------------

The copy reader frees a buffer at c7, but the bank reads of its last copy run
until c12 in an end slice and c13 in an inner slice. In the cell protocol
model without the timing guard, slice 0 holds a cell with mask {0, 1} in
buffer 0. Slot s grants class 0 and slot s+1 grants class 1, which frees the
buffer at c7 of slot s+1. The writer takes buffer 0 for the next cell and
writes its beats before the class 1 copy has left the banks (error "copy reads
a buffer rewritten by a newer cell").

The slot pipeline model shows that the timing prevents this. After the free
at the c7 edge, the holding register takes the pointer at c8, the writer
accepts the waiting cell at c9 and writes beat 0 at c10 at the earliest, while
the inner slice reads beat b at the edge into c7+b. The writer therefore stays
three cycles behind the reader for every beat. The case was reached in the
inner slice and the data check held.

Decision: a buffer may be freed at c7 and reused at once. The design must
keep the cell writer's first bank write to a buffer no earlier than the cycle
after the free of that buffer, which leaves one cycle of margin even with a
bypass from the free to the holding register. The free list must not hand out
a pointer before its c7 residue write.

Test: inner slice 1 with every buffer but one in use, a cell with two classes
granted in consecutive slots, and the next cell already waiting at the head of
the port FIFO. The test checks that the second copy carries the first cell's
eight beats and that the next cell's copies carry its own.

5.3 Copies of an end and an inner slice meet on the chain
---------------------------------------------------------

With the inner slice starting its bank reads at c5, like the end slice, slot s
grants slice 0 and slot s+1, 8 cycles later, grants slice 1. Slice 0's beat 7
and slice 1's beat 0 reach slice 1's chain register on the same cycle (error
"two copies meet in a chain register"). This is the case the design review
found. The one-cycle delay of the inner slices removes it, and the model
passes with it.

Test: slot events at the minimum spacing with consecutive slots granted to
slices 0, 1, 2 and 3 in turn, checking every beat of every copy, with an
assertion on each chain register and the egress FIFO write.

5.4 Mask write and c7 write on residue port B
---------------------------------------------

Slice 0 holds cell A in buffer 0 with one class and is granted it in slot s.
The writer finishes the eight beats of cell B in buffer 1 so that its mask
write falls on the edge of cell A's c7 write. Without the yield both writes
use port B in one cycle (error "mask write and c7 write meet on residue port
B"). With the yield stated in the Interface Specification, section 10, the
mask write waits one cycle, the pushes follow it, and no later residue read
sees the old word.

Test: a cell arriving at each of 16 offsets relative to a grant in the same
slice, checking every copy and that every buffer returns to the free list
when idle.

5.5 Removed copy sent after a second frame start
------------------------------------------------

With two fabric buffers, two copies are prepared ahead, tagged ``p + 1`` and
``p + 2`` during slot ``p``. A frame start removes both. Slot 0 gets sequence
number ``p + 3`` and drops the first. A second frame start during slot 0
gives the next slot 0 the sequence number ``p + 6``, which is ``p + 2``
modulo 4, and the second removed copy matches it and is sent (error "copy
prepared for a slot that a realignment removed is sent", bad variant
``realign_tag_only``). No copy is ever prepared for slot 0 of a realignment,
so the transmitter drops the head there whatever its tag, and the model then
passes in every order of frame starts and slot starts.

Test: ``realign_twice`` sends the second frame start 8 to 15 edges after the
first, with the first on every beat of a loaded slot.

6. Further Decisions from Writing the Models
============================================

- A copy is taken by the fabric transmitter at its slot start as soon as its
  first beat has crossed, and its later beats arrive while it is sent. A
  discarded copy leaves the egress FIFO as its beats arrive. An egress FIFO
  that removed a copy only when it was complete would not meet the first-beat
  rule of the Design Specification, section 3.
- A discarded copy returns its credit in the first cycle without a credit
  pulse. The model allows the return to be held while pulses arrive and
  checks the count, with one fabric buffer. With more buffers the held returns
  never exceed the pulses counted meanwhile, because a return is only held in
  a cycle that brings a pulse, so the count cannot go negative.
- The grant count is reloaded from the returned count at the end of the
  egress write side's drain after its clear. The model takes the reload as
  safe only when no granted copy is still in the pipeline and the count has
  crossed. The drain starts only when the clear handshake has ended, several
  cycles after the clear began, so a grant made just before a fabric reset
  has drained by then, by hand count. A testbench run with a fabric reset one
  to three cycles after a grant should confirm it.
- A march test acts as a traffic reset for its whole length. The calendar
  march ends before the bank march, so the top leaves its traffic reset
  earlier than the slices. This is harmless because the calendar is invalid
  and every offer is low, but it was not modelled, and the specification
  should state that the traffic reset lasts until every march has ended.
