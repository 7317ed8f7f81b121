=============================================
Runs r24 to r33: Release 1.2, Clock Power
=============================================

1. Runs
=======

Release 1.2 rebuilds the clock trees of both levels for power, repairs shift
hold again on the routed wires at both levels and makes a working build give
the same layout as a clean one (Design Specification, sections 10 and 11.4).
Runs r21 to r23 built its first flow (``runs/r21_clock_power.rst``). The runs
below built the rest.

.. table:: Runs of release 1.2 after run r23

   =====  ===================================================  ==========  ==============================================
   Run    What                                                 Commit      Reached
   =====  ===================================================  ==========  ==============================================
   r24    ``make signoff`` in the working build                4d5c8dd     flat hold gate, which failed
   r25    ``make signoff`` in a fresh clone                    4560c55     stopped by hand during the slice's build
   r26    ``make signoff`` in a fresh clone beside the         c05ad19,    every step, SIGNOFF PASS at both levels
          locked limits, empty build and home                  7ec4fd2
   r27    ``make signoff`` steps in the working build          4560c55     every step; same layouts as r26
   r28    ``make signoff`` in a fresh clone beside the         7ec4fd2     every step, SIGNOFF PASS at both levels
          locked limits, empty build and home
   r29    working build: slice, top and flat hold gate         29ec0a1     flat hold gate, +0.019 ns
   r30    working build: slice ECO on, top, flat hold gate,    aaeedcb     every stage; flat hold +0.021 ns; the top's
          top sign-off with ``--record``                                   figures recorded
   r31    ``make signoff`` in a fresh clone                    29ec0a1     stopped by hand during the top's build
   r32    ``make signoff`` in a fresh clone                    aaeedcb     stopped by hand during the top's build
   r33    ``make signoff`` in a fresh clone beside the         7b182b3      every step, SIGNOFF PASS at both levels
          locked limits, empty build and home
   =====  ===================================================  ==========  ==============================================

Runs r24 to r27 ran on an earlier machine of the same kind. Their logs and
build folders, and the records that run r26 wrote, were lost with that
machine before they were committed; their figures below are those read from
the runs while they ran. Runs r28 to r33 ran on the present machine, where a
clean ``make signoff`` takes about 80 minutes in place of about three and a
half hours.

2. Runs r24 to r27
==================

Run r24, the working build of commit ``4d5c8dd``, failed the flat hold gate at
-0.093 ns at the fast corner, on the slices' read-pointer synchronizers
(``u_rd_pointer_sync.stage1``), which ``u_rx_fifo.rd_gray_q`` drives across
from ``clk_core`` to ``clk_rx``. The top delivered a slice's ``clk_rx`` pin up
to 0.048 ns after its ``clk_core`` pin at the fast corner, while the slice's
shift sign-off times both pins at one arrival. With ``make clock-trees
FLAT_SOURCE=flow`` it read one miss, a spread of 0.706 ns against 0.7 ns.
Commit ``4560c55`` answered both: routed ECO stages that repair shift hold
again at both levels (the slice's with 0.13 ns on the paths between its two
trees), a buffer after each long SRAM output, and a trim of every macro clock
lead on the extracted wires (Design Specification, sections 10.1 and 11.4).

Run r25, a fresh clone of ``4560c55``, was stopped by hand before its
sign-off steps, because ``signoff/pending`` still held rows under which nothing failed,
which the release bars reject. Commits ``c05ad19`` and ``7ec4fd2`` recorded the
figures of run r27 in ``runs/signoff.csv`` and removed those rows.

Run r26 was the first release run of release 1.2. It was cloned at
``c05ad19`` and fast-forwarded to ``7ec4fd2`` while the slice's views were
being written, before any sign-off step; the two commits change only
``runs/signoff.csv`` and ``signoff/pending``, which no stage reads. It gave
``SIGNOFF PASS imw_slice`` (30 checks) and ``SIGNOFF PASS imw_top`` (31
checks) at the release bars, and every later step was seen to pass up to the
hand-off package; its closing summary line was not read before the machine
was lost. ``make same-build`` against run
r27's working build of ``4560c55`` found the final DEF and netlist of both
levels identical. Because run r26 was not a run of one commit from start to
end, and its records were lost, run r28 repeated it.

3. Run r28: make signoff of 7ec4fd2
===================================

``make signoff`` ran in a fresh clone of commit ``7ec4fd2``, beside the locked
limits, with an empty build folder and an empty home. It passed 18 of 18 steps
in 82 minutes and gave both verdicts at the release bars::

    SIGNOFF PASS imw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS imw_top: 31 passed; not applicable: frozen, rebuilt, faults

