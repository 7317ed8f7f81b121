=============
Design Review
=============

The Jonesboro-IMW plan was reviewed twice, by working concrete cases through
it. Both reviews worked by reading the plan and the requirements, and nothing
was run for them. Findings R1 to R12 come from the first review and S1 to S6
from the second. Findings C1 to C6 come from a third review, of the
signed-off layouts of run r17 and the documents that describe them, which
read the sign-off reports and the final databases. Every fix in the first
two tables is now in the Design Specification or the Interface
Specification. Every testbench run named in the last column passes
at both levels. The flat timing across the hierarchy and the capture hold
view are run by the project's own scripts (runs r11 and later).

The findings are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 14 40 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Back-to-back copies collide on the beat chain
     - Slot events 8 cycles apart grant slice 0 and then slice 1. Slice 0's
       beat 7 and slice 1's beat 0 reach slice 1's chain register on the same
       edge (or the egress FIFO, with slice 2), and a beat is lost.
     - serious
     - Inner slices start their bank reads one cycle later, so every copy
       reaches the top on c9 to c16.
     - ``test=spacing``, collision assertions
   * - R2. Grant and offer budgets exceed one cycle for the end slices
     - With one slice budget of 30% for ``inner_grant``, slice 0 sees the grant
       at about 50% plus the channel and may still use 70% inside, about 120%
       in all, while each level passes alone.
     - serious
     - Budgets set for the worse placement and summed at all four placements.
     - flat timing across the hierarchy
   * - R3. Credit counted in the fabric domain but checked in the core
     - With one credit left, the grants for two consecutive slots both see it,
       because the decrement at transmission reaches the core about 120 ns
       later. One copy overruns the fabric.
     - serious
     - The count lives in ``clk_core`` and is taken at the grant. The
       transmitter passes its pulse total as a Gray code.
     - ``test=credit``
   * - R4. Calendar swap lands two slots into the frame
     - The core reads entry ``s + 2`` at slot ``s``, so entries 0 and 1 of the
       new frame come from the old calendar.
     - serious
     - The swap takes effect when the read address wraps from 255 to 0.
     - ``test=swap``
   * - R5. Early or repeated frame start breaks the 8-cycle spacing
     - A frame start 20 ns into a slot restarts the timer. Two events come 2
       cycles apart, the second residue read meets the first write, and a cell
       with mask {3, 5} keeps a bit and leaks its buffer.
     - serious
     - Frame starts act at a slot boundary and are counted when misplaced.
       Copies for removed slots are discarded, and close events are ignored.
     - ``test=frame``
   * - R6. A march during traffic corrupts residues
     - The march leaves every residue word at 0 while the queues keep their
       pointers, so the next grant frees a cell that still has queued copies.
     - serious
     - The MBIST start acts as a traffic reset, and traffic restarts from reset
       when the march ends.
     - ``test=bist``
   * - R7. Configuration cells deadlock or starve
     - A class missing from the calendar fills its queue. A port 0 data cell for
       it blocks the configuration cell that would schedule it, and under full
       load no slot is ever idle for a configuration read.
     - serious
     - A reserved configuration buffer, a port 0 timeout, and a forced slot for
       a configuration item that has waited a frame.
     - ``test=config_starve``
   * - R8. First-beat rule
     - A whole copy cannot be in the egress FIFO at its slot start, because
       beat 7 is written 148 to 165 ns after the event.
     - minor
     - Only the first beat must be there, and the core writes faster than the
       fabric reads.
     - underrun assertion, ``test=spacing``
   * - R9. Slice clock pin over bank 1
     - The middle of the slice's north edge lies over bank 1, where Metal1 to
       Metal4 are blocked.
     - minor
     - All north pins, ``clk_core`` included, sit on the inner 300 um.
     - floorplan settings check in CI
   * - R10. Outline arithmetic
     - The regions added to 5,175 um plus channels against a stated 5,150 um,
       and the slice had no margin.
     - minor
     - About 5,275 x 1,030 um with 30 um channels and a 5 um slice margin,
       redone after the first synthesis.
     - utilization and channel width check
   * - R11. Six chains cannot hold ``FIFO_DEPTH`` 24
     - About 4,230 flops exceed 6 x 700.
     - minor
     - Seven chains per slice.
     - scan settings check in CI, scan shift simulation
   * - R12. One BIST fail bit per slice
     - A single fail bit cannot tell a bank from the residue.
     - minor
     - ``bist_fail[2:0]`` per slice.
     - ``test=bist``
   * - S1. Discarded copies lose their credits
     - With 16 fabric buffers, each realignment discards the copies granted for
       the next two slots. No pulse ever returns their credits, so after eight
       realignments every slot is sent idle.
     - serious
     - Discarded copies return their credits through the C counter.
     - ``test=frame``
   * - S2. A reset of one domain leaves FIFOs, framing and credits out of step
     - ``rst_core_n`` alone in mid-cell clears the rx FIFO's read pointer but not
       its write pointer, so old beats are replayed and a mid-cell beat is taken
       as a header. The core also adds false credits from the fabric's running
       total, or restarts full while the fabric still holds cells.
     - serious
     - A reset of either side clears both sides of every asynchronous FIFO,
       each on an edge of its own clock through a clear handshake (Design
       Specification, section 7), a cell writer that abandons a cut cell, and
       the credit count reloaded from the transmitter's K counter after a
       traffic or fabric reset.
     - ``test=reset_core``, ``test=reset_port``, ``test=reset_fab``,
       ``test=bist``
   * - S3. The one-frame timeout drops good cells on every port
     - A class with one slot per frame and full queues in all four slices serves
       each slice once in four frames. A cell for it on port 1 waits up to four
       frames for room but is dropped after one, with its other copies.
     - serious
     - The timeout is on port 0 only and counts 8 frame ticks, each sent only
       when credit is available, which is above the longest round-robin wait of
       a scheduled class.
     - ``test=config_starve`` (port 0 drops, ports 1 to 3 hold)
   * - S4. Slot boundaries never align to the frame start
     - The slot timer starts at reset release in any phase. A frame start in
       cycle 3 of a slot acts 5 cycles later and every later one falls at the
       same place, so copies straddle the fabric's slots and each frame start
       counts as an error.
     - serious
     - A frame start out of phase lengthens the current slot with idle cycles,
       so slot 0 starts exactly 8 ``clk_fab`` cycles after it.
     - ``test=frame``
   * - S5. Traffic runs on an unwritten or overwritten calendar
     - After power-up the calendars hold random words, so cells from ports 1 to
       3 are sent in slots the card was never given. After a march they hold
       the test pattern.
     - serious
     - A calendar valid flag, cleared by a traffic reset and set by the first
       swap. No data copy is sent while it is clear.
     - ``test=calendar_invalid``, ``test=bist``
   * - S6. Scan capture between clock domains is not timed
     - The capture pulse clocks every domain at once. A ``clk_rx`` Gray pointer
       flop with short latency feeds a ``clk_core`` synchronizer with long
       latency, and the new value is captured where the pattern expects the
       old. ``func`` leaves the path untimed and ``shift`` removes it.
     - serious
     - A hold analysis of the capture cycle (``clk_scan`` on every clock
       port, ``test_mode`` 1, ``scan_en`` 0) runs flat and on each level. Its
       first run (r11) found 280 flat misses of up to -0.796 ns, ``clk_rx`` to
       ``clk_core`` registers of one slice, because the top delivered
       ``clk_rx`` about 1.5 ns before ``clk_core``. The top's clock stage now
       delays each ``clk_rx`` root to its slice's ``clk_core`` pin. The
       review's premise that ``shift`` removes the path does not hold with
       this kit, whose scan flop checks hold at D in both modes. On run r15
       flat capture hold is +0.015 ns at the fast corner.
     - capture hold view, ``make flat-timing`` and ``make typical-hold``

