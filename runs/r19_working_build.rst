==========================================
Run r19: Release 1.1 Working Build
==========================================

1. Run
======

Run r19 built both levels of release 1.1 in the working build folder, stage
by stage, ahead of the release run. It judged the shared tie cells at
placement, then took the slice to GDS and views, and the top to GDS on the
slice's routed views. It decided three things, each below with the tool's
own lines.

2. Tie distance after legal placement
=====================================

The first tie stage formed clusters within 40 um of a seed. Legal placement
then moved loads and ties by a few um, and the slice's floorplan check
failed on two pins::

    MISS  tie u_class_queues.g_class\[0\].storage_q\[14\]\[6\]$_DFFE_PP__483: rx_beat_data\[63\]$_DFF_P_/RESET_B is 45.2 um away
    MISS  tie u_class_queues.g_class\[0\].storage_q\[14\]\[6\]$_DFFE_PP__483: rx_beat_data\[61\]$_DFF_P_/RESET_B is 46.6 um away

Clusters now form within 35 um, which leaves room for legalization inside
the 40 um that the check holds.

.. table:: Slice tie stage, before and after

   ==============================  ==============  ==============
   Figure                          radius 40 um    radius 35 um
   ==============================  ==============  ==============
   tie cells after the stage       487             510
   loads per tie cell, tie-high    7.51            7.20
   farthest pin at the stage       39.3 um         34.6 um
   farthest pin after placement    46.6 um         36.2 um
   tie cells on reset pins         not counted     471
   starting utilization            51.85%          51.88%
   floorplan check                 2 misses        passed
   ==============================  ==============  ==============

The top's tie stage, on the slice's placed views, formed 390 shared tie
cells for 2,954 pins (7.57 a tie), and its floorplan check passed with 576
tie cells, 375 of them on reset pins, and the farthest pin 36.1 um away.

3. Slice hold behind an SRAM input buffer
=========================================

The routed slice's ECO stage buffers every SRAM input whose slew is over
0.45 ns. Such a buffer sharpens the slew at the macro pin, which raises the
macro's hold time there. The stage ran no hold repair in release 1.0, and
the final stage read::

    func extracted               slow  setup   0.103 ns  hold   0.025 ns
    func extracted               fast  setup   0.865 ns  hold  -0.006 ns

The worst path ran from ``u_bank0.write_data[18]`` through
``eco_macro_buffer13411`` to bank 0's ``A_DIN[18]``, with 0.354 ns of
library hold. Sign-off's timing group read +0.004 ns of hold at the fast
corner on that database, thin enough that the flat design, which in release
1.0 read 10 ps below the slice alone, would miss. The slice's ECO stage now
repairs hold after the SRAM buffers, to the flow's 0.05 ns margin, as the
top's has done since run r13. It inserted 6 hold buffers.

.. table:: Routed slice, before and after the ECO hold repair

   ===============================  ==============  ==============
   Figure                           before          after
   ===============================  ==============  ==============
   flow, fast hold (ns)             -0.006          +0.057
   flow, slow hold (ns)             +0.025          +0.168
   sign-off, setup slow (ns)        +0.072          +0.072
   sign-off, hold (ns)              +0.004          +0.065
   ===============================  ==============  ==============

4. Figures against the record
=============================

The full sign-off run of the slice at the release bars then failed one
check, ``record``, because the new outline moved the figures that
``runs/signoff.csv`` held from release 1.0::

    fail cell_area_um2: 4.6121e+05, recorded as 4.8279e+05 (within 9.66e+03)
    fail core_area_um2: 1.145e+06, recorded as 1.1869e+06 (within 2.37e+04)
    fail die_area_um2: 1.1728e+06, recorded as 1.2154e+06 (within 2.43e+04)
    fail excepted_endpoints: 1816, recorded as 1796 (within 0.02)

Every other check of that run passed. Both levels were signed off again
with ``--record`` on run r19's layouts, and the file was committed ahead of
the release run.

5. make signoff in the working build
=====================================

With the record committed (``bf4fb78``), ``make signoff`` ran in the working
build at commit ``08249c5``, which adds only run records. Every stage of
both levels was already built from the same content, so make reused them,
and the run spent its time on sign-off and the project's own checks. It took
about 65 minutes.

.. table:: Steps of make signoff, run r19

   ================================================  ===========  ==========================================
   Step                                              Time (s)     Verdict
   ================================================  ===========  ==========================================
   slice: RTL to GDS and views                       3            passed, nothing to rebuild
   top: RTL to GDS and hand-off views                5            passed, nothing to rebuild
   top: flat hold in shift and capture, fast         173          passed, +0.034 ns in both modes
   slice: sign-off, release bars                     689          SIGNOFF PASS imw_slice, 30 checks
   power sources in the configuration                5            passed
   top: sign-off, release bars                       1,115        SIGNOFF PASS imw_top, 31 checks
   hold reports                                      1            passed
   scan shift, slice                                 37           passed, 7 chains
   scan shift, whole design                          221          passed, 34 chains
   four-state reset simulation                       7            passed
   floorplan checks, slice and top                   17           passed
   supply inside the top's outline                   10           passed, 113,028 boxes inside
   supply check on the release 1.0 rows              11           failed on its bad input, as it must
   checks across the hierarchy                       1,455        passed
   records                                           8            passed
   hand-off package                                  41           passed, both folders complete
   ================================================  ===========  ==========================================

The figures against release 1.0 are listed below by kind. Areas are
standard cells only, from ``runs/r20_instance_kinds.txt`` (run r20, whose slice equals run r19's) and its release 1.0
copy ``runs/r18_instance_kinds.txt``.

.. table:: Release 1.0 (run r18) against release 1.1 (run r19)

   =========================================  ==============  ==============  ==============  ==============
   Figure                                     Slice r18       Slice r19       Top r18         Top r19
   =========================================  ==============  ==============  ==============  ==============
   tie cells on reset pins                    3,264           471             2,882           377
   other tie cells                            375             39              258             201
   tie cell area (um2)                        26,411          3,701           22,788          4,195
   hold buffers and delay cells               390             461             744             1,676
   hold cell area (um2)                       6,369           7,528           12,149          27,368
   placed standard cells                      26,696          23,607          21,358          19,825
   standard-cell area (um2)                   482,786         461,213         435,483         432,105
   die (um)                                   1,164.96        1,124.16        5,435.52        5,272.32
                                              x 1,043.28      x 1,043.28      x 1,073.52      x 1,073.52
   die area (um2)                             1,215,379       1,172,814       5,835,139       5,659,941
   setup, func slow (ns)                      +0.081          +0.072          +0.826          +0.841
   hold, worst mode and corner (ns)           +0.025          +0.065          +0.051          +0.050
   IR drop, worst net                         0.125%          0.071%          0.405%          0.415%
   =========================================  ==============  ==============  ==============  ==============

Over four slices and the top, placed cells fell from 128,142 to 114,253 and
standard-cell area from 2,366,627 to 2,276,957 um2. The flat shift hold at
the fast corner rose from +0.005 ns to +0.034 ns, with the scan inputs at
+0.067 ns, and flat capture hold from +0.015 ns to +0.034 ns. The top's hold
cells more than doubled, because its shift repair now holds a 0.10 ns margin
at every shift endpoint (1,052 hold buffers in the shift session).

6. What was not checked
=======================

Run r19 is not a clean rebuild, because make reused stages built earlier in
the same folder. Run r20 repeats it from a fresh clone. Metal density was
not checked, and the kit's extra DRC rules ran only in the slice's recording
run, not at the release bars.