Its sign-off figures equal those that run r27 recorded in
``runs/signoff.csv`` (slice: 7.6651 mW, setup +0.2594 ns, hold +0.0343 ns; top:
42.775 mW, setup +0.6187 ns, hold +0.0537 ns). The flat checks passed, with
flat hold in ``shift`` and capture at the fast corner at +0.019 ns on
``fab_credit`` into ``u_fabric_tx.credit_q``, one picosecond under the
project's flat target of +0.020 ns::

    flat       shift   fast        5.366       0.000      0.019       0.000  PASS
    flat       capture fast        5.366       0.000      0.019       0.000  PASS

4. Runs r29 to r32: the flat shift hold at the top's ports
==========================================================

Commit ``29ec0a1`` took the miss for a difference between the top's and the
flat design's port reference: in ``shift`` every input delay counts from the
register nearest the mean ``clk_scan`` arrival, which the top takes over its
own registers and the flat design over those of all five trees. It estimated
the flat mean from the slice view's register arrivals and repaired every
endpoint behind the input ports with the hold margin plus the difference. Run
r29 built it in the working build: the stage computed its estimate before the
routed parasitics were read, found the flat mean later than the top's and
repaired nothing, and the flat hold gate read +0.019 ns again. Run r31, a
fresh clone of ``29ec0a1``, was stopped by hand during its top build.

On run r29's layouts the premise proved wrong. The top alone, timed by the
project's own session on the fast hand-off parasitics, reads the path at
+0.025 ns, only 6 ps above the flat design, with the reference register's
clock at 1.391 ns against 1.385 ns flat. The routed shift stage, which read
one nominal extraction at both corners after the constraints, read it at
+0.064 ns: the reference register's clock 0.025 ns later, the port buffer
0.013 ns slower and the capturing clock 0.006 ns later than on the fast
hand-off parasitics. The stage therefore never saw the path below its
margin. Commit ``aaeedcb`` drops the estimate and has the stage read the routed
wires as the hand-off and the flat checks read them, one extraction a corner
at the sign-off capacitance scale, ahead of the constraints, and repair every
shift endpoint with 0.05 ns before the slices' scan inputs.

