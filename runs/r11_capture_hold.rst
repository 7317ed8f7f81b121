==============================================
Run r11: Capture Hold View, First Figures
==============================================

1. View
=======

The capture view times the capture cycle of scan test. ``clk_scan`` (40 ns,
0.5 ns setup and 0.05 ns hold uncertainty) drives every clock port,
``test_mode`` is 1 and ``scan_en`` is 0, so every path between the trees
is timed on one edge. The constraints are ``imw_slice_capture.sdc`` and
``imw_top_capture.sdc``. They match the shift constraints except that the
scan ports keep no budget, because no flop takes its scan input at the
capture edge. ``make flat-timing`` runs the view flat at the slow and fast
corners, and ``make typical-hold`` runs it at the typical corner on each
level alone and flat. Setup is reported too.

The view was run on run r06's routed slice and on the routed top in
``build/imw_top``, which was routed on run r05's slice. The pin names are the
same, so the two link, but the top's wiring was built for the older slice and
the flat figures are indicative only. The flow's own netlists and its single
extraction were used for all three corners::

    make flat-timing FLAT_SOURCE=flow FLAT_BUILD=build/flat_capture FLAT_JOBS=2 FLAT_THREADS=2 \
      FLAT_SLICE_NETLIST=build/imw_slice_r06/6_final.v \
      FLAT_SLICE_SPEF_slow=build/imw_slice_r06/6_final.spef \
      FLAT_SLICE_SPEF_typ=build/imw_slice_r06/6_final.spef \
      FLAT_SLICE_SPEF_fast=build/imw_slice_r06/6_final.spef

``make typical-hold`` ran with the same settings. The slow and fast figures
of each level alone come from ``scripts/flat/sessions.sh`` on the same
inputs.

2. Results
==========

The slice alone meets capture hold at every corner, the top alone misses by
36 ps at most, and the flat design misses at every corner. The figures are
listed below in ns.

.. table:: Capture hold by level and corner

   =========  ======  =========  ========  ========  =========
   Level      Corner  Setup WNS  Hold WNS  Hold TNS  Endpoints
   =========  ======  =========  ========  ========  =========
   imw_slice  slow    5.017      +0.211    0         0
   imw_slice  typ     6.106      +0.089    0         0
   imw_slice  fast    6.748      +0.036    0         0
   imw_top    slow    3.557      +0.060    0         0
   imw_top    typ     5.201      -0.010    -0.010    1
   imw_top    fast    6.185      -0.036    -0.039    2
   flat       slow    3.450      -0.796    -129.561  280
   flat       typ     5.044      -0.584    -108.698  281
   flat       fast    5.991      -0.448    -94.051   283
   =========  ======  =========  ========  ========  =========

The worst flat path is the same at every corner::

    Startpoint: u_slice2/u_rx_fifo.g_entry[3].entry_q[48]$_DFF_P_   (clk_rx2 tree, 1.123 ns at slow)
    Endpoint:   u_slice2/u_bank0.write_data[48]$_DFF_P_             (clk_core tree, 3.227 ns at slow)
    slow -0.796   typ -0.584   fast -0.448

At the slow corner 70 endpoints miss in each slice, all of them ``clk_core``
registers fed by ``clk_rx`` registers of the same slice. They are the 64
bank 0 write-data registers fed by the rx FIFO words (worst -0.796 ns), the
toggle synchronizer of ``u_framing_sync`` (-0.780 ns), the four first stages
of the rx FIFO write-pointer synchronizer (-0.335 ns) and ``head_first_q``
of the cell writer (-0.453 ns). Slice 2 is worst, then slices 1, 0 and 3. At
the typical and fast corners ``fab_ctrl[2]`` also misses its output budget
(-0.046 and -0.081 ns), as it does in shift. At the fast corner
``fab_data[13]`` misses too (-0.009 ns), and so does ``slot_toggle`` into
the slot engine's ``clk_core`` synchronizer (-0.003 ns). All grant and offer
crossings meet hold at all four placements, with at least +0.261 ns.

3. Cause
========

The tree arrivals below were measured with one clock per clock port, all
with the scan clock's edges, which gives the same worst slack as the view.
A pin row gives the range of early and late arrivals over the four slices,
and a register row the mean of early and late, in ns.

.. table:: Tree arrivals in capture, flat

   ============================  ==========  ==========
   Arrival                       Slow        Fast
   ============================  ==========  ==========
   slice ``clk_rx`` pin          0.12-0.15   0.05-0.07
   slice ``clk_core`` pin        1.30-1.67   0.61-0.78
   ``clk_rxN`` registers, mean   1.21        0.53
   slice ``clk_core`` registers  2.87-3.01   1.28-1.35
   top ``clk_core`` registers    2.75        1.20
   ``clk_fab`` registers         0.89        0.39
   ``tck`` registers             0.81        0.40
   ============================  ==========  ==========

Both slice trees start at the slice's pins and are balanced there, so the
slice passes alone. In the top each ``clk_rxN`` port sits straight above its
slice, while the ``clk_core`` trunk reaches the slice's ``clk_core`` pin
1.3 to 1.7 ns after the chip pin. In capture both trees take the same edge,
so a ``clk_rx`` register launches 1.7 to 1.8 ns (slow) or about 0.8 ns
(fast) before the ``clk_core`` register that captures its data. The rx FIFO
words, the Gray-coded write pointer and the framing toggle reach those
registers through a few cells and at most one hold buffer, which covers the
slice's own skew but not this offset. This is the failing case of design review finding
S6. The top's ``clk_fab`` and ``tck`` trees are early in the same way, but
their paths into ``clk_core`` registers miss by 3 ps at most.

The delay chains at the ``clk_rx``, ``clk_fab`` and ``tck`` roots that the
top's clock stage has built since run r10 are meant to remove this offset.
The top used here was routed before them, so the layout was not changed.

The flat shift view misses on the same endpoints by the same amounts
(-0.797 ns slow, -0.448 ns fast). The kit's scan flop ``sg13g2_sdfrbpq``
checks hold at D whatever SCE holds, so shift times these functional paths
as well, although the flop takes SCD while shifting.

4. Bad Case
===========

``tests/cases/capture_core_tree_late.tcl`` gives the first buffers of the
slice's ``clk_core`` tree 2 ns each, or those of slice 0 when flat. Both
targets missed as they must. ``make typical-hold-bad`` took the slice alone
from +0.089 ns to -1.600 ns at the typical corner, on the same bank 0
write-data registers. ``make flat-timing-bad`` took slice 0's grant crossing
in capture at the fast corner from +0.529 ns to -1.498 ns.

5. Not Checked
==============

The corners share one extraction, not sign-off's per-corner parasitics. The
top alone is timed on the slice view in ``build/imw_top/slice``, which
belongs to the slice that the top was routed on. The view has not been run on
a top with the root delay chains, and no hold repair was tried.
