=====================================
Run r18: Release 1.0, make signoff
=====================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``9ded884``, placed beside
the locked limits, with an empty build folder and an empty home. Against run
r17 this commit changes no RTL, constraint or layout stage. It runs the
sign-off command at the release bars (``signoff run --release``) at both
levels, copies the outline goals into the limits, holds every macro clock
pin to a lead of 0.2 to 0.5 ns in the clock check, extends
``test=config_starve`` to three pending events and a fourth that is lost,
and adds three steps: the records of placed instances and margins, and the
hand-off package. The run took 2 h 19 in all.

.. table:: Steps of make signoff

   ======================================  ===========  ==============================================
   Step                                    Time (s)     Verdict
   ======================================  ===========  ==============================================
   slice: RTL to GDS and views             2,992        passed
   top: RTL to GDS and hand-off views      3,126        passed
   slice: sign-off, release bars           (parallel)   SIGNOFF PASS imw_slice, 30 checks
   power sources in the configuration      5            passed, block unchanged
   top: sign-off, release bars             804          SIGNOFF PASS imw_top, 31 checks
   hold reports                            1            passed
   scan shift, slice                       22           passed, 7 chains
   scan shift, whole design                181          passed, 34 chains
   four-state reset simulation             6            passed
   floorplan checks, slice and top         9            passed
   checks across the hierarchy             1,179        passed
   records                                 7            passed
   hand-off package                        33           passed, both folders complete
   ======================================  ===========  ==============================================

The verdicts::

    SIGNOFF PASS imw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS imw_top: 31 passed; not applicable: frozen, rebuilt, faults
    FLAT CHECKS PASSED: flat-timing typical-hold clock-trees hold-share floorplan-figures
    check: build/handoff/imw_slice complete, 24 files
    check: build/handoff/imw_top complete, 43 files
    14 passed, 0 failed

At the release bars ``lock`` compared both limits files with the locked
copies and passed, ``goals`` judged the outline goals (slice 1,215,379 of
1,216,000 um2, top 5,835,139 of 5,836,000 um2) and passed, and the mutation
scores count the design's own bench alone, as the project has no other. The
command left out the kit's extra DRC rules, which it runs at a release only
below 10,000 cells.

2. Figures
==========

The final databases and netlists of both levels equal run r17's: the slice's
``6_final.odb`` byte for byte, the top's netlist and LEF byte for byte, and
every layout figure of both sign-off reports. The layout pictures in this
folder, drawn again from run r18, are byte for byte the same. Only the bench
time differs.

.. table:: Figures of run r18

   ==============================  ====================  ====================
   Figure                          imw_slice             imw_top
   ==============================  ====================  ====================
   setup, func slow (ns)           +0.081                +0.826
   hold, worst mode and corner     +0.025 (fast)         +0.051 (shift fast)
   IR drop                         0.125%                0.405%
   synthesized / placed cells      17,826 / 26,696       12,348 / 21,358
   hold cells, share of area       1.32%                 2.79%
   DRC markers, LVS                0, clean              0, clean
   mutants caught, all / control   96.7% / 100%          93.3% / 95.0%
   lines / branches covered        98.5% / 97.8%         98.7% / 97.6%
   bench runs together (s)         34.6                  35.5
   ==============================  ====================  ====================

Own checks across the hierarchy::

    flat  func   slow   setup WNS 0.608
    flat  shift  fast   hold WNS 0.005    slice1_scan_in[0] -> u_slice1/rx_ready
    flat  capture fast  hold WNS 0.015    bank1_bist_write_data[0] -> A_BIST_DIN[29], slices 0 and 1
    typical corner, every level and mode: hold WNS 0.057 or more
    clk_core insertion 3.191 ns, spread 0.642 ns, macro leads 0.236 to 0.477 ns
    clk_rx0..3 skew 0.069 ns, clk_fab skew 0.087 ns

``runs/r18_hold_signoff.txt`` and ``runs/r18_instance_kinds.txt`` are the
run's own records, kept under these names since release 1.1 writes its own.
``runs/r18_margins.txt`` was written again from the run's reports by the
next commit's ``margins.py``, which drops a repeated list of shift paths.
Its figures are unchanged.

3. Bad inputs on the release layouts
====================================

After the run, in the same clone, ``make clock-trees-bad`` missed on
insertion and spread with slice 0's tree slowed and on calendar 0's lead
with its tap slowed (-0.300 ns), ``make handoff-check-bad`` failed the
package with a file removed, a file unlisted and a file emptied, and
``make handoff-load-bad`` failed the load test on the top's LEF without
``rst_fab_n``, as each must.

4. What was not checked
=======================

Both manifests mark the working tree as changed, because ``make signoff``
rewrites ``runs/hold_signoff.txt`` before the package is written. No file
that builds the package was changed. The next commit leaves ``runs/`` out of
that test. Metal density was not checked, and the kit's extra DRC rules were
not run. The top's Liberty clock-tree-path values are not usable, and the
slice's views carry unscaled capacitance (README, known weaknesses).
