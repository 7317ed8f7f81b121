===========================================
Run r10: Top Clock Chains and Band Rows
===========================================

1. Cause
========

The routed top of the earlier session failed sign-off's clocks check in
shift (port skew 1.855 ns against 1.2 ns), and the project's flat timing
found shift hold at -1.032 ns: in shift every clock port carries the one
scan clock, but the ``clk_rx``, ``clk_fab`` and ``tck`` trees reached their
registers about 2 ns before the ``clk_core`` trunk reached the slices. The
five ``clk_core`` trees spread over 0.939 ns against 0.7 ns, because the top's
registers were aimed at the slice's earliest sink (its SRAM pins) and the
calendars were then led 0.3 ns ahead of that. The routing check found four
shorts where the band's lowest Metal1 rail lay half inside each slice's
obstruction, and eight Metal2 notches at south pins 0.30 um wide.

2. Fix
======

The clock stage now builds a chain of ``sg13g2_buf_4`` at each of these
roots: each slice's ``clk_rx`` pin is matched to its ``clk_core`` pin, and
the ``clk_fab`` and ``tck`` registers to the mean of the top's ``clk_core``
registers. The top's registers now aim at the slice's register mean (its
earliest sink plus its 0.30 ns SRAM lead). The band's first row is left out
over the slices and channels, and the south pins are 0.20 um wide.

3. Trial
========

The top was taken to its clock stage (``make -f flow/top.mk top-cts
TOP_SLICE_SOURCE=placed TOP_BUILD=build/imw_top_r10``) on views written from
the slice placed with 258 rows. Such a view has no clock tree, so its clock
pin carries every sink's capacitance and the branch arrivals are not those
of a routed slice. The chains reached their targets at placement estimates::

    clock_port_clk_rx0       17 x sg13g2_buf_4, 2.361 ns against 2.361 ns
    clock_port_clk_rx1       16 x sg13g2_buf_4, 2.233 ns against 2.227 ns
    clock_port_clk_rx2       16 x sg13g2_buf_4, 2.233 ns against 2.241 ns
    clock_port_clk_rx3       17 x sg13g2_buf_4, 2.361 ns against 2.380 ns
    clock_port_clk_fab       14 x sg13g2_buf_4, 2.851 ns against 2.814 ns
    clock_port_tck           11 x sg13g2_buf_4, 2.871 ns against 2.814 ns

.. table:: Register arrivals at the slow corner, late, after the clock stage

   =========  =========  ======  ======
   Clock      Registers  Mean    Spread
   =========  =========  ======  ======
   clk_core   3,762      2.882   0.293
   clk_fab    177        2.907   0.076
   tck        67         2.903   0.258
   =========  =========  ======  ======

The project's floorplan check on this placement missed one target::

    MISS  outline: 5717.76 x 1020.60 um, ratio 5.60, target about 5.0

The slice is about 1,228 um wide and 990 um high, so four of them, two
channels and the strip give 5.6:1. The slice now has 272 core rows in
place of 258, which at the same utilization makes it about 1,165 x 1,043 um
and the outline about 5.1:1 (run r12).

4. Not Checked
==============

The chains were judged at placement estimates only, on a slice view without
a tree. Routing, extraction and the fast corner, where buffer chains and
wire-heavy trunks scale differently, are judged in run r13.
