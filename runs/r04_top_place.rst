===================================
Run r04: Top Placement on the Slice
===================================

1. Run
======

The top flow (``make top-place``, 4 threads) synthesized the top with the
slice as a black box (12,837 cells, 4,052 flops), wrote the slice's LEF and a
Liberty view per corner from the placed slice of run r02, and placed the top
in about 2 min 45 s.

2. Results
==========

The outline is 5,520.00 x 1,020.60 um (5.4:1): two 24.96 um end pockets, four
slices of 1,175.52 x 990.36 um with 30.24 um channels, a 707.52 um top strip
and a 30.24 um north band. The top's own cells fill the strip to 60.5%.
Six top chains of at most 676 flops were stitched.

The top's own registers meet setup at the slow corner with ideal clocks
(clk_core +0.398 ns, clk_fab +1.096 ns). The worst path is not the top's::

    Endpoint: slice1_scan_out[6] (output port clocked by clk_core)
       4304.000   clock clk_rx1 (rise edge)
    ^ u_slice1/scan_out[6] (imw_slice)
                                    -5.298   slack (VIOLATED)

3. Cause and Fix
================

Slice chain 6 ends on a register of the port clock, while the top budgets
the slice's scan outputs against clk_core in mission mode, so the path is
timed as a crossing. The slice's chains will be ordered so that every chain
ends on a clk_core register, passing from the port clock to the core clock
through a lockup latch inside the chain.

.. image:: imw_top_4_place.png
   :width: 900
