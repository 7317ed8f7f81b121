==========================================
Run r01: Class Queue Depth from Synthesis
==========================================

1. Purpose
==========

The requirements set the slice at about 17,400 cells and let ``FIFO_DEPTH``
move between 8 and 24. This run synthesized the slice with the project's
synthesis script (``flow/scripts/synth.tcl``, slow-corner library, delay
target 8.695 ns, macros as black boxes) at six depths, on the RTL of commit
3c64ff5 with the depth passed as a parameter.

2. Results
==========

The counts below are read from each run's ``1_synth_stat.txt``. Cell counts
include tie cells and the 32 clock gates. Area includes the three macros
(357,725 um2).

.. table:: Slice size by queue depth

   ============  ==========  ========  ==============
   FIFO_DEPTH    Cells       Flops     Area (um2)
   ============  ==========  ========  ==============
   8             9,481       2,418     539,222
   16            14,138      3,346     615,812
   20            16,398      3,826     656,631
   21            16,333      3,938     658,836
   22            17,829      4,050     676,963
   24            18,879      4,274     693,290
   ============  ==========  ========  ==============

Depth 21 maps to fewer cells than depth 20 because ABC's mapping of the
wrap-around pointer logic differs between the two. The queues cost about
590 cells and 112 flops per step of depth.

3. Decision
===========

``FIFO_DEPTH`` is set to 22, the depth nearest 17,400 cells (17,829, 2.5%
over). The planned 16 gave 14,138 cells, 19% under. At depth 22 the slice has
4,050 flops, or 579 per scan chain across seven chains, within the limit of
700.

The top was synthesized alone by its RTL's author with the slices as black
boxes. It maps to 10,976 cells with 4,052 flops, 19% under the estimate of
13,600. Nothing was added to close that gap.

4. Not Checked
==============

These are synthesis counts only. Placement adds port buffers, repair
buffers, the clock trees and hold buffers, which run r02 and later runs
report.
