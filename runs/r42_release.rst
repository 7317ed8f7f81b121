======================================================
Run r42: Release 1.5, SRAM Input Diodes and Two Checks
======================================================

1. Runs
=======

Release 1.4 (run r40, commit ``f3ad02e``) passed sign-off at both levels,
but its slice's GDS broke the kit's antenna rule on an SRAM address net,
which the sign-off's antenna check does not see, and a register that loses
its reset to zero passed every CI step. Release 1.5 gives each SRAM input
that logic drives a diode at both levels, adds a buffer level to the top's
clock trees where a tree buffer drives more than the fanout limit, and adds
two project checks. The RTL and testbench are release 1.4's. All four runs
ran on this machine, with 4 threads for each KLayout antenna run.

.. table:: Runs r41 to r44

   ============================  =========  ==============================================================
   Run                           Commit     Reached
   ============================  =========  ==============================================================
   r41: ``make signoff``, fresh  b0e8d42    SRAM input diodes at both levels; ``SIGNOFF PASS imw_slice``;
   clone                                    ``SIGNOFF FAIL imw_top`` on ``electrical``: the ``tck`` tree's
                                            root drove 16 pins against the limit of 8 in every mode and
                                            corner; 17 of 18 steps passed
   r42: ``make signoff``, fresh  98b8b2f    tree fanout repair at the top, the starts and antenna checks
   clone                                    in the run; all 21 steps passed; SIGNOFF PASS at both levels
                                            at the release bars; no gate over the antenna limit
   r43: ``make slice-all``,      0cbb16a    release 1.4's slice rebuilt (final DEF and netlist of the
   fresh clone                              same SHA-256 as run r40's) for the antenna check to read
   r44: ``make signoff``, fresh  7282e80    all 21 steps passed; final DEFs and netlists of the same
   clone                                    SHA-256 as run r42's; SIGNOFF PASS at both levels
   ============================  =========  ==============================================================

2. SRAM Input Diodes
====================

Each SRAM pin's LEF gives the cumulative area ratio of the wire inside the
macro, from the pin to its gates: up to 82 for an address pin of the
two-port residue macro, 70 for a bank's, and at most 24 for any other input.
The router's check adds none of it to the metal that it lays, so a net it
passes can exceed the limit of 200 on the GDS. The global-route stage of
each level now puts an ``sg13g2_antennanp`` just outside the macro's halo,
on the edge that the pin lies on, on every SRAM input that logic drives
(``flow/scripts/sram_diodes.tcl``), before the first global route. Inputs
that a tie cell drives (the byte masks and ``A_DLY``) take none.

.. table:: Antenna diodes of run r42

   ======================================  =========  =======
   Diodes                                  Slice      Top
   ======================================  =========  =======
   on driven SRAM inputs                   377        114
   tied SRAM inputs left without           371        66
   slice input ports                       130        --
   beside slice pins at the top            --         585
   from the router's repair                36         30
   all antenna diodes in the final layout  543        729
   ======================================  =========  =======

The 2,227 um2 that the slice gained (cell area 423,223 to 425,448 um2) are
mostly the 377 new diodes (2,050 um2). The slice's setup margin fell from
+0.165 to +0.087 ns on the same path as before, the grant feedthrough
``inner_grant[1]`` to ``outer_grant[1]``, whose port budgets leave 20% of
the period across the slice; the path's new wiring was not examined
further.

3. Top Tree Fanout
==================

With the slice's new layout, the tree builder built the 67-sink ``tck``
tree at the top without its branch buffers, and its root drove all 16 leaf
buffers: run r41's top sign-off failed ``electrical`` on
``clkbuf_0_tck/X`` (16 against 8) in both modes and at all three corners,
and the CTS stage's own report had shown it. The top's CTS stage now
splits the loads of any tree buffer over the limit into groups of at most 8
in order along their wider spread, each under a new ``sg13g2_buf_4`` at its
centre; the ``tck`` and ``clk_fab`` chains are sized afterwards. In run r42
it added two buffers under the ``tck`` root, and sign-off's ``electrical``
passed 19 of 19 items.

4. Antenna Ratios on the GDS
============================

``make antenna-slice`` and ``make antenna-top`` write a copy of the kit's
antenna deck into the build folder, edited so that a diode or driver
protects a gate only from the layer that joins them, run it on the final
GDS, with everything inside the SRAMs and the slices, and list each gate
that it reports. Excerpts:

.. table:: Strict antenna check, gates over the limit of 200

   ==============================  =======  ======================================================
   Layout                          Time     Gates reported
   ==============================  =======  ======================================================
   r43 slice (release 1.4 layout)  257 s    6: two in bank 1 beside its address pins at 245.8
                                            from Metal3; two at 206.9 from Metal4 at
                                            (186.96, 202.86) and (186.96, 204.67); two at 202.6
                                            from Metal3 at (326.01, 806.18) and (327.37, 808.07)
   r41 slice                       233 s    none
   r41 top (not signed off)        449 s    none
   r42 slice                       230 s    none
   r42 top                         572 s    none
   ==============================  =======  ======================================================

Run r43's worst gates lie at (389.75, 875.22) and (389.75, 877.03), inside
bank 1 (``u_bank1.u_macro``, placed R0 at (15.36, 831.60)), a few
micrometres from its ``A_ADDR[7]`` pin at (392.71, 831.73) on net
``net11749``. The run r43 line was taken with the check as committed now;
its first run, with a tier that let ratios up to 220 stand, listed the same
six gates. The runs of r42 were made with that tier in place and reported
no item at all. The sign-off's own antenna check passed release 1.4's slice
(run r40) and passed both levels of run r42.

5. Testbench From All-Ones and Random Starts
============================================

``make bench-starts`` ran in run r42: all 12 testbench runs passed from all
ones and from random starts with seeds 11 and 23 (36 runs, 31 s). In CI,
``make bench-starts-bad`` applies ``tests/cases/class_queues_full_unreset.txt``
(the class queues' full flag without its reset) and all 12 runs from all
ones fail, each with copies never sent; the same case failed all 36 runs
when the random starts were included. Of seeds 1 to 8 on ``test=spacing``
alone, seed 4 fails, for the simulator effect traced in release 1.1.

6. Clean Rebuild
================

Run r42 ran ``make signoff`` in a fresh clone of commit ``98b8b2f`` beside
the locked limits, with an empty build folder and an empty home. It started
at 19:35 and ended at 20:37 with exit status 0 and all 21 steps passed: the
slice's RTL to GDS and views (978 s), the top's RTL to GDS and hand-off
views (1,424 s), the flat shift and capture hold, both sign-offs at the
release bars (``SIGNOFF PASS imw_slice``, 30 checks; ``SIGNOFF PASS
imw_top``, 31 checks, 431 s), both antenna checks, the hold reports, the
scan shift of the slice and of all 34 chains, the four-state reset
simulation, the testbench from all-ones and random starts, both floorplan
checks, the supply check and its bad-input run, the build comparison's
bad-input run, the checks across the hierarchy, the records and the
hand-off package. The records are ``r42_hold_signoff.txt``,
``r42_hold_causes.txt``, ``r42_instance_kinds.txt``, ``r42_margins.txt``
and ``r42_power_kinds.txt`` in this folder, and the routed layouts are
pictured in ``imw_slice_r42_final.png`` and ``imw_top_r42_final.png``.

.. table:: Final DEF and netlist digests of run r42

   ==========================  ================
   File                        SHA-256
   ==========================  ================
   ``imw_slice/6_final.def``   592637d880a7fa46
   ``imw_slice/6_final.v``     156c3ee5349075ab
   ``imw_top/6_final.def``     e72e1f9ddaaa1a51
   ``imw_top/6_final.v``       c1f2462ccec5f316
   ==========================  ================

Commit ``7282e80`` differs from ``98b8b2f`` in documents, records, the
pending list and the antenna check's report, which no longer lets a ratio
up to 220 stand; the flow scripts and RTL are the same. Run r44 ran ``make
signoff`` in a fresh clone of ``7282e80`` in the same way, with the
``antenna_inside_macros`` row in ``signoff/pending``. It started at 21:08
and ended at 22:14 with exit status 0 and all 21 steps passed, beside a
local CI run for part of the time: ``SIGNOFF PASS imw_slice`` (30 checks)
and ``SIGNOFF PASS imw_top`` (31 checks) at the release bars, and no
antenna item at either level (273 s and 600 s). Its four final DEF and
netlist files have the SHA-256 digests of run r42's above, and its five
records equal run r42's line for line apart from their heading line.

7. Not Run or Open
==================

* The sign-off's antenna check cannot see inside the macros; the item
  stands in ``signoff/pending`` with a reason that starts with 'tool:', and
  the project's check stands in for it.
* The antenna check names no instance or net; a gate is found from its
  coordinates.
* The diodes on the tied SRAM inputs were left out on the argument of
  section 2 and the check's result, not on a measured bound for each net.
* The slice's setup margin of +0.087 ns and the spread of 0.675 ns (0.025 ns
  under the limit) are smaller than release 1.4's; neither cause was traced.
* ``make antenna-top`` reads the top's GDS for about ten minutes at 4
  threads; it is not in CI, which builds no GDS.