The findings on the signed-off design are listed below.

.. list-table:: Findings on the signed-off design
   :header-rows: 1
   :widths: 14 40 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. Size reported as synthesized cells only
     - The requirement counts about 83,000 placed instances, and the README
       gave 83,444 synthesized cells against it. Run r17 placed
       4 x 26,696 + 21,358 = 128,142 standard cells, and no document said so.
     - minor
     - Placed and synthesized counts per level in the README and the Design
       Specification, section 1, and the growth by kind in section 9.8. No
       cell is added or removed to meet the figure.
     - ``make records`` (``runs/instance_kinds.txt``) in every
       ``make signoff``
   * - C2. One tie cell per reset-less flop
     - Every storage flop without a reset has its reset pin tied by a tie cell
       of its own, 3,264 per slice in the final layout (23,689 um2, 4.9% of
       the slice's cell area), because the kit's flops all have a reset pin.
     - minor
     - None for release 1.0, where it is listed as a known weakness.
       Release 1.1 shares the tie cells after global placement, at most 8
       pins within 40 um of each, and sizes the slice for one tie cell per six
       tied pins (Design Specification, sections 9.2 and 9.9). At placement
       in the working build a slice holds 510 tie cells in place of 3,639.
     - ``runs/instance_kinds.txt``
   * - C3. Calendar clock lead outside the plan
     - Calendar 0's clock pin leads its tree's register mean by 0.477 ns, above
       the plan's 0.2 to 0.4 ns, and the clock check only reported it.
     - minor
     - The Design Specification, section 10.1, derives the window from the
       macros' input hold (lower end) and the 0.7 ns spread (upper end), as
       0.2 to 0.5 ns. The paths that lose a lead keep at least 1.5 ns. The
       clock check now fails on a pin outside the window.
     - ``make clock-trees``, and ``make clock-trees-bad`` with a late
       calendar tap
   * - C4. Integration notes on estimates
     - The notes gave the outline as an estimate of 5,275 x 1,030 um, with no
       pin edges or supply straps as built, and named no run.
     - minor
     - The Integration Notes give the as-built outline, pin edges and layers,
       supply straps, scan chains and test access from run r17's databases,
       read by ``scripts/records/layout_facts.tcl``.
     - Integration Notes, sections 1 to 6
   * - C5. Thin margins not named
     - The README gave the smallest slack per level but not the paths or what
       limits them, among them the 5 ps of flat shift hold.
     - minor
     - The README names the three smallest setup and hold margins per level
       with their paths and limiting cause. No change where the limit is met.
     - ``make records`` (``runs/margins.txt``)
   * - C6. Supply shapes beyond the top's outline
     - The top's core fills its die, so the ``VSS`` rails of the south and
       north rows are centred on the edge. Their shapes and vias on Metal1,
       Metal2, Metal5 and TopMetal1 reach up to 0.63 um outside the outline
       (y = -0.63 to 1,074.15 um), and the LEF obstruction and the GDS cover
       the same extent. A neighbour placed at the edge could touch them.
     - minor
     - None for release 1.0, because a core margin would grow the outline past
       its frozen area. The Integration Notes gave the extent and asked the
       chip to keep its own shapes clear of it. Release 1.1 starts the top's
       rows 0.84 um inside the south and north edges at the same height (283
       rows), so every supply shape lies inside the outline (y = 0.21 to
       1,071.21 um), while the TopMetal2 straps still end on the west and
       east edges (findings A1 and A2).
     - Integration Notes, section 3

Review of the Release 1.1 Plan
==============================

Release 1.1 recovers area by sharing tie cells after global placement, which
narrows the slice and shortens the outline, and it moves the top's south and
north rows inside the outline. Its plan was reviewed once, before the release
1.1 work, against the requirements and the plan, by working concrete cases
through it. The review also read release 1.0's records and flow scripts, and
nothing was run for it. It found the load of a shared tie net, the slice
outline at 52%, the north pins' clearance of bank 1, the hold-cell share, IR
drop and scan stitching with shared placeholder tie cells sound. Its
findings are listed below. Every fix is in the plan and the flow, and the
floorplan fixes are also in the Design Specification, section 9.

.. list-table:: Findings on the release 1.1 plan
   :header-rows: 1
   :widths: 14 40 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1. Straps ended inside the outline cut the block off its supply
     - The chip's supply reaches the top only at the west and east ends of its
       TopMetal2 straps, and the top's LEF obstructs TopMetal2 over the whole
       outline. Straps that end inside the edges leave a blocked band between
       the chip's supply and every strap end, while the block's own IR check
       still passes on sources placed at the strap ends.
     - serious
     - The TopMetal2 straps still end on the west and east edges. Only the
       south and north rails and their via stacks move inside the outline.
     - supply item of the top's floorplan check on the final layout
       (``make top-check-supply``) and its bad case
       (``make top-check-supply-bad``), load test of the top's LEF in
       ``make handoff``
   * - A2. An inset of one rail width leaves vias outside and rows off the grid
     - The rail vias reach 0.63 um, half of TopVia1's TopMetal1 pad, so an
       inset of one rail width (0.44 um) still leaves 0.19 um outside. It also puts the rows 0.02 um off the
       0.42 um track grid and leaves the 178 pocket tie cells, placed at row
       multiples from the die origin, off their rows, so the detailed
       placement check fails.
     - serious
     - Rows start 0.84 um inside the south and north edges (283 rows), and the
       pocket tie cells take their row positions and orientations from the
       database.
     - supply item of the top's floorplan check and its bad case, which
       starts the rows at the die's edges
       (``tests/cases/top_settings_core_at_die.tcl``), load test of the top's
       LEF in ``make handoff``
   * - A3. Scaled slice views remove the flat shift hold margin
     - The top repaired ``slice1_scan_in[0]`` to +0.051 ns against the
       unscaled slice view, while the flat design reads +0.005 ns, because
       that view overstated slice 1's ``clk_rx`` insertion to its first chain
       register. With scaled views the top's repair inserts less delay, and
       flat shift hold at the fast corner is likely to go negative.
     - serious
     - The top repairs shift hold with a 0.10 ns margin (0.05 ns in
       ``func``). Flat hold in ``shift`` and capture at the fast corner runs
       right after the top's build, ahead of sign-off, and fails
       ``make signoff`` on a miss.
     - ``make top-flat-hold`` and the flat checks in ``make signoff``. In
       run r19 flat shift hold at the fast corner is +0.034 ns (release 1.0:
       +0.005 ns), and the scan inputs keep +0.067 ns
   * - A4. The top strip cannot shrink
     - The strip is the larger of its planned 665.28 um and the width that
       its logic needs at 55% (about 662 um). The top's tie cells were never
       counted in it, so sharing them does not narrow it, and an outline that
       counts on a narrower strip cannot be met.
     - minor
     - The strip stays 665.28 um and only the slices narrow. The plan gives
       the outline as about 5,290 x 1,074 um and 408 to 544 tie cells per
       slice and 360 to 480 at the top.
     - floorplan records of run r19 (outline 5,272.32 x 1,073.52 um, 471
       and 377 tie cells on reset pins)
   * - A5. The plan's macro clock lead window disagreed with the check
     - The plan gave 0.2 to 0.4 ns, while the clock check and the Design
       Specification have used 0.2 to 0.5 ns since finding C3, and release
       1.0 measured 0.477 ns.
     - minor
     - The plan gives 0.2 to 0.5 ns with its reason, as the Design
       Specification, section 10.1, already does.
     - ``make clock-trees``, and ``make clock-trees-bad`` with a late
       calendar tap

Review of the Release 1.2 Plan
==============================

Release 1.2 recovers clock power at both levels and the shift hold cells that
release 1.1 added at the top, and it makes a working build give the same
layout as a clean one. Its plan was reviewed once, before the release 1.2
work, against the requirements and the plan, with the kit's Liberty tables and
the tree builder's options, working the budgets first and then the limits and
mode changes. Nothing was run for the review. It found the tree's shares of
power and area, the ``sg13g2_buf_8`` slews, the 0.664 ns spread sum, the top's
hold-cell shares and the clock-gate setup reasoning sound. Its findings are
listed below, and every fix is in the plan and the flow.

.. list-table:: Findings on the release 1.2 plan
   :header-rows: 1
   :widths: 14 40 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1. Leaves of 24 to 30 registers break the fanout limit
     - The first plan sized leaves at 24 to 30 clock pins for a
       ``sg13g2_buf_8`` within 50 um. The sign-off electrical check holds every
       driver to the kit's maximum fanout of 8, so every such leaf fails it,
       and the 16 class queues alone need 320 leaves of 8.
     - serious
     - Leaves keep at most 8 loads. Power is saved in the cell sizes
       (``sg13g2_buf_2`` leaves), in full clusters, in the spacing and without
       dummy loads (Design Specification, section 10.2). The estimate is
       restated as about 700 tree buffers per slice and 1,000 at the top.
     - electrical check of sign-off at both levels, tree-cell counts in the
       release run's instance record
   * - B2. The root delay chains do not duplicate the SRAM taps
     - The first plan took the builder's ``sg13g2_buf_16`` chains for a second
       balancing of macros against registers. In run r20 they balance the
       ungated registers against the gated ones, since the builder treats the
       clock gates as its macro sinks, so removing them would skew every gated
       register against the ungated ones.
     - serious
     - The chains stay. In the slice they are taken from the root buffer, now
       ``sg13g2_buf_4`` like the stages. At the top ``sg13g2_buf_1`` chains
       behind the gates line the gated groups up.
     - ``make clock-trees`` (spread and macro lead), gating checks of sign-off
       at both levels
   * - B3. The shift-mode chains must follow the new slice trees
     - A slice tree that loses one loaded ``sg13g2_buf_8`` level arrives about
       0.12 ns earlier at the fast corner and 0.23 ns at the slow one, so
       ``clk_rx``, ``clk_fab`` and ``tck`` chains kept at their old delay leave
       those trees late against ``clk_core`` in ``shift`` at all four
       placements, which the slice's own sign-off cannot see.
     - serious
     - Every build derives the chains again from the slice's slow view and
       the pin arrivals, from buffers like the ``clk_core`` path's. The slice
       lines its ``clk_rx`` tree up with its ``clk_core`` tree itself, and the
       top matches its two clock pins, because the slice's shift sign-off
       times both pins at one arrival (run r21 missed flat hold by 0.054 ns
       while the top aimed the pins apart). The slice's routed shift ECO
       repairs the paths between its two trees with 0.13 ns, because the
       top's trees still deliver the two pins up to 0.05 ns apart.
     - flat checks in ``shift`` and capture at the slow, typical and fast
       corners, run in release run r33 (flat hold at the fast corner +0.021 ns in every mode, +0.078 ns typical, +0.128 ns slow)
   * - B4. The macro lead is taken from the register mean
     - A bank address register 0.19 ns before its tree's mean sees a lead of
       only 0.11 ns at a 0.30 ns aim, so its input hold needs about 0.09 ns
       more delay at the slow corner, and a leaner tree widens this.
     - minor
     - The tap reports give each macro's lead over the registers that drive
       its inputs, and hold repair covers what remains. The routed ECO of
       each level measures every lead again on the extracted wires and
       brings one outside 0.22 to 0.36 ns towards 0.30 ns (Design
       Specification, section 10.1).
     - sign-off hold at both levels and the hold-cell share, ``make
       clock-trees`` on the sign-off parasitics, in release run r33
       (macro leads 0.243 to 0.352 ns; hold +0.034 ns slice, +0.064 ns top)
   * - B5. A margin equal to the error leaves no slack
     - A 0.10 ns shift margin at the slice scan inputs against a view-to-flat
       disagreement of up to 0.1 ns leaves the worst scan input at 0 ps flat,
       and the disagreement was measured on release 1.1's views.
     - minor
     - The slice build measures the disagreement on its new views at every
       corner, and the top repairs the scan inputs with the largest plus
       0.05 ns and every other endpoint with 0.05 ns, after the tree and again
       on the routed wires (Design Specification, section 11.4).
     - scan-input rows of the flat ``shift`` sessions, in release run
       r33 (scan inputs +0.126 to +0.144 ns at the fast corner)
   * - B6. The power split did not add up
     - The first split left out the 32 clock gates (0.06 mW) and gave 13 nets
       for a class queue's tree.
     - minor
     - The split names every kind and must add up to the sign-off figure,
       and the class queue's release 1.1 tree is stated as 41 buffers.
     - ``make record-power`` and its bad case ``make record-power-bad``;
       both levels add up in release run r33. The split counted the hold
       cells among the registers until the script was corrected after that
       run (run record of runs r24 to r33, section 6)
