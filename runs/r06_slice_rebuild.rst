===================================================
Run r06: Slice Rebuilt with Tie Cells and Chain Ends
===================================================

1. Cause
========

Two faults found on the layout of run r05 changed the slice's inputs.

* The top's placement (run r04) showed slice chain 6 ending on a port-clock
  register, timed against ``clk_core`` at the top (-5.298 ns).
* The project's utilization check measured 55.6% at the start of placement,
  against the 52% planned, because ``repair_tie_fanout`` adds one tie cell per
  tied reset pin (3,585 cells, about 26,000 um2) after the core had been
  sized.

2. Fix
======

The chain order now takes the port-clock registers first, so every chain
ends on a core-clock register. The floorplan counts one tie cell per tied
pin when it sizes the core. The slice was rebuilt from synthesis with
``make -f flow/Makefile.slice slice-all``.

3. Results
==========

The figures are the flow's own reports and the project's checks
(``make hold-share floorplan-figures``) on the rebuilt slice::

    die 1227.84 x 990.36 um, core 1217.28 x 975.24 um
    cell area 404439 um2 (scan flops), free core 778044 um2, utilization 52.0%
    func extracted               slow  setup   0.040 ns  hold   0.211 ns
    func extracted               fast  setup   0.824 ns  hold   0.052 ns
    hold buffers and delay cells: 408 cells, 6662 um2 of 481456 um2 standard cells (1.38%)

.. table:: Before and after

   ==============================  ==============  ==============
   Figure                          r05             r06
   ==============================  ==============  ==============
   die width (um)                  1,175.52        1,227.84
   utilization at start            55.6%           51.98%
   slow setup, flow (ns)           +0.362          +0.040
   fast hold, flow (ns)            +0.050          +0.052
   detailed route violations       0               0
   hold cells, share of area       1.20%           1.38%
   ==============================  ==============  ==============

Setup at the slow corner lost 0.32 ns on the wider core.

4. Sign-off
===========

``signoff run signoff/imw_slice.toml --record`` judged this layout and wrote
``runs/signoff.csv``. It passed 27 checks and failed one::

    FAIL  electrical   17 of 19 items passed, 269 s
          fail slew/func/slow_1p08V_125C: 5 pins over; worst
          u_bank0.u_macro/A_DIN[11] 0.7617 ns (at most 0.5952)
    SIGNOFF FAIL imw_slice (not signed off): 27 passed; failed: electrical

Its figures: setup +0.004 ns (func, slow), hold +0.049 ns (shift, fast),
``clk_core`` latency 1.544 ns, clock skew 0.603 ns, port skew 0.424 ns, IR drop
0.057%, DRC 0 markers, LVS clean, gatesim, equivalence, crossings, mutants
and coverage passed, 26,593 placed cells, 9.89 mW. The five slew misses are
bank 0 data inputs driven across the core by the shared write-data
register, and need an electrical repair stage on the routed slice. This
layout still has the chain order of run r06, so the slice must be routed
again before the top is built on it.
