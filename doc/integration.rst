=================
Integration Notes
=================

1. Placement in the Chip
========================

Jonesboro-IMW is integrated as one hard block, ``imw_top``, which holds four
placements of the hardened slice ``imw_slice``. It sits between the port
framers on its north side and the fabric interface on its south side. This
document describes release 1.4, which keeps release 1.3's RTL and slice
layout and lays the top out again. The ports, pin
sides, outline, floorplan, clocks, modes and timing constraints are those of
release 1.2 (the constraints' crossing reasons are restated); what a reset
does at the ports is given in the Interface Specification, section 3.2. The
figures in sections 1 to 3 were read by ``scripts/records/layout_facts.tcl``
on the final layouts of run r38 (commit ``fa6511b``; the slice layout is
release 1.3's, unchanged), except the IR drop, which is sign-off's. The
figures in sections 4, 8 and 10 come from run r38, unless another source is
named.
Release 1.5 (run r42, commit ``98b8b2f``) keeps the RTL, ports, pin sides,
outline, floorplan, clocks, modes and constraints of release 1.4 and changes
the layouts of both levels in two ways: a diode beside each SRAM input that
logic drives (Design Specification, section 9.10), and at the top two
buffers under the ``tck`` tree's root, whose fanout the tree builder had
left over the limit. Its timing, power and size figures are in the README
(release 1.5) and ``runs/r42_release.rst``; the figures in this document
are release 1.4's, as above, where not stated otherwise.
Where the Design Specification gives a planned figure, the
as-built figure here applies.

The outlines of both levels are listed below. Coordinates in this document
are in um from the lower-left corner of the level's outline.

.. table:: Outlines as built

   =============  =========================  =========================  ==============
   Level          Die (um)                   Core (um)                  Core origin
   =============  =========================  =========================  ==============
   ``imw_top``    5,272.32 x 1,073.52        5,272.32 x 1,069.74        (0, 0.84)
   ``imw_slice``  1,124.16 x 1,043.28        1,113.60 x 1,028.16        (5.28, 7.56)
   =============  =========================  =========================  ==============

The top's outline is 5.66 mm2 with a ratio of 4.91 to 1. Its core and its
283 rows run from y = 0.84 to 1,070.58, inside the south and north edges.
Its regions from west to east are listed below. The slices stand on the
south edge (y = 0 to 1,043.28), and a north band of standard-cell rows runs
above them over the full width (y = 1,043.28 to 1,073.52).

.. table:: Top regions and slice placements, west to east

   ============  ==========================  ==========  ======  ===========
   Region        x (um)                      Width (um)  Orient  Inner edge
   ============  ==========================  ==========  ======  ===========
   west pocket   0 to 24.96                  24.96
   ``u_slice0``  24.96 to 1,149.12           1,124.16    R0      east
   channel       1,149.12 to 1,179.36        30.24
   ``u_slice1``  1,179.36 to 2,303.52        1,124.16    R0      east
   top strip     2,303.52 to 2,968.80        665.28
   ``u_slice2``  2,968.80 to 4,092.96        1,124.16    MY      west
   channel       4,092.96 to 4,123.20        30.24
   ``u_slice3``  4,123.20 to 5,247.36        1,124.16    MY      west
   east pocket   5,247.36 to 5,272.32        24.96
   ============  ==========================  ==========  ======  ===========

Both calendar macros (``RM_IHPSG13_1P_256x16_c2_bm_bist``, 236.80 x 118.78 um)
are placed R0 in the north half of the top strip, at (2,389.44, 911.82) and
(2,646.24, 911.82). The top's LEF obstructs every layer from Metal1 to
TopMetal2 over its whole outline, so the chip routes nothing across the
block. The slice's LEF obstructs Metal1 to TopMetal1 from y = 6.93 um to its
north edge.

2. Pins
=======

Every signal pin of the top is on Metal2 (0.20 x 1.00 um) at the north and
south edges, or on Metal3 (1.00 x 0.30 um) at the west edge. The pin groups
are listed below, with the span of their pin centres along the edge. Buses
have bit 0 at the west end, except above slices 2 and 3, which are mirrored
and have bit 0 at the east end. The port list is given in the Interface
Specification, section 2.

.. table:: Top pins as built

   =====================================================  =====  =========================  ======
   Ports                                                  Edge   Span (um)                  Layer
   =====================================================  =====  =========================  ======
   port 0 (``rx0_*``, ``rst_rx0_n``, ``clk_rx0``)         north  x = 862.08 to 984.00       Metal2
   ``slice0_scan_in``, ``slice0_scan_out``                north  x = 1,014.24 to 1,093.44   Metal2
   port 1 (``rx1_*``, ``rst_rx1_n``, ``clk_rx1``)         north  x = 2,016.48 to 2,138.40   Metal2
   ``slice1_scan_in``, ``slice1_scan_out``                north  x = 2,168.64 to 2,247.84   Metal2
   ``slice2_scan_out``, ``slice2_scan_in``                north  x = 3,024.48 to 3,103.68   Metal2
   port 2 (``clk_rx2``, ``rst_rx2_n``, ``rx2_*``)         north  x = 3,133.92 to 3,255.84   Metal2
   ``slice3_scan_out``, ``slice3_scan_in``                north  x = 4,178.88 to 4,258.08   Metal2
   port 3 (``clk_rx3``, ``rst_rx3_n``, ``rx3_*``)         north  x = 4,288.32 to 4,410.24   Metal2
   ``fab_data``, ``fab_ctrl``                             south  x = 2,453.76 to 2,624.16   Metal2
   ``fab_credit``, ``fab_frame_start``                    south  x = 2,626.56 and 2,628.96  Metal2
   ``rst_fab_n``, ``clk_fab``                             south  x = 2,631.36 and 2,633.76  Metal2
   ``clk_core``, ``rst_core_n``                           south  x = 2,636.16 and 2,638.56  Metal2
   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  south  x = 2,640.96 to 2,672.16   Metal2
   test access port (``tck`` to ``tdo_en``)               west   y = 1,045.38 to 1,066.80   Metal3
   =====================================================  =====  =========================  ======

The south pins are 2.40 um apart, and ``clk_core`` is at the middle of the
top strip. Each north pin lies straight above the slice pin that it
reaches. The test access port pins sit in the north band at the north-west
corner, in the order ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo`` and
``tdo_en`` from south to north.

The slice's own pins are listed below in the slice's frame, for a user of
the slice abstract. Its inner edge is east and its outer edge west, so the
inner pins of one slice and the outer pins of its neighbour line up across
the channel. The slice ports are given in the Interface Specification,
section 9.

.. table:: Slice pins as built

   =====================================================  =====  ======================  ======
   Ports                                                  Edge   Span (um)               Layer
   =====================================================  =====  ======================  ======
   port, clocks, resets, scan, BIST and ``slice_id``      north  x = 837.12 to 1,111.20  Metal2
   ``inner_beat_data``, ``inner_beat_ctrl``               east   y = 231.84 to 432.18    Metal3
   ``inner_offer``, ``inner_far_offer``, ``inner_grant``  east   y = 613.20 to 809.34    Metal3
   ``outer_beat_data``, ``outer_beat_ctrl``               west   y = 231.84 to 432.18    Metal3
   ``outer_offer``, ``outer_grant``                       west   y = 613.20 to 809.34    Metal3
   =====================================================  =====  ======================  ======

The slice's north pins are 0.30 x 1.00 um and its side pins 1.00 x 0.30 um.

3. Supply
=========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
top's horizontal TopMetal2 straps, which run over the full width of the
outline. The grids of both levels are listed below.

.. table:: Supply straps as built

   =====  =========  ==========  ==========  ==============  =============================================
   Level  Layer      Direction   Width (um)  Pitch per net   Net and position of the centres
   =====  =========  ==========  ==========  ==============  =============================================
   top    TopMetal2  horizontal  3.60        40.0 um         ``VSS`` y = 7.28 to 1,047.28 (27 straps),
                                                             ``VDD`` y = 27.28 to 1,067.28 (27 straps)
   top    TopMetal1  vertical    2.20        75.6 um         ``VSS`` from x = 30.00, ``VDD`` from x = 67.80,
                                                             full height in the strip and the channels,
                                                             short pieces in the north band
   top    Metal5     horizontal  2.00        20.0 um         over the two calendars only
   top    Metal2     vertical    1.00        one pair        in each end pocket
   top    Metal1     horizontal  0.44        row pitch       rails of the top's own rows
   slice  TopMetal1  vertical    2.20        75.6 um         ``VSS`` x = 18.88 to 1,077.28 (15 straps),
                                                             ``VDD`` x = 56.68 to 1,115.08 (15 straps)
   slice  Metal5     horizontal  2.00        40.0 um         over the three SRAM macros only
   slice  Metal1     horizontal  0.44        row pitch       rails of the slice's rows
   =====  =========  ==========  ==========  ==============  =============================================

The slice's supply pins are its TopMetal1 straps, which run the height of
its core. The slice has no Metal5 straps over its standard cells, and Metal5
carries supply only across the SRAMs' Metal4 supply pins. Every top
TopMetal2 strap that crosses a slice is joined by a via to each slice
TopMetal1 strap of its net beneath it, which gives 390 ``VDD`` and 379
``VSS`` vias per slice.

The TopMetal2 straps run from the west edge to the east edge of the
outline, and the chip must feed every strap at both its west end (x = 0) and
its east end (x = 5,272.32). TopMetal2 is the kit's top metal, and the top's
LEF obstructs it over the whole outline, so the straps cannot be reached
from above or from inside. Sign-off computed static IR drop with ideal
sources 1 um inside both ends of each strap (54 points per net) and found
the drops below. The power behind them is the sign-off figure of the
sustained workload run at the typical corner, 43.3 mW for the whole block,
of which each slice takes 7.7 mW. Glitch power is left out.

.. table:: Static IR drop at sign-off, run r38 (slice: run r34)

   =====  ======  ======  ======
   Level  VDD     VSS     Limit
   =====  ======  ======  ======
   top    0.318%  0.357%  1.0%
   slice  0.122%  0.129%  2.0%
   =====  ======  ======  ======

The top's rows start 0.84 um inside its south and north edges, so the rails
of the outermost rows and their via stacks lie inside the outline. The
lowest supply shape of the top is at y = 0.21 um and the highest at
y = 1,071.21 um, and no supply shape, via, pin, obstruction or blockage of
either level reaches past its outline. In release 1.0 the rows filled the
die, and ``VSS`` shapes reached 0.63 um beyond the south and north edges.
The top's LEF also lists the Metal1 rail ends at the west and east edges
(0.16 x 0.44 um) and a 0.20 um ``VSS`` Metal2 strip along the west edge as
supply pins. They are the ends of rails and of the pocket straps, and the
chip should not connect to them.

4. Clocks and Resets
====================

The clock and reset inputs are listed below. The four functional clock
groups are asynchronous to each other. The insertion delay is that of the
flat design at the slow corner, from the clock pin to the block's registers,
as the project's clock-tree check measured it on the sign-off parasitics in
run r38 (``tck`` from the flow's own extraction of the top).

.. table:: Clock and reset inputs

   ================  ======================  ==============  ============================  ==================
   Input             Source                  Pin             Requirement                   Insertion (ns)
   ================  ======================  ==============  ============================  ==================
   ``clk_core``      chip clock pin          south centre    115 MHz                       3.12 to 3.79,
                                                                                           register mean 3.50
   ``clk_rxN``       port framer ``N``       north, port N   62.5 MHz, forwarded with the  3.58 to 3.93
                                                             port's words
   ``clk_fab``       fabric interface        south centre    100 MHz                       3.36 to 3.57
   ``tck``           chip test access port   north-west      10 MHz                        mean 3.30
   ``rst_core_n``    chip reset              south centre    active low, any time
   ``rst_rxN_n``     port framer ``N``       north, port N   active low, any time
   ``rst_fab_n``     fabric interface        south centre    active low, any time
   ``trst_n``        chip test access port   north-west      active low, any time
   ================  ======================  ==============  ============================  ==================

A fabric interface, or a test controller, whose clock is not delayed by the
insertion above must take the difference out of its own budget, because the
fabric and test ports are timed from the mean clock arrival at the block's
registers (Design Specification, section 3.3).

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its clock, so every clock must run while its domain leaves
reset. A reset also clears the far side of each asynchronous FIFO in that
side's clock, through a clear handshake, so both clocks of a FIFO must run
for either side to leave reset. What a reset of one domain does, and the first edge at which
each input is acted on, are given in the Interface Specification, section
3.2.

In both test modes ``test_mode`` is 1, and every reset input then acts on its
registers directly, without its synchronizer. The tester must hold every
reset inactive while it shifts, and change a reset only between shift and
capture.

5. Obligations of the Fabric
============================

The fabric interface must do the following.

* Hold ``fab_credit`` and ``fab_frame_start`` low at the first two rising
  ``clk_fab`` edges after ``rst_fab_n`` rises, because pulses there are not
  counted.
* Announce its free cell buffers by ``fab_credit`` pulses, one per buffer,
  and return one pulse for each buffer that it frees later. Pulses may come
  in consecutive cycles, and the count never exceeds 255.
* Send ``fab_frame_start`` every 2,048 ``clk_fab`` cycles, sampled at the
  edge that launches beat 0 of slot 255. Slot 0 then starts 8 cycles after
  the frame start.
* Discard a copy that arrives without its last beat. Such a copy follows only
  a reset.
* Sample ``fab_data`` and ``fab_ctrl`` against the 4.5 ns output delay and the
  0.3 ns hold of the Design Specification, section 3.3, counted as section 4
  above states.

The slot and credit rules are given in the Interface Specification, sections
5.1 and 5.4.

6. Power-up Sequence
====================

The block is brought up in this order.

1. Hold ``scan_en``, ``test_mode`` and every scan input at 0, and hold
   ``trst_n`` low, so that the test access port is in Test-Logic-Reset and no
   march test is requested.
2. Start every clock and release the resets. ``trst_n`` may stay low in
   mission mode.
3. The fabric announces its credits and sends its first frame start, which
   aligns the transmitter.
4. Load the shadow calendar by configuration cells on port 0. Their answers
   return on the fabric bus, which needs step 3.
5. Request a swap through ``CONTROL.SWAP`` and wait until it reads 0. The
   calendar is then valid.
6. Start data traffic.

Cells accepted before step 5 wait in their queues and are not sent. A march
test leaves the calendar invalid, so steps 4 and 5 are repeated after it.

7. Configuration Registers
==========================

Software reaches the registers through configuration cells on port 0, and
the answers return on the fabric bus. The register map, with the address,
name, width, access, reset value and meaning of every register, is the
table "Register map" in the Interface Specification, section 7.3. The
cell and answer formats are given in sections 7.1 and 7.2 of the same
document.

8. Scan Test
============

In mission mode ``scan_en`` and ``test_mode`` are held at 0, and every scan
input at 0. For shift, one chip scan clock of 25 MHz drives all seven clock
pins (``clk_core``, ``clk_rx0`` to ``clk_rx3``, ``clk_fab`` and ``tck``), with
``scan_en`` and ``test_mode`` at 1. For capture, ``scan_en`` is 0 and
``test_mode`` stays at 1.

The block's trees are balanced for one scan clock that reaches the seven
pins at the same time. The flat timing in shift and capture applied the scan
clock to all seven pins at the same instant, with the constraints' hold
uncertainty of 50 ps, and kept 38 ps (shift) and 38 ps (capture) of hold
slack at the fast corner in run r38 (28 ps in release 1.3, 21 ps in release 1.2, 34 ps in release
1.1, 5 ps and 15 ps in release 1.0). Nothing
beyond that uncertainty covers skew between the pins, so the chip must
deliver the scan clock to the seven pins with less than 50 ps of skew. In
shift the scan inputs are timed from the clock at the block's registers,
with 0 ns hold and 10 ns setup (Design Specification, section 3.3). The
worst of them, a ``slice0_scan_in`` input into slice 0, keeps 209 ps at the fast corner in run r38
(67 ps in release 1.1 and 5 ps in release 1.0), so the chip should launch the scan inputs with
margin, for example from the falling edge of the scan clock.

The block has 34 chains, seven per slice and six at the top, with 20,313
scan registers in all (4,063 per slice and 4,061 at the top). They are listed
below as the databases of run r38 hold them, and each chain runs from its scan input to
the scan output of the same name and index. Each chain ends on a ``clk_core``
register, and where it passes from one clock tree to the next it passes
through a lockup latch (``sg13g2_dllrq_1``) gated by the launching tree.

.. table:: Scan chains as built

   =================================  ======  =========  =====================================  ======================================
   Scan input                         Chains  Registers  Clock trees in shift order             Lockup latches
   =================================  ======  =========  =====================================  ======================================
   ``sliceN_scan_in[k]``, k = 0 to 5  24      581        ``clk_rxN`` 89, ``clk_core`` 492       ``scan_lockup_k`` after register 89
   ``sliceN_scan_in[6]``              4       577        ``clk_rxN`` 85, ``clk_core`` 492       ``scan_lockup_6`` after register 85
   ``scan_in[0]``                     1       677        ``tck`` falling 7, ``tck`` rising 59,  ``scan_lockup_0_1`` after register 66,
                                                         ``clk_fab`` 182, ``clk_core`` 429      ``scan_lockup_0_2`` after register 248
   ``scan_in[1]`` to ``scan_in[4]``   4       677        ``clk_core`` 677                       none
   ``scan_in[5]``                     1       676        ``clk_core`` 676                       none
   =================================  ======  =========  =====================================  ======================================

In the slice the seven lockup latches sit beside the last port-clock register
of their chains, between x = 573.60 and 881.28 um and y = 608.58 and 850.50 um of the
slice's frame. At the top, ``scan_lockup_0_1`` is in the north band at
(1,944.96, 1,059.24) and ``scan_lockup_0_2`` in the strip at
(2,330.40, 934.50). The
falling-edge ``tck`` registers lead chain 0, so no latch is needed between
them and the rising-edge ones, and the chain shifts its 677 registers in 676
cycles. Every other chain takes one cycle per register. A
full load of the longest chain takes 677 cycles (27.1 us at 25 MHz).

The project's scan shift simulation shifts a pattern through all 34 chains
in ``make signoff``. On run r38's netlists all 34 chains passed.

9. March Test through the Test Access Port
==========================================

The test access port follows IEEE 1149.1 and has no boundary-scan register.
Its identification code leaves the manufacturer field at zero. The march
test of all 14 macros is started and read through the MBIST instruction and
the 16-bit MBIST data register, as follows.

1. With ``clk_core`` running and ``rst_core_n`` and ``trst_n`` high, shift
   the MBIST instruction into the 4-bit instruction register and pass
   Update-IR.
2. Shift the MBIST register with its start bit (bit 0) at 1 and pass
   Update-DR. The start bit is updated on the falling ``tck`` edge, and its
   change from 0 to 1 starts the march. A start bit that is already 1 must
   first be written 0.
3. Wait for the march to end, or poll the done bit, which reads 0 while the
   march runs.
4. Capture and shift the MBIST register again. Bit 1 is done, and bits 15 to
   2 hold one fail bit per macro. Each update also writes the start bit, so
   a poll should shift 1 into bit 0 to leave it unchanged.

The march acts as a traffic reset for its whole length, and it leaves the
calendar invalid. The instruction codes are given in the Interface
Specification, section 8.2, and the register's bits, the march length and
the effect on traffic in section 8.3. The start and the result cross between
``tck`` and ``clk_core`` through two-stage synchronizers, which the Design
Specification, section 8.2, describes.

10. Hand-off Views
==================

Each level is handed off in its own folder, ``build/handoff/imw_slice/`` and
``build/handoff/imw_top/``, which ``make handoff`` writes from the signed-off
layouts as the last step of ``make signoff``. The files are listed below, with
``<level>`` standing for ``imw_slice`` or ``imw_top``. The slice names its
typical corner ``typ`` and the top ``typical``. The top's views refer to
``imw_slice`` as a cell, so a flat analysis needs both folders.

.. table:: Hand-off files of each level

   ==============  ======================================================  ======================================================
   View            File in ``build/handoff/<level>/``                      Contents
   ==============  ======================================================  ======================================================
   manifest        ``MANIFEST.txt``                                        every file with its size, SHA-256, corner, mode and
                                                                           the make stage that wrote it, and the commit
   layout          ``gds/<level>.gds``                                     GDS of the level, with the macros' and, at the top,
                                                                           the slices' layout
   abstract        ``lef/<level>.lef``                                     outline, signal pins, supply pins and obstructions
   timing          ``lib/<level>_slow.lib``, ``lib/<level>_typ.lib``,      Liberty at 1.08 V and 125 C, 1.2 V and 25 C, and
                   ``lib/<level>_fast.lib``                                1.32 V and -40 C
   netlist         ``netlist/<level>.v``                                   final netlist after scan, clock tree and routing
   parasitics      ``spef/<level>_slow.spef``, ``spef/<level>_typ.spef``,  the flow's extraction of the routed layout, at
                   ``spef/<level>_fast.spef``                              maximum RC (slow), typical RC and minimum RC (fast)
   constraints     ``sdc/<level>_func.sdc``, ``sdc/<level>_shift.sdc``,    the modes of the Design Specification, section 3.2
                   ``sdc/<level>_capture.sdc``
   hold reports    ``hold/signoff/<mode>/<corner>.rpt``                    sign-off's hold paths of ``func`` and ``shift`` at
                                                                           each corner
   hold, own       ``hold/flat/typical/``, ``hold/flat/timing/`` (top)     the project's typical-corner hold of each level and
                                                                           mode, and the flat design's three modes at the slow
                                                                           and fast corners
   load test       ``load/load_test.log`` (top)                            the integrator's load test below
   ==============  ======================================================  ======================================================

The fast Liberty takes the SRAMs' fast models, which the kit gives at
1.32 V and -55 C. Each SDC sources the sign-off command's clock-arrival
procedures (``/opt/signoff/sdc.tcl``), which set the port budgets against
the loaded layout's clock tree, so it is read after the netlist and its SPEF.
The Liberty files are the flow's timing views, with the semicolon that
OpenSTA leaves off the cell's area line added in the copy. The views of both
levels take the sign-off capacitance scale of their corner (1.12 slow, 1.0
typical and 0.88 fast), and the top is built and signed off on the slice's
scaled views. In release 1.0 the slice's views took the extracted
capacitance unscaled at every corner. The flat checks time the slices on the
scaled SPEF.

An integrator's load test reads the kit's technology and cell LEF, then
``imw_top.lef`` and ``imw_top_slow.lib``, in a fresh OpenROAD session. It
reads ``imw_top`` as a block of 5,272.32 x 1,073.52 um with 238 signal pins
(232 on Metal2 and 6 on Metal3), the ``VDD`` and ``VSS`` supply pins and one
obstruction on each layer from Metal1 to TopMetal2. The Liberty cell has the
same 238 signal pins by name and direction, seven clock pins and 297 timing
arc sets. In run r19 the session gave no warning. What the views do not
carry is listed below.

* The Liberty has no ``pg_pin``, so ``VDD`` and ``VSS`` are plain input pins.
* The views are written in ``func``, so ``scan_en``, ``test_mode`` and the
  scan inputs have no timing arc, and no view of ``shift`` exists. Section 8
  gives the scan timing.
* The top's ``min_clock_tree_path`` and ``max_clock_tree_path`` values do not
  describe its clock tree (in run r38's views ``clk_core`` reads
  1.61 ns and 1.30 ns at the slow corner, min above max). The latest sinks are the
  slices' clock pins, and the view's writer takes their latency at the pin
  without the latency that the slice view adds inside (2.073 ns in run r34),
  as the views' own latency report shows. The insertion delays of section 4
  apply instead.
* The load test reads the top's views only. The slice's views serve the
  top's own flow.

11. Open Items
==============

Release 1.0 was signed off by one ``make signoff`` from a clean checkout at
the release bars (run r18, README), release 1.1 by run r20 and release 1.2 by
run r33, and release 1.4 by run r40, which passed the sign-off command at
the release bars at both levels and every check across the hierarchy with
run r38's figures. Release 1.5 was signed off by run r42 in the same way,
and its antenna check on each final GDS found no gate over the kit's limit
of 200. The sign-off command's own antenna check cannot see the metal and
gates inside the SRAMs and slices, so that item stays open, with the
project's check in its place. Release 1.1 closed the release 1.0 item on supply shapes beyond the
top's south and north edges, because every supply shape lies inside the
outline (section 3). The items below remain for integration.

* The ``clk_core`` sinks of the five trees spread over 0.669 ns in run r38
  and 0.675 ns in run r42 (flat, slow corner), against 0.7 ns (section 4 gives the range of
  insertion).
* The scan inputs keep 209 ps of flat shift hold at the fast corner in run
  r38 (182 ps in run r42), against 50 ps of hold uncertainty, and the flat
  design keeps 38 ps in shift and capture (34 ps in run r42), so the chip's scan clock skew and scan input timing
  decide whether they hold (section 8).
* Neither level's sign-off checked metal density, so the chip's fill and
  density check must cover the block.
* The timing views carry no supply pins and no ``shift`` view, and the top's
  clock-tree-path values are not usable (section 10).
* A simulation that starts every register at a random value can fail
  ``test=spacing``, because configuration counters may then read random
  values after reset. The Design Specification, section 13.1, gives the
  traced cause.

The README lists the remaining weaknesses, which lie inside the block.
