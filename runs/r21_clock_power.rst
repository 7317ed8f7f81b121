==================================================
Runs r21 to r23: Release 1.2, Lean Clock Trees
==================================================

1. Runs
=======

Release 1.2 rebuilds the clock trees of both levels for power (Design
Specification, section 10.2), repairs the top's shift hold with a margin
aimed at the slices' scan inputs (section 11.4) and replaces
``optimize_mirroring`` by a pass in database order. Three runs were made of
this flow. None of them reached a release verdict, and release 1.2 is not
signed off.

.. table:: Runs of the release 1.2 flow

   =====  ===========================================  =========  ===============================================
   Run    What                                         Commit     Reached
   =====  ===========================================  =========  ===============================================
   r21    ``make signoff`` in a fresh clone beside     222456d    slice sign-off, top GDS and views, flat hold
          the locked limits, empty build and home                 gate and top sign-off run by hand
   r22    ``make signoff`` in the working build        222456d    slice sign-off, top GDS and views
   r23    ``make signoff`` in a fresh clone            b6dfde2    slice GDS and views, slice electrical check
          beside the locked limits
   =====  ===========================================  =========  ===============================================

Runs r21 and r23 stopped after their current make step, because a command
meant to stop run r22 (``pkill -f "bash scripts/signoff.sh"``) matched their
step runners too. Run r22 had been stopped because commit ``b6dfde2`` landed
in its checkout while it ran, so its flat hold gate began to rebuild the slice
on the new settings. The steps of run r21 after the top's build were then run
by hand in its clone, with the same commands as ``scripts/signoff.sh``.

2. Working build against clean build
====================================

Run r19's top differed from the clean runs r20 and its repeat from its clock
tree stage on. The difference begins one stage earlier, at the top's detailed
placement: from byte-identical tie-stage databases, run r19's 4_place.odb has
two flops of the egress FIFO (``g_entry[17].entry_q[51]`` and
``g_entry[20].entry_q[51]``) in the other orientation, and its
``optimize_mirroring`` logged 745,587.5 um where the clean runs logged
745,587.3 um. Twelve reruns of the stage from either input gave the clean
runs' result. ``optimize_mirroring`` collects its candidates from a table
keyed by net address and sorts them by wire length with an unstable sort, so
its order, and with it a few decisions, can change from one process to the
next. No stage input was missing from its digest. The flow now mirrors cells
in database order (``flow/scripts/mirror.tcl``), the tree scripts no longer
sort object handles, whose names hold their addresses, and the digests now
list every script a stage sources.

Runs r21 and r22 built commit ``222456d``, r21 from an empty build folder and
r22 in the working build folder, where every stage ran again because the
settings had changed. ``make same-build`` compared their final files::

    IDENTICAL imw_slice/6_final.def  e609df57d0185aae
    IDENTICAL imw_slice/6_final.v  4f180dd36b8fe070
    IDENTICAL imw_top/6_final.def  bf9f529b85b4abc8
    IDENTICAL imw_top/6_final.v  5863e76eaaca2a44

The two top tree stages of the sandbox runs, started from one database in two
processes at once, also wrote the same DEF.

3. Slice
========

