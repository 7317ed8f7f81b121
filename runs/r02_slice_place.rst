=============================================
Run r02: Slice Placement at Queue Depth 22
=============================================

1. Run
======

The slice flow (``make slice-place``, 4 threads) took the RTL at
``FIFO_DEPTH`` 22 from synthesis to legal placement: synthesis 27 s,
floorplan 2 s, scan replacement 1 s, power grid 2 s, global placement 120 s,
chain stitching 2 s, repair and legal placement 42 s.

2. Results
==========

The floorplan sized the core from the synthesized area at 52% utilization
outside the 10 um macro halos::

    die 1175.52 x 990.36 um, core 1164.96 x 975.24 um
    cell area 378043 um2 (scan flops), free core 727019 um2, utilization 52.0%
    macro u_bank1.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist    R0   at    15.36   778.68
    macro u_bank0.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist    MX   at    15.36    18.90
    macro u_residue.u_macro  RM_IHPSG13_2P_256x16_c2_bm_bist    R180 at    15.36   427.14

Seven chains of 579 flops (one of 576) were stitched in placement order, with
one lockup latch where a chain passes from the port clock to the core clock.
After port buffering and electrical repair the placed slice reports, at the
slow corner with ideal clocks::

    worst slack max 0.255
    worst slack min -0.410

The worst setup paths are the offer and grant feedthroughs. The hold misses
are the bank data inputs, whose library hold time is 0.775 ns, before the
clock tree schedules the macro clocks early.

.. image:: imw_slice_4_place.png
   :width: 600

The picture shows the macros in grey along the outer (west) edge, the class
queues (the largest unit) filling the logic area, and the rx FIFO and
assembler in the north-east corner below the port pins.

3. Not Checked
==============

No clock tree, routing or extraction. The trial target of the requirements
(clk_core WNS no worse than -0.43 ns at placement) is met.
