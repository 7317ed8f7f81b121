=====================================
Run r05: First Routed Slice Sign-Off
=====================================

1. Run
======

The slice flow took the placed slice of run r02 through the clock tree,
repair per mode, global and detailed routing, fill, GDS and the abstract
views (``make -f flow/Makefile.slice slice-all``; 4 threads, 8 for detailed
routing). ``signoff run signoff/imw_slice.toml`` then judged the layout.

.. table:: Stage times and results

   ================  ========  ==================================================================
   Stage             Time (s)  Result
   ================  ========  ==================================================================
   clock tree        254       clusters of at most 8, SRAM clock pins on an earlier tap
   func repair       44        slow setup -0.041 to +0.292 ns, hold -0.251 to +0.054 ns
   shift hold        27        fast hold -0.189 to +0.050 ns
   global route      159       no overflow (Metal2 64%, Metal3 55%), setup +0.47 ns
   detailed route    2,133     0 violations, antennas 5 to 0 (7 diodes), 1.29 m of wire
   fill, extraction  48        slow setup +0.362 ns
   ================  ========  ==================================================================

2. Sign-off Figures
===================

The figures below are the sign-off command's, from its report of this
layout.

.. table:: Slack by mode and corner (ns)

   ===========  ======  ========  ======
   Check        Slow    Typical   Fast
   ===========  ======  ========  ======
   setup func   0.313   0.953     1.123
   hold func    0.158   0.098     0.050
   setup shift  4.620   5.965     6.737
   hold shift   0.158   0.098     0.050
   ===========  ======  ========  ======

Mean ``clk_core`` insertion at the slow corner is 1.528 ns and ``clk_rx``
1.198 ns. Clock skew reads 0.557 ns, port skew 0.300 ns, clock slew 68 ps.
The SRAM clock pins arrive 0.265 to 0.287 ns ahead of the register mean. DRC
found 0 markers, LVS passed, IR drop is 0.071% (0.86 mV at 10.2 mW), and hold
buffers take 1.20% of the 480,727 um2 of standard cells. The slice has 26,579
placed cells, of which 3,585 are tie cells that hold the reset pins of the
storage flops, which have no reset.

3. What Failed
==============

``gatesim`` failed ``test=reset_core`` on the final netlist with the
symptom of the credit fault found the same hour in the top's transmitter
(``register 0003 reads 00000063, expected 00000064``). Its build predates the
fix of commit 677047b by seconds, so the run used the old transmitter.
``record`` failed because ``runs/signoff.csv`` had no row yet.

At the top, the slice's chain 6 ended on a port-clock register (run r04).
The chain order was changed so that every chain ends on a core-clock
register, which rebuilds the slice from synthesis (run r06).

4. Not Checked
==============

Clock spread across all five trees is the project's own flat check and was
not run on this layout. The slice alone spans about 0.51 ns with the SRAM
lead, which leaves about 0.2 ns of the 0.7 ns for the top's tree.
