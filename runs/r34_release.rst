=====================================================
Run r34: Release 1.3, Resets, Credits and Realignment
=====================================================

1. Runs
=======

Release 1.3 mends five RTL defects, each with a test that fails on the RTL of
release 1.2 (commit ``5d5a1bf``) and passes after the mend, and lays both
levels out again. Run r34 is its working build, in which the slice was built
three times. The table lists the builds and checks of the run.

.. table:: Builds and checks of run r34

   =========================  =========  ==============================================================
   Step                       Commit     Reached
   =========================  =========  ==============================================================
   slice, first build         8bedbb6    every stage; the outline followed the new area (1,126.56 um
                                         slice, 5,287.20 um top); stopped, top stopped at its tree
   slice, second build        3825298    every stage on the release 1.2 outline; sign-off setup -0.118 ns
                                         (func, slow); top stopped at its tree
   slice, third build         05834b9    from the routed shift repair on; sign-off setup +0.165 ns
   both levels, empty build   05834b9    on a new machine of the same kind: the slice came out with the
                                         third build's figures, SIGNOFF PASS at the release bars; the
                                         top's sign-off failed ``clocks`` (153.1 ps against 150 ps)
   top, routed ECO again      f399cae    from the routed ECO on, with clock buffers sized up; the slice
                                         rebuilt from its ECO with a byte-identical GDS
   sign-off, both levels      f399cae    SIGNOFF PASS imw_slice (30 checks), SIGNOFF PASS imw_top (31
                                         checks), release bars
   own checks                 f399cae    every step of ``make signoff`` after sign-off passed but the
                                         checks across the hierarchy: ``clk_core`` spread 0.941 ns
   =========================  =========  ==============================================================

Run r35, ``make signoff`` in a fresh clone of ``2b7d32e`` beside the locked
limits, was stopped by hand during its slice build, once the top's sign-off
of the working build had failed on clock slew, which that commit would have
failed too.

Run r36, ``make signoff`` in a fresh clone of ``f399cae`` beside the locked
limits, with an empty build folder and an empty home, ran all 18 steps in
7,314 s. It gave ``SIGNOFF PASS imw_slice`` (30 checks) and ``SIGNOFF PASS
imw_top`` (31 checks) at the release bars with the working build's figures,
and its final DEF of each level is byte-identical to run r34's. 17 steps
passed; the checks across the hierarchy failed on the ``clk_core`` spread,
0.941 ns against 0.7 ns, as in run r34.

2. Defects and Tests
====================

Each test was run on the RTL of release 1.2 with the new testbench, and on
the mended RTL. The sign-off runs list twelve entries, so the four new tests
run after the tests closest to them (Design Specification, section 13.1).

.. table:: Tests of the five mends

   =====================================  ================================================================  ===========
   Defect and test                        Release 1.2 RTL                                                   Mended RTL
   =====================================  ================================================================  ===========
   K counter after a realignment,         ``CREDITS`` reads 0x9b against 151 (0x97) free buffers, then      BENCH PASS
   ``test=credit_realign``                "copy sent without credit (pulses 945, copies 945)"
   removed copy sent after a second       "copy in slot 0 right after a realignment", then "data copy of    BENCH PASS
   frame start, ``test=realign_twice``    class 2 in slot 0 not allowed by the calendar"
   cut cells counted twice,               ``DROPS_0_0`` reads 8 against 1 after cuts by a first word,       BENCH PASS
   ``test=cut_cells``                     9 against 1 after cuts by ``rst_rxN_n``
   march started by a core reset,         "rx0_ready low 2006 ns after the core reset ended" on every       BENCH PASS
   ``test=march_core_reset``              port, and the shadow calendar overwritten
   foreign resets clearing registers,     the crossing check lists 4 crossings at the slice and 12 at the   PASS
   sign-off crossing check                top with no entry (``runs/r34_crossings.txt``)
   =====================================  ================================================================  ===========

The crossing check ran with each reset entry limited to its own clock's
reset synchronizers, on the slice's placed database and the top's floorplan
database of each RTL, with ``signoff run --only crossings``. On the release
1.2 RTL it lists ``rst_core_n`` to ``u_rx_reset`` (``clk_rx``) and
``rst_rx_n`` to ``u_port_reset`` (``clk_core``) in the slice, and
``rst_core_n`` and ``top_hold`` to ``u_egress_fab_reset`` (``clk_fab``) and
``rst_fab_n`` to ``u_egress_core_reset`` (``clk_core``) at the top. The
top's list also held ``trst_n`` to ``u_tap.u_trst_sync``, because the entry
then named ``u_tck_reset``, which synthesis merges with it; the entry now
names the merged synchronizer. The top's floorplan netlist has no scan
chains yet, so its ``shift`` mode was searched and failed there; the final
netlist's ``shift`` mode only shifts chains and is not searched.

The release 1.2 RTL and the new testbench were also run on every existing
test before the reset-timing changes of the bench. With the mended RTL, the
existing checks of ``rst_core_n`` failed only where they encoded the old,
immediate reset: ``rxN_ready`` high on the first three ``clk_rxN`` edges
after the fall, and a copy ending whole with its last beat launched on the
first or second ``clk_fab`` edge. Those checks now follow the Interface
Specification, section 3.2. A check made one edge later than the mended RTL
(a three-stage synchronizer into the port and fabric sides) failed them, in
a copy of the tree.

