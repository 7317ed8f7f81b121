==============================================
Run r09: Electrical Repair on the Routed Slice
==============================================

1. Cause
========

Sign-off of run r06 failed one check: five bank 0 data inputs were over the
SRAM pin's slew limit at the slow corner, in both modes::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst
    u_bank0.u_macro/A_DIN[11] 0.7617 ns (at most 0.5952)

The flow's own extraction of that layout showed the same pins::

    u_bank0.u_macro/A_DIN[11]               0.60    0.68   -0.09 (VIOLATED)
    u_bank0.u_macro/A_DIN[12]               0.60    0.64   -0.04 (VIOLATED)

Each is driven by the shared write-data register (fanout 7, 0.22 pF) through
one ``sg13g2_buf_2`` that carries 0.16 pF of routed wire to the pin. The
repair at global route, with a 20% slew margin, saw these nets as legal:
their routed wires came out longer than the global-route estimate.

2. Fix
======

A new stage, ``6_3_eco`` (``flow/scripts/route_eco.tcl``), takes the routed
database, extracts it in a session of its own (extraction drops the
router's patches from the database), reads those parasitics, runs
``repair_design`` with a 10% margin, legalizes only the new and resized
cells, destroys the wires of every net on them and routes those nets again,
with antenna repair.

3. Trial
========

The stage was run on run r06's final database (its routed database was no
longer kept, so the fill cells were removed first)::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0035] Found 2 fanout violations.
    [INFO RSZ-0038] Inserted 2 buffers in 8 nets.
    eco: 2 new or resized cells
    eco: 4 nets to route again
    [INFO DRT-0199]   Number of violations = 0.      (third iteration)
    [INFO ANT-0002] Found 2 net violations.          (one diode round, then clean)

.. table:: Before and after the stage, flow extraction

   ===========================  ==========  ==========
   Figure                       r06         r09 trial
   ===========================  ==========  ==========
   slew misses at SRAM pins     2 (flow)    0
   slow setup (ns)              +0.040      +0.040
   fast hold (ns)               +0.052      +0.052
   hold cells, share of area    1.38%       1.38%
   ===========================  ==========  ==========

The stage took about 20 minutes at 8 routing threads, most of it in the
router's passes over the whole slice.

4. Not Checked
==============

Sign-off was not run on the trial layout: the slice is rebuilt with a taller
core (run r12) and judged there. The trial's closing slack line used
global-route estimates and read -0.514 ns of hold, which the extracted
figures above do not confirm, so the stage no longer prints it.