Run r30 built commit ``aaeedcb`` in the working build, from the slice's
routed ECO on (the slice's final DEF came out byte for byte that of run r28).
The top's routed shift stage found 69 endpoints under the margin in its first
pass and 2 scan inputs in its second, and added 69 hold cells; 138 nets were
routed again with no violation. The flat hold gate then read::

    flat       shift   fast        5.365       0.000      0.021       0.000  PASS
    flat       capture fast        5.365       0.000      0.021       0.000  PASS

The worst flat paths are now the slices' own bank 0 data inputs
(``u_sliceN/u_bank0.write_data[31]`` into ``A_DIN[31]``), which the slice's
sign-off reads at +0.034 ns, and the scan inputs read +0.126 to +0.144 ns.
The top's hold cells rose from 1,289 (5.35%) to 1,357 (5.61%) of its cell
area. The top's sign-off on run r30's layout, with run r28's slice sign-off,
read hold +0.064 ns at the fast corner where ``runs/signoff.csv`` recorded
+0.0537 ns, outside the record's 2%, so the record check would fail a release
run of ``aaeedcb``. Run r32, a fresh clone of ``aaeedcb`` started before that
was seen, was stopped by hand during its top build. ``signoff run
signoff/imw_top.toml --record`` on run r30's layout wrote the top's figures
again, and commit ``7b182b3`` holds them.

5. Run r33: release run
=======================

``make signoff`` ran in a fresh clone of commit ``7b182b3``, beside the locked
limits, with an empty build folder and an empty home, as the release run of
release 1.2. It rebuilt both levels from RTL to GDS, ran the sign-off command
at the release bars on each and then every check of the project's own.

.. table:: Steps of make signoff, run r33

   ================================================  ===========  ==========================================
   Step                                              Time (s)     Verdict
   ================================================  ===========  ==========================================
   slice: RTL to GDS and views                       1,744        passed
   top: RTL to GDS and hand-off views                1,891        passed
   top: flat hold in shift and capture, fast         61           passed, +0.021 ns in both modes
   slice: sign-off, release bars                     (parallel)   SIGNOFF PASS imw_slice, 30 checks
   power sources in the configuration                2            passed, block unchanged
   top: sign-off, release bars                       535          SIGNOFF PASS imw_top, 31 checks
   hold reports                                      0            passed
   scan shift, slice                                 13           passed, 7 chains
   scan shift, whole design                          119          passed, 34 chains
   four-state reset simulation                       3            passed
   floorplan checks, slice and top                   6            passed
   supply inside the top's outline                   4            passed
   supply check on the release 1.0 rows              5            failed on its bad input, as it must
   build comparison on a changed DEF                 1            found the change, as it must
   checks across the hierarchy                       672          passed, flat hold +0.021 ns at fast
   records, hand-off package                         16           passed, both folders complete
   ================================================  ===========  ==========================================

The 18 steps took 5,072 s together. The verdicts::

    SIGNOFF PASS imw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS imw_top: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off figures: slice 7.665 mW (clock 1.884 mW), setup +0.259 ns, hold
+0.034 ns, cell area 422,659 um2; top 42.776 mW with the four slices (its own
clock 3.008 mW), setup +0.621 ns, hold +0.064 ns, cell area 394,859 um2. Static
IR drop 0.076% (slice) and 0.311% (top). The record check passed at both
levels against ``runs/signoff.csv``. The flat checks read::

    flat       func    fast        3.271       0.000      0.021       0.000  PASS
    flat       shift   fast        5.365       0.000      0.021       0.000  PASS
    flat       capture fast        5.365       0.000      0.021       0.000  PASS
    shift   fast   u_slice2       0.126         7  PASS
    clk_core insertion 4.016 ns (limit 5.1)  PASS
    clk_core spread    0.679 ns (limit 0.7)  PASS
    imw_top: hold cells 5.61% of standard-cell area, limit under 10%, PASS

The hold, instance, margin and power records of the run are
``runs/r33_hold_signoff.txt``, ``runs/r33_instance_kinds.txt``,
``runs/r33_margins.txt`` and ``runs/r33_power_kinds.txt``; the last was
written again from the run's sign-off files with the corrected kinds (section
6). The layout picture ``runs/imw_slice_r33_final.png`` was drawn by ``make
pictures`` from the working build's slice (runs r29 and r30), whose final DEF
equals run r33's.

6. Release 1.1 against release 1.2
==================================

Sign-off figures are the ``signoff`` command's, at the typical corner with the
workload's activity for power. Cell counts come from
``scripts/records/instance_kinds.tcl`` and the clock figures from ``make
clock-trees`` on the sign-off parasitics at the slow corner. Release 1.1's
figures are run r20's (``runs/r20_instance_kinds.txt``,
``runs/r20_power_kinds.txt`` and its record); release 1.2's are run r33's.

.. table:: Slice, release 1.1 against release 1.2

   ==========================================  ===================  ==================
   Figure                                      r20 (release 1.1)    r33 (release 1.2)
   ==========================================  ===================  ==================
   tree buffers                                1,182                693
   dummy loads                                 250                  0
   tree buffers and dummy loads, area          44,959 um2           7,644 um2
   balancing and delay chain cells             25 (1,134 um2)       123 (951 um2)
   clock power, sign-off                       4.380 mW             1.884 mW
   total power, sign-off                       10.237 mW            7.665 mW
   hold cells                                  461 (1.63%)          396 (1.53%)
   setup, slow corner                          +0.072 ns            +0.259 ns
   hold, fast corner                           +0.065 ns            +0.034 ns
   ==========================================  ===================  ==================

.. table:: Top's own cells, release 1.1 against release 1.2

   ==========================================  ===================  ==================
   Figure                                      r20 (release 1.1)    r33 (release 1.2)
   ==========================================  ===================  ==================
   tree buffers                                1,590                712
   dummy loads                                 336                  0
   tree buffers and dummy loads, area          46,768 um2           13,329 um2
   balancing and delay chain cells             109 (2,076 um2)      423 (3,170 um2)
   clock power, sign-off                       5.555 mW             3.008 mW
   total power with the four slices            55.607 mW            42.776 mW
   hold cells                                  1,677 (6.34%)        1,357 (5.61%)
   setup, slow corner                          +0.880 ns            +0.621 ns
   hold, fast corner                           +0.058 ns            +0.064 ns
   ==========================================  ===================  ==================