Verilator 5.046 raises no edge when a class writes one element of an
interface array, so the port resets were seen by the design's asynchronous
reset pins only at the next clock evaluation. With the mended RTL, whose port
reset reaches its synchronizer directly, ``test=reset_port`` then failed on
"rx0_ready high while the logic behind port 0 is in reset"; in release 1.2
the reset passed through a gate that the core clock evaluated first. The
bench's port resets are now scalar pins.

3. Protocol Model
=================

The cell protocol model marks every copy prepared before a frame start as
removed and stops when such a copy is sent. With two fabric buffers and the
head left to its tag at slot 0 (bad variant ``realign_tag_only``), Rumur
found the two-realignment trace: an alignment, two copies prepared, a frame
start, slot 0 dropping the first, a second frame start, and the new slot 0
sending the second. With the mend, ``cell_protocol_realign`` passes (74,672
states, 2 s), and so do the other runs and bad variants of ``make model``.

4. Layout
=========

The slice's core width followed the synthesized area, and the top strip
grows with the top's logic, so the first slice build moved the outline. The
outline of releases 1.1 and 1.2 is now fixed in the flow (Design
Specification, sections 9.2 and 9.7), and the slice starts at 52.2%.

The second slice build failed sign-off setup at the slow corner by
0.118 ns (``slice_id[0]`` to ``u_cell_writer.u_head_gate``) and 0.110 ns
(``inner_grant[3]`` to ``outer_grant[3]``). The routed shift repair, which
times ``shift`` alone, had put ``sg13g2_dlygate4sd3_1`` cells of about
0.6 ns on both port nets. The third build holds the nets of the ``clk_core``
inputs with tight budgets out of that repair. Holding every mission input
out left ``rx_data`` with no repair point (shift hold -0.196 ns at the word
registers), so the port inputs keep theirs.

The top's first sign-off on the rebuilt layouts failed ``clocks``: 153.1 ps
at the typical corner on the clock pin of ``fab_data[12]`` against 150 ps,
and ``fab_ctrl[2]`` at 150.1 ps. The ``clk_fab`` tree buffer
``clkbuf_5_4_0_clk_fab`` (``sg13g2_buf_4``) drives seven sinks spread over
540 um, from the ``fab_data`` registers at the south edge to the egress
FIFO's read pointer, and ``repair_design`` leaves clock nets alone. The
routed ECO now sizes up the buffer of each clock net whose register or slice
clock pin slews over 0.20 ns at its slow corner (231 ps there for 153 ps at
sign-off's typical corner). It sized up three buffers to ``sg13g2_buf_8``
(``clkbuf_5_4_0_clk_fab``, ``clkbuf_5_6_0_clk_fab`` and
``clock_branch_u_slice2_8``), and ``clocks`` passed with 115.8 ps worst. The
flat hold gate read +0.038 ns before this ECO and +0.028 ns after it.

.. table:: Layouts of run r34 at ``f399cae``

   ========================================  ==================  ==================
   Figure                                    Slice               Top
   ========================================  ==================  ==================
   setup, slow corner (sign-off)             +0.165 ns           +0.598 ns
   hold, fast corner (sign-off)              +0.056 ns           +0.065 ns
   power, typical corner (sign-off)          7.717 mW            43.107 mW
   clock power, own split                    1.872 mW            2.833 mW
   cell area (sign-off)                      423,223 um2         401,888 um2
   placed standard cells                     22,985              19,049
   hold cells                                337 (1.30%)         1,499 (6.09%)
   static IR drop (sign-off)                 0.129%              0.356%
   ========================================  ==================  ==================

The checks across the hierarchy read, at the slow corner unless named::

    flat       func    fast        3.337       0.000      0.028       0.000  PASS
    flat       shift   fast        6.030       0.000      0.028       0.000  PASS
    flat       capture fast        6.030       0.000      0.028       0.000  PASS
    flat       func    typ         2.937       0.000      0.027       0.000  PASS
    top             3813       2      3.530      4.087      3.829      0.557       0.534
    u_slice0        3444       4      3.181      3.711      3.466      0.529       0.514
    all five       17589      18      3.146      4.087      3.528      0.941       0.926
    clk_core insertion 4.087 ns (limit 5.1)  PASS
    clk_core spread    0.941 ns (limit 0.7)  MISS

The columns of the tree rows are registers, macros, earliest, latest,
register mean, spread and register spread. At the top's clock-tree stage the
slices' clock pins were estimated at 1.93 ns and the top's register mean
reached 3.784 ns against a target of 3.753 ns, after a chain of 13
``sg13g2_buf_1``; on the routed ECO's extraction the pins came at 1.642 to
1.674 ns and the register mean at 3.909 ns. The routed trim lines the four
slice pins up with each other only.

5. Not Run or Open
==================

* The ``clk_core`` spread of the five trees, 0.941 ns against 0.7 ns, and
  the top's hold cells, 6.09% against 3.0%, stand in ``signoff/pending``.
  No remedy for the spread was tried in this run.
* Flat hold is +0.028 ns at the fast corner and +0.027 ns at the typical
  corner, on ``u_slice1/inner_beat_ctrl[1]`` to the top's ``west_ctrl[1]``,
  a path from a slice to the top that the spread's offset shortens.
* The hold-cell breakdown by cause was not read again on this run's layout.
* The testbench's sign-off runs took 42 s together at the top, over the
  sign-off command's 40 s guide.
