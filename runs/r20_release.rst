===========================================
Run r20: Release 1.1, make signoff (clean)
===========================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``bf4fb78``, placed beside
the locked limits, with an empty build folder and an empty home, as the
release run of release 1.1. It rebuilt both levels from RTL to GDS, ran the
sign-off command at the release bars on each and then every check of the
project's own.

.. table:: Steps of make signoff, run r20

   ================================================  ===========  ==========================================
   Step                                              Time (s)     Verdict
   ================================================  ===========  ==========================================
   slice: RTL to GDS and views                       3,766        passed
   top: RTL to GDS and hand-off views                3,616        passed
   top: flat hold in shift and capture, fast         135          passed, +0.034 ns in both modes
   slice: sign-off, release bars                     (parallel)   SIGNOFF PASS imw_slice, 30 checks
   power sources in the configuration                7            passed, block unchanged
   top: sign-off, release bars                       857          SIGNOFF PASS imw_top, 31 checks
   hold reports                                      0            passed
   scan shift, slice                                 35           passed, 7 chains
   scan shift, whole design                          160          passed, 34 chains
   four-state reset simulation                       5            passed
   floorplan checks, slice and top                   13           passed
   supply inside the top's outline                   9            passed
   supply check on the release 1.0 rows              10           failed on its bad input, as it must
   checks across the hierarchy                       1,243        passed, flat hold +0.034 ns at fast
   records, hand-off package                         22           passed, both folders complete
   ================================================  ===========  ==========================================

The verdicts::

    SIGNOFF PASS imw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS imw_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars ``lock`` compared both limits files with the locked
copies, the testbench and the reference model and passed, ``goals`` judged
the outline goals and the throughput goals and passed, and ``record``
compared the main figures with ``runs/signoff.csv`` and passed.

2. Repeatability
================

The slice came out exactly as in run r19: its final DEF, netlist, LEF and
timing views are byte for byte the same. The top did not. Its clock tree
stage read a few gated nets' sink wire lengths differently in the second
decimal (473.88 um in run r19, 473.84 um here), and everything after it
differs slightly (legalized HPWL 985,593.1 um against 985,588.3 um, other
antenna diodes). The cause inside the tree builder was not traced. Run r20's
top figures are therefore its own: setup +0.880 ns and hold +0.058 ns at
sign-off (run r19: +0.841 ns and +0.050 ns), 55.61 mW, IR drop 0.415% at
worst.

3. What was not checked
=======================

The run took 2 h 45 and passed 17 of 17 steps. Metal density was not checked, and the kit's extra DRC rules were
not run, because the release bars leave them out above 10,000 cells.