The slice's tree lost two thirds of its cells and more than half of its clock
power. Sign-off figures of run r21 (equal to run r22's) against run r20, at
the typical corner with the workload's activity:

.. table:: Slice, run r20 against run r21

   ==========================================  ===================  ==================
   Figure                                      r20 (release 1.1)    r21
   ==========================================  ===================  ==================
   tree buffers                                1,182                693
   dummy loads                                 250                  0
   tree buffers and dummy loads, area          44,959 um2           7,653 um2
   balancing chain cells                       25 (1,134 um2)       8 (116 um2)
   clock power, sign-off                       4.380 mW             1.861 mW
   total power, sign-off                       10.237 mW            7.664 mW
   hold cells                                  461 (1.63%)          493 (1.90%)
   setup, slow corner                          +0.072 ns            +0.254 ns
   hold, fast corner                           +0.065 ns            +0.051 ns
   ==========================================  ===================  ==================

Sign-off of the slice said FAIL on two checks::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_residue.u_macro/A_DOUT[14] 64.44 fF (at most 64)
    FAIL  record       15 of 19 items passed
            fail power_mw: 7.6636, recorded as 10.237 (within 0.205)

The slow corner takes 1.12 times the capacitance of the flow's nominal
extraction, and the routed repair kept only 10% in hand, so commit ``b6dfde2``
keeps 15%. Run r23's slice was built with it; its electrical check is given in
section 6. The ``record`` check fails until ``runs/signoff.csv`` is recorded
from the new layouts.

The slice measured its view's excess hold slack at the scan inputs: 0.031 to
0.035 ns at the fast corner, 0.046 to 0.055 ns typical and 0.075 to 0.090 ns
slow. The top repaired its scan inputs with 0.140 ns.

4. Top
======

Placed instances of run r21's top against run r20's, from
``scripts/records/instance_kinds.tcl``:

.. table:: Top, run r20 against run r21

   ==========================================  ===================  ==================
   Figure                                      r20 (release 1.1)    r21
   ==========================================  ===================  ==================
   tree buffers and dummy loads                1,926 (46,768 um2)   716 (13,494 um2)
   balancing and delay chain cells             109 (2,076 um2)      430 (3,204 um2)
   hold cells                                  1,677 (6.34%)        1,383 (5.71%)
   ==========================================  ===================  ==================

The hold cells stay high for a reason that the release plan did not foresee.
Before repair, ``func`` hold read -2.236 ns at the slow corner on the port
inputs of every slice (``u_slice3/rx_valid`` and the other ``rx`` data pins).
The ``clk_rx`` chains now aim the slices' ``clk_rx`` registers at their
``clk_core`` registers, which the leaner slice tree puts later, so each
``clk_rx`` pin is reached after about 2.3 ns (22 ``sg13g2_buf_1``), while the
port data keeps its 0.8 ns minimum delay from the port's clock edge. The
repair adds 741 hold cells in ``func`` at the tree stage and 444 more at
global route.

5. Flat checks
==============

The flat hold gate after the top's build failed in run r21::

    flat       shift   fast        5.376       0.000     -0.054      -0.645  MISS
    flat       capture fast        5.376       0.000     -0.054      -0.637  MISS
    shift   fast   u_slice1      -0.007         7  MISS

The worst paths are the slices' own crossings from ``clk_core`` to ``clk_rx``
(``u_rx_fifo.rd_gray_q[2]`` into ``u_rd_pointer_sync.stage1[2]``), which the
slice's shift sign-off times with both clock pins at one arrival. The top now
delivers ``clk_rx`` later than ``clk_core`` by the difference of the slice's
two insertions, so these paths lose that difference flat. The scan inputs
lost their margin between the tree stage and the route: the wider margin is
applied only in the top's shift repair stage, and the later hold repairs use
0.05 ns.

The clock-tree check on run r22's layouts, with the flows' own extraction at
the slow corner (``make clock-trees FLAT_SOURCE=flow``), failed 11 items::

    top             3762       2      2.855      3.741      3.488      0.886       0.458
    u_slice0        3438       4      3.120      3.596      3.371      0.476       0.476
    all five       17514      18      2.855      3.741      3.409      0.886       0.621
    u_calendar.u_calendar0.u_macro/A_CLK          2.855        0.633        0.554  MISS
    u_slice0/u_bank0.u_macro/A_CLK                3.222        0.148        0.187  MISS
    clk_rx0        619      3.222      3.761      0.539  MISS
    clk_core spread    0.886 ns (limit 0.7)  MISS

Three causes were found. The top's tree stage took every register later than
half the ``clk_core`` period for a falling-edge one, because the insertion now
passes 4.35 ns, so its register mean, and the calendar taps aimed at it, were
wrong (fixed in ``b6dfde2``). In the slice the builder balances each clock gate
on its own estimate of the subtree behind it, which left the gated groups up
to 0.38 ns apart on ``clk_core`` and 0.45 ns on ``clk_rx`` once extracted. The
top's registers spread 0.458 ns, most of it in the egress FIFO's entries,
whose 72 registers each lie over about 600 x 540 um.

6. Sign-off of the top
======================

The top's sign-off of run r21, run by hand at the release bars on the
slice's failed verdict, passed 29 checks and failed two::

    FAIL  levels       0 of 1 items passed
            fail imw_slice: build/signoff/imw_slice/report.json says FAIL
    FAIL  record       15 of 19 items passed
            fail power_mw: 42.723, recorded as 55.615 (within 1.11)

Setup is +0.518 ns at the slow corner and hold +0.052 ns at the fast corner.
The power split by kind, from ``make record-power`` on run r21's sign-off
(``runs/r21_power_kinds.txt``), adds up to the sign-off figures at both levels;
run r20's is in ``runs/r20_power_kinds.txt``.

.. table:: Power by kind, sign-off, typical corner, workload activity (mW)

   ==========================================  ==========  ==========  ==========  ==========
   Kind                                        Slice r20   Slice r21   Top r20     Top r21
   ==========================================  ==========  ==========  ==========  ==========
   clock tree buffers                          3.692       1.774       4.605       2.548
   clock tree dummy loads                      0.231       --          0.150       --
   clock balancing and delay chains            0.402       0.033       0.693       0.273
   clock gates                                 0.055       0.055       0.104       0.101
   registers and latches                       3.645       3.593       6.939       6.993
   SRAM macros                                 1.937       1.937       0.262       0.262
   hardened slices (4 x the slice's figure)    --          --          40.948      30.654
   other logic, repair, hold, port buffers     0.275       0.273       1.906       1.891
   sign-off total                              10.237      7.664       55.607      42.723
   sign-off clock power                        4.380       1.861       5.555       2.926
   ==========================================  ==========  ==========  ==========  ==========

Run r23's slice, built with the 15% capacitance margin of ``b6dfde2``, still
failed its electrical check on the same pin at the same 64.44 fF
(``signoff run --only electrical``). The flow's routed repair reported no
capacitance violation on that net, so the margin never acted on it.

7. What was not checked
=======================

Commit ``4fbad44`` follows from section 5: the slice brings its ``clk_rx``
groups to its latest ``clk_core`` group and the top matches the two slice
pins again. On a copy of the flow from run r21's placed slice, the extracted
``clk_rx`` group means came to 2.112 to 2.263 ns against 1.847 to 2.161 ns on
``clk_core`` (late, slow corner), and the top's tree stage on that slice's
views ended its ``clk_rx`` chains within 0.05 ns of the ``clk_core`` pins with
13 or 14 stages. The top's mission repair on it still inserted 768 hold
cells, from ``func`` hold of -2.223 ns on the ``rx`` inputs: the ``clk_rx``
registers stay about 3.5 ns after the port edge, now inside the slice.

The slice was then built with ``make slice-all`` in the working build at commit
``3f784b2``, which holds ``4fbad44``. Its final DEF and netlist are byte for
byte those of the copy of the flow above. Its view's excess hold slack at the
scan inputs rose to 0.106 to 0.125 ns at the slow corner and 0.043 to 0.048 ns at
the fast corner, because its ``clk_rx`` tree is now longer; the top was not
built on it.

No run reached the project's own checks after the flat hold gate, the records
step or the hand-off package, and run r23's top was not built. The slice
group balance of commit ``767b473`` was taken from run r21's placed slice
through routing with a copy of the flow. Its extracted group means came to
1.845 to 2.126 ns on ``clk_core`` and 1.564 to 1.683 ns on ``clk_rx`` (late,
slow corner; run r21: 1.682 to 2.082 ns and 1.167 to 1.678 ns), with 50 chain
cells, hold cells at 1.74% and setup +0.256 ns. No top was built on it, and
the flat checks were not run on it. Insertion, spread, macro leads and domain
skew were measured only on run r22's layouts with the flows' own extraction,
not with the sign-off parasitics.
