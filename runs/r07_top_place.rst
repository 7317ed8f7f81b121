==================================================
Runs r07 and r08: Top Placement on the New Slices
==================================================

1. Runs
=======

Run r07 placed the top (``make top-place TOP_BUILD=build/imw_top_r07``) on
the views of run r06's routed slice, whose chains still took all port-clock
registers first. Run r08 placed it again
(``make -f flow/top.mk top-place TOP_SLICE_SOURCE=placed
SLICE_DB=build/imw_slice_chk/4_place.odb TOP_BUILD=build/imw_top_r08``) on
views written from a slice placed with the chain order of commit 8555eb4,
in which every chain takes its share of both trees and ends on a core-clock
register.

2. Results
==========

Both runs give a die of 5,717.76 x 1,020.60 um (5.6:1), the wider slice of
run r06 included, with 30.24 um channels and the top's cells at 60.4% of
the strip. Slack is at the slow corner with 5% derates and ideal clocks::

    r07  worst setup slack at slow: -5.884 ns
         Startpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk_rx1)
         Endpoint: slice1_scan_out[0] (output port clocked by clk_core)
    r08  worst setup slack at slow: 0.250 ns
         total negative setup slack at slow: 0.000 ns

.. table:: Before and after the chain order

   ====================  ============  ============
   Figure                r07           r08
   ====================  ============  ============
   top WNS (ns)          -5.884        +0.250
   top TNS (ns)          -23.534       0
   slice chain lengths   579 x 7       580 x 6, 570
   lockups per slice     1             7
   ====================  ============  ============

.. image:: imw_top_r08_4_place.png
   :width: 900

3. Not Checked
==============

Run r08's slice views come from a placed slice, not a routed one. The slice
must be routed again with the new chain order before the top is routed on
it.