.. table:: Clock trees across the hierarchy, slow corner, sign-off parasitics

   ==========================================  ===================  ==================
   Figure                                      r20 (release 1.1)    r33 (release 1.2)
   ==========================================  ===================  ==================
   ``clk_core`` insertion, latest sink         3.280 ns             4.016 ns
   spread of all five trees' sinks             0.664 ns             0.679 ns
   macro clock lead over the register mean     0.217 to 0.472 ns    0.243 to 0.352 ns
   ``clk_rx`` domain skew                      0.065 ns             0.241 ns
   ``clk_fab`` domain skew                     0.089 ns             0.164 ns
   ==========================================  ===================  ==================

The leaner trees are slower: leaves of ``sg13g2_buf_2`` and stages of
``sg13g2_buf_4`` put the latest ``clk_core`` sink 0.74 ns later, inside the
5.1 ns limit, and the ``clk_rx`` trees, lined up on the latest ``clk_core``
group inside the slice, spread more. The balancing chains grew in number and
shrank in area and power, because they are now chains of ``sg13g2_buf_1``
behind the clock gates and at the top's ports instead of ``sg13g2_buf_16``
stages.

The power split by kind (``runs/r33_power_kinds.txt``) adds up to the
sign-off figures at both levels:

.. table:: Power by kind, sign-off, typical corner, workload activity (mW)

   ==========================================  ==========  ==========  ==========  ==========
   Kind                                        Slice r20   Slice r33   Top r20     Top r33
   ==========================================  ==========  ==========  ==========  ==========
   clock tree buffers                          3.692       1.774       4.605       2.631
   clock tree dummy loads                      0.231       --          0.150       --
   clock balancing and delay chains            0.402       0.057       0.693       0.272
   clock gates                                 0.055       0.053       0.104       0.101
   registers and latches                       3.645       3.549       6.939       6.738
   SRAM macros                                 1.937       1.937       0.262       0.261
   hardened slices (4 x the slice's figure)    --          --          40.948      30.660
   other logic, repair, hold and port buffers  0.275       0.295       1.906       2.112
   sign-off total                              10.237      7.665       55.607      42.776
   ==========================================  ==========  ==========  ==========  ==========

Run r33's split counts the hold cells (``sg13g2_dlygate4sd3_1``) as other
logic. The record script took every ``sg13g2_dl*`` cell for a latch until
this release, so run r20's and run r21's splits, and those written by
``make signoff`` itself in runs r28 and r33, count the hold cells among the
registers (0.02 mW at the slice and 0.22 mW at the top in run r33); the
totals are not affected. ``runs/r33_power_kinds.txt`` was written again with
the corrected script from run r33's sign-off files.

7. Working build against clean build
====================================

Run r30 built commit ``aaeedcb`` in the working build of this machine, which
held run r29's stages, and run r33 built commit ``7b182b3``, whose build inputs
equal ``aaeedcb``'s (it adds only ``runs/signoff.csv`` and
``signoff/pending``), from an empty build folder. ``make same-build`` in the
working build, with ``SAME_OTHER`` set to run r33's build folder, gave::

    IDENTICAL imw_slice/6_final.def  65008f7d46c7577e
    IDENTICAL imw_slice/6_final.v  597b30fa7bc01f9e
    IDENTICAL imw_top/6_final.def  2d2a043a1e8e5af0
    IDENTICAL imw_top/6_final.v  89b84823171d325c

Run r30's slice stages before the routed ECO were run r29's, whose slice was
started at commit ``7ec4fd2``; the slice's final DEF of run r30 also equals run
r28's.

8. What was not checked
=======================

* The top's hold-cell target of 3.0% is missed (5.61%). The split of its
  1,357 hold cells by what they feed was read once, by a script run by hand
  on run r30's final database, not by a committed check: 731 feed scan-data
  inputs, 294 the slices' ``rx`` inputs, 222 register data inputs, 22 the
  calendars' pins and 88 other cells. Neither remedy considered (stitching
  the top's chains again after the tree by clock group, or bypassing the
  ``clk_rx`` alignment delay in ``func``) was built.
* The logs, build folders and records of runs r24 to r27 were lost with the
  machine they ran on; their figures here were not read again.
* Why the top's sign-off reads its hold higher than the project's own
  sessions on the hand-off parasitics (+0.054 ns worst at sign-off in run
  r28, where the own session read ``fab_credit`` into
  ``u_fabric_tx.credit_q`` at +0.025 ns) was not traced.
* The top's routed shift stage was judged by the flat hold gate and by
  sign-off in run r33; its effect at the slow and typical corners was read
  only through the flat checks of that run.
* The split of run r33's power by kind was written again by hand with the
  corrected script, after the run.
