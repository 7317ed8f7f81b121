==================================================
Run r16: Both Levels from a Clean Checkout, Passed
==================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``2e53700`` with an empty
build folder and an empty home, while other work shared the machine. It
built the slice and the top from RTL to GDS and hand-off views, ran sign-off
at both levels, checked and kept the ``[power]`` sources, wrote the hold
summary and ran every own check. It took 2 h 38 in all.

.. table:: Steps of make signoff

   ======================================  ===========  ============================================
   Step                                    Time (s)     Verdict
   ======================================  ===========  ============================================
   slice: RTL to GDS and views             2,887        passed
   top: RTL to GDS and hand-off views      2,938        passed
   slice: sign-off                         (parallel)   SIGNOFF PASS imw_slice, 28 checks
   power sources in the configuration      5            passed, block unchanged
   top: sign-off                           1,697        SIGNOFF PASS imw_top, 30 checks
   hold reports                            0            passed
   scan shift, slice                       38           passed, 7 chains
   scan shift, whole design                229          passed, 34 chains
   four-state reset simulation             7            passed
   floorplan checks, slice and top         11           passed
   checks across the hierarchy             1,374        passed
   ======================================  ===========  ============================================

The verdicts::

    SIGNOFF PASS imw_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS imw_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FLAT CHECKS PASSED: flat-timing typical-hold clock-trees hold-share floorplan-figures
    12 passed, 0 failed

``lock`` is not applicable because a clean clone holds only the project's
copies of the limits. ``record`` passed at both levels: every main figure
lies within 2% of ``runs/signoff.csv``.

2. Figures
==========

The layouts came out the same as those of runs r14 and r15, built in a
working folder from the same flow: every figure below equals its r14 or r15
value, and the hold summary differs from r15's only in its title.

.. table:: Figures of run r16

   ==============================  ====================  ====================
   Figure                          imw_slice             imw_top
   ==============================  ====================  ====================
   setup, func slow (ns)           +0.081                +0.826
   hold, worst mode and corner     +0.025 (fast)         +0.051 (shift fast)
   IR drop                         0.125%                0.405%
   placed cells                    26,696                21,358
   hold cells, share of area       1.32%                 2.79%
   DRC markers, LVS                0, clean              0, clean
   mutants caught, all / control   96.7% / 95.0%         93.3% / 95.0%
   ==============================  ====================  ====================

Own checks across the hierarchy::

    flat  func   fast   hold WNS 0.015    flat  shift  fast  hold WNS 0.005
    flat  func   slow   setup WNS 0.608   flat  capture fast hold WNS 0.015
    clk_core insertion 3.191 ns (limit 5.1)  PASS
    clk_core spread    0.642 ns (limit 0.7)  PASS
    clk_rx0..3 skew 0.069 ns, clk_fab skew 0.087 ns (limit 0.5)

3. Open after this Run
======================

* The top's mutant survivors 19, 26 and 99 and the slice's 0 and 109 stood
  in this run. Slice mutant 109 (the saturating event count) gets a test
  after this run (``test=config_starve``). The other four change no port in
  any cycle, as the Design Specification, section 13.2, sets out.
* The flat shift hold at the fast corner keeps only 5 ps (slice1_scan_in[0]
  into ``u_slice1/rx_ready``).
* Calendar 0's clock pin leads the register mean by 0.466 ns, outside the
  plan's 0.2 to 0.4 ns. This is reported and not a limit.
