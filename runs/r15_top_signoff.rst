===================================
Run r15: Top Signed Off
===================================

1. Run
======

The top was built again (``make -f flow/top.mk top-all``) with the flow of
commit ``5324941`` on the slice of run r14, then judged by
``signoff run signoff/imw_top.toml --record`` and by every own check
(``make flat-checks``, the whole-design scan shift, the four-state reset
simulation and the floorplan checks). Against run r13 it carries the fixes
that r13's sign-off called for: north pins 0.20 um wide, rows that stop at
the calendars' halos, and a repair stage that repairs mission-mode hold and
balances the slices' clock pins on the routed wires. The ``[power]`` sources
were written from this layout (``make top-power-sources``).

2. Results
==========

The repair stage on the routed top::

    eco: u_slice0/clk_core trimmed by sg13g2_buf_8, 1.560 ns against 1.602 ns
    eco: u_slice3/clk_core trimmed by sg13g2_buf_8, 1.569 ns against 1.602 ns
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off::

    SIGNOFF PASS imw_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks::

    FLAT CHECKS PASSED: flat-timing typical-hold clock-trees hold-share floorplan-figures
    scan shift: 34 of 34 chains pass
    xcheck: PASS
    FLOORPLAN CHECK PASSED (slice and top)
    signoff/imw_top.toml: power sources match the layout

.. table:: Top figures before and after

   ===============================  ====================  ====================
   Figure                           r13                   r15
   ===============================  ====================  ====================
   setup, func slow (ns)            +0.831                +0.826
   hold, worst of 3 corners (ns)    -0.079 (func fast)    +0.051 (shift fast)
   routing and DRC markers          5, 5                  0, 0
   LVS                              2 faults              clean
   IR drop                          0.404%                0.405%
   placed cells, top only           21,333                21,358
   hold cells, top                  2.72%                 2.79%
   flat hold, worst (ns)            -0.098                +0.005 (shift fast)
   flat capture hold, worst (ns)    not run               +0.015 (fast)
   five-tree spread (ns)            0.712                 0.642
   clk_core insertion, flat (ns)    3.192                 3.191
   ===============================  ====================  ====================

Flat timing across the hierarchy, on sign-off's netlists and parasitics of
both levels::

    flat       func    slow        0.608       0.000      0.106       0.000  PASS
    flat       func    fast        3.318       0.000      0.015       0.000  PASS
    flat       shift   slow        2.867       0.000      0.097       0.000  PASS
    flat       shift   fast        6.036       0.000      0.005       0.000  PASS
    flat       capture slow        2.867       0.000      0.106       0.000  PASS
    flat       capture fast        6.036       0.000      0.015       0.000  PASS
    flat       capture typ         4.884       0.000      0.057       0.000  PASS

Every grant and offer crossing met its budget at all four placements, with
at least 4.17 ns of setup at the slow corner. The hold summaries of both
levels by mode and corner are in ``hold_r15.txt``.

.. image:: imw_top_r18_final.png
   :width: 900

3. Not Checked
==============

This layout was built in a working build folder, on the slice of run r14,
and not by one ``make signoff`` from a clean checkout. Run r13 was such a
run, at an earlier commit; a clean rebuild at this commit has not been run.
The flat shift hold at the fast corner has 5 ps of margin.
