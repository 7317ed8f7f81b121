==========================================================
Run r13: Top from a Clean Checkout, First make signoff
==========================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``029c276`` with an empty
build folder, on a machine shared with other runs. It built the slice (run
r12) and the top from RTL to GDS, ran sign-off at both levels, wrote the hold
summaries and ran the project's own checks. The whole run took about 2 h 30.

.. table:: Steps of make signoff

   ======================================  ===========  ===============================================
   Step                                    Time (s)     Verdict
   ======================================  ===========  ===============================================
   slice: RTL to GDS and views             3,069        passed
   top: RTL to GDS and hand-off views      2,627        passed
   slice: sign-off                         (parallel)   SIGNOFF FAIL: crossings, record; open: electrical
   power sources in the configuration      7            failed (the block was empty), then written
   top: sign-off                           2,111        SIGNOFF FAIL, see below
   hold reports                            0            passed
   scan shift, slice and whole design      246          passed
   four-state reset simulation             7            passed
   floorplan checks, slice and top         12           passed
   checks across the hierarchy             1,030        failed: flat-timing, typical-hold, clock-trees
   ======================================  ===========  ===============================================

2. Top Sign-off
===============

The top's verdict::

    SIGNOFF FAIL imw_top (not signed off): 21 passed; failed: gatesim, crossings,
    clocks; open: routing, drc, lvs, slack, levels, record

Gatesim, crossings and clocks failed only because their pending rows had
nothing left to hold: the assertion fix, the slice chain order and the port
clock chains closed them. The open items were these::

    slack    hold/func/fast_1p32V_m40C: -0.078639 ns, scan_lockup_0_1/Q to
             fab_data[3]$_DFF_PN0_/SCD; 1 of 8362 endpoints
    routing  rules/Metal_Spacing/Metal2: 5, rst_rx1_n at 2213.735 1072.440 um,
             rx1_data[14], rx1_data[5] and 2 more
    drc      rule/M2.b: 5, at the same north pin tips
    lvs      macro/RM_IHPSG13_1P_256x16_c2_bm_bist: 2 faults at the macro's edge:
             a wire touches its inner Metal1 at (2846.24, 911.09), (2589.44, 911.09)
    levels   imw_slice: its report says FAIL
    record   runs/signoff.csv has no row for imw_top

.. table:: Top figures

   ==============================  ===================
   Figure                          r13
   ==============================  ===================
   die (um)                        5,435.52 x 1,073.52
   setup, func slow (ns)           +0.831
   hold, func fast (ns)            -0.079
   hold, shift fast (ns)           +0.017
   clk_core latency (ns)           3.126
   IR drop (54 strap-end sources)  0.404%
   power (mW)                      55.9
   placed cells, top only          21,333
   synthesized cells, all levels   83,444
   hold cells, top                 2.72%
   DRC markers                     5
   ==============================  ===================

3. Own Checks
=============

Flat timing across the hierarchy met every grant and offer budget at all four
placements, with at least 4.0 ns of setup and 0.18 ns of hold. It missed hold
on two paths::

    flat func  slow  -0.040  scan_lockup_0_1 -> fab_data[3]            (as sign-off)
    flat func  fast  -0.098  scan_lockup_0_1 -> fab_data[3]
    flat shift fast  -0.018  slice1_scan_in[0] -> u_slice1/rx_ready

Flat shift hold at the slow corner was +0.035 ns, against -1.032 ns before
the port clock chains. The clock check measured the five trees flat::

    all five       17514      18      2.480      3.192      2.958      0.712       0.559
    clk_core insertion 3.192 ns (limit 5.1)  PASS
    clk_core spread    0.712 ns (limit 0.7)  MISS

The end slices' trees started 0.2 ns ahead of the inner slices', because
their longer branches, balanced at placement estimates, came out faster once
routed. Port and fabric domain skew was 0.069 to 0.083 ns.

4. Fixes that Followed
======================

* North pins 0.20 um wide, as the south pins already were (routing, DRC).
* Rows under the calendars stop at their halos: the lower rail of the row
  below each calendar lay over the macro's own Metal1 (LVS).
* The top's repair stage repairs mission-mode hold on the routed wires
  (slack), and balances the slices' clock pins again on them (spread).
* The slice was signed off (run r14), which the top's levels check needs.

5. Not Checked
==============

The capture view was not part of this commit's checks. The flat misses above
are from the project's scripts on sign-off's parasitics.
