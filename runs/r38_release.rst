====================================================
Run r38: Release 1.4, Clock Aim and Scan Chain Order
====================================================

1. Runs
=======

Release 1.3 (run r34, commit ``f399cae``) left two targets open: the
``clk_core`` sinks of the five trees spread over 0.941 ns against 0.7 ns, and
the top's hold cells took 6.09% of its cell area against 3.0%. Release 1.4
changes the top's flow; the RTL, testbench, constraints and slice layout
stay as they were. Runs r37 and r38 are working builds of the top on release
1.3's slice; runs r39 and r40 are clean ``make signoff`` runs. The table lists the
builds and checks.

.. table:: Builds and checks of runs r37 to r40

   ============================  =========  ==============================================================
   Step                          Commit     Reached
   ============================  =========  ==============================================================
   r37: top from its tree        (before    register chain, ``clk_rx``, ``clk_fab`` and ``tck`` chains
                                 965e8a1)   sized again on global-route estimates; routed; not signed off
   r38: top from its scan        (before    scan chains kept together by clock gate; routed ECO trims the
   stitching                     965e8a1)   register chain and its followers by equal delays; sign-off
                                            failed ``slack``, ``clocks`` and ``electrical``
   r38: top from its routed ECO  (before    followers lined up on the extracted wires, setup pass at
                                 965e8a1)   0.45 ns, capacitance margin 15%; sign-off failed
                                            ``electrical`` (``scan_in[0]``)
   r38: top from its routed ECO  965e8a1    shift ECO repairs capacitance too; SIGNOFF PASS imw_top;
                                            flat setup -0.014 ns
   r38: top from its routed ECO  fa6511b    setup pass at 0.70 ns; SIGNOFF PASS imw_top (31 checks) at
                                            the release bars; every check across the hierarchy passed
   r39: ``make signoff``         8d1c836    both levels rebuilt byte for byte and signed off; 15 of 18
                                            steps passed; ended by the session's stop
   r40: ``make signoff``         f3ad02e    all 18 steps passed; SIGNOFF PASS at both levels at the
                                            release bars; every figure and record equal to run r38's
   ============================  =========  ==============================================================

Run r38's builds ran in a copy of the build folder, whose stage digests name
their paths, and the folder was then moved in place of the top's build; the
digests were written again for the new paths and, where only comments of the
flow scripts had changed since the stage ran, for the new scripts. Run r39
rebuilds every stage from an empty folder and checks the result against the
working build (section 5).

2. Clock Aim
============

On run r34's routed database the slice clock pins and the top's register
mean were read three ways (slow corner, ns):

.. table:: Slice clock pins and register mean by estimate, run r34

   ===================  ===========  ===========  ===========  ===========  =============
   Parasitics           Slice 0 pin  Slice 1 pin  Slice 2 pin  Slice 3 pin  Register mean
   ===================  ===========  ===========  ===========  ===========  =============
   placement estimate   1.844        1.799        1.894        1.835        3.924
   global-route         1.805        1.811        1.921        1.869        4.111
   flow extraction      1.610        1.657        1.757        1.545        3.909
   ===================  ===========  ===========  ===========  ===========  =============

Placement estimates read the slice pins 0.14 to 0.29 ns slow and the register
tree within 0.02 ns, because the trunk's long wires run on the middle layers
(per branch stage 0.020 ns of wire delay estimated against 0.004 to 0.015 ns
extracted). Global-route estimates read both slow by about 0.2 ns, so the
offset between them comes close to the extracted one. The chain is now sized
again on them.

Run r37 (that change alone) left the register mean 0.131 ns after the latest
slice pin plus the slice's latency on the routed ECO's extraction; the flat
clock check on the flow's own parasitics read a spread of 0.601 ns. Its hold
cells took 5.75% of the top's cell area (1,410 cells).

In run r38 the routed ECO read the register mean 0.214 ns late, and took two
of the chain's eleven stages (0.123 ns each); the calendar pins' lead then
read 0.51 ns, and each got a chain of two ``sg13g2_buf_1``. The first ECO
shortened the ``clk_fab`` and ``tck`` chains by the same delay. Sign-off
then failed the port skew in ``shift``: ``tdo_en`` at 2.203 ns against a mean
of 3.412 ns, 1.208 ns against 1.2 ns. On the extracted wires the ``tck``
registers' mean was 2.612 ns against the core's 3.768 ns: the ``tck`` chain's
estimates are 0.7 ns (placement) and 1.2 ns (global route) slow. The ECO now
lines each follower up with the new register mean on the extracted wires;
in run r38 it kept ``clk_fab`` (3.515 ns against 3.523 ns) and added seven
stages to ``tck``.

The flat clock check of run r38 (sign-off parasitics, slow corner)::

    top             3813       2      3.121      3.790      3.450      0.669       0.639
    u_slice0        3444       4      3.252      3.782      3.541      0.529       0.514
    u_slice1        3444       4      3.222      3.751      3.511      0.529       0.514
    u_slice2        3444       4      3.208      3.738      3.497      0.529       0.514
    u_slice3        3444       4      3.210      3.739      3.498      0.529       0.514
    all five       17589      18      3.121      3.790      3.498      0.669       0.639
    clk_fab        183      3.360      3.566      0.206  PASS
    clk_core insertion 3.790 ns (limit 5.1)  PASS
    clk_core spread    0.669 ns (limit 0.7)  PASS

The columns of the tree rows are registers, macros, earliest, latest,
register mean, spread and register spread. The top's register mean now lies
0.05 to 0.09 ns before the slices' (0.39 ns after them in run r34); its
calendars' pins, 0.32 to 0.33 ns ahead of its mean, are the earliest sinks
and its latest register the latest, so the top's own tree sets the spread.
Its register spread rose from 0.534 ns (run r34) to 0.639 ns; that rise was
not traced.

3. Hold Cells
=============

``scripts/records/hold_causes.tcl`` follows each hold cell back to the pin
that starts its path and forward to the pins that end it. On run r34's
layout (1,499 cells)::

    port -> mixed                                        296       4834   19.7%
    register(clk_core) -> register(clk_core)SCD          829      13537   55.3%
    register(clk_fab) -> port                             71       1159    4.7%
    register(clk_fab) -> register(clk_core)D              40        653    2.7%
    slice -> register(clk_core)D                         205       3348   13.7%
    (nine smaller rows, 58 cells)

Every scan-data cell padded a hop between two clock groups: counted hop by
hop, 777 cells on hops from one gate's group to another's and 53 on hops
from a gate's group to an ungated flop, and none on a hop inside one group. The top's chains ran
in one serpentine over 20 um rows, which crosses the egress FIFO's
interleaved entry groups at almost every step. Kept together by gate, the
chains leave 4 scan-data hold cells. The ``port -> mixed`` row is the
slices' ``rx_data`` and ``rx_valid`` inputs, whose ``clk_rx`` registers are
reached about 3.5 ns after the port edge to meet ``clk_core`` in ``shift``.
Run r38's breakdown is ``runs/r38_hold_causes.txt``:

    start -> end                                       cells   area um2   share
    port -> mixed                                        309       5046   51.8%
    port -> register(clk_core)SCD                          2         33    0.3%
    port -> register(clk_fab)D                             2         33    0.3%
    register(clk_core) -> logic                            3         49    0.5%
    register(clk_core) -> mixed                            8        131    1.3%
    register(clk_core) -> register(clk_core)SCD            4         65    0.7%
    register(clk_core) -> sram                            15        245    2.5%
    register(clk_fab) -> logic                            11        180    1.8%
    register(clk_fab) -> port                             71       1159   11.9%
    register(clk_fab) -> register(clk_core)D              41        670    6.9%
    slice -> register(clk_core)D                         130       2123   21.8%
    total                                                596       9732

4. Timing After the Scan Order
==============================

The scan wires kept together by gate run longer: the global route of run
r38 reads 2.00 m against 1.55 m, sign-off 1.58 m against 1.14 m, and the
global placement is unchanged. Sign-off's setup at the slow corner fell to
-0.062 ns on ``u_config_unit.west_ctrl[0]`` to the enable of egress FIFO
entry 26, where the flow's extraction read +0.306 ns: ``_12780_``
(``sg13g2_inv_1``) drove 183 fF and ``_15044_`` (``sg13g2_nor2_1``) 164 fF,
against 151 fF and 122 fF on the corresponding cells of run r34. A setup pass
at 0.45 ns on the routed ECO resized one cell; sign-off read +0.130 ns and
the flat session -0.014 ns. At 0.70 ns the pass resized nine cells.

Sign-off also failed ``electrical``: ``input8973`` (``sg13g2_buf_1``), the
port buffer of ``scan_in[0]``, drove 308.5 fF against 300 fF in ``shift`` at
the slow corner. The mission mode holds the scan inputs constant, so its ECO
did not judge the net; the shift ECO now repairs slew and capacitance, and
inserted one buffer.

.. table:: Layouts of run r38 at ``fa6511b``

   ========================================  ==================  ==================
   Figure                                    Slice (run r34)     Top
   ========================================  ==================  ==================
   setup, slow corner (sign-off)             +0.165 ns           +0.289 ns
   hold, fast corner (sign-off)              +0.056 ns           +0.081 ns
   power, typical corner (sign-off)          7.717 mW            43.254 mW
   clock power, own split                    1.872 mW            2.866 mW
   cell area (sign-off)                      423,223 um2         387,338 um2
   wire length (sign-off)                    --                  1.58 m
   placed standard cells                     22,985              18,178
   hold cells                                337 (1.30%)         596 (2.51%)
   static IR drop (sign-off)                 0.129%              0.357%
   flat setup, func slow                     +0.130 ns           (whole design)
   flat hold, fast, three modes              +0.038 ns           (whole design)
   ========================================  ==================  ==================

5. Clean Rebuild
================

Run r39 ran ``make signoff`` in a fresh clone beside the locked limits, with
an empty build folder and an empty home. It was started at 18:01 on
``6fb2da5``; at 18:53, before its top build began and while the slice was
being built, the clone was moved to ``8d1c836``, whose changes from
``6fb2da5`` are the top's routed ECO setup margin (0.45 to 0.70 ns) and the
recorded sign-off figures. The slice's final DEF is byte-identical to the
working build's (its GDS differs in the library header's date), and its
sign-off gave ``SIGNOFF PASS imw_slice`` (30 checks) at the release bars.
The top's synthesized netlist and its placed database (``4_place.odb``) are
byte-identical to run r38's, and so are the top's final DEF and netlist
(the top's RTL to GDS step took 3,813 s). The top's sign-off gave
``SIGNOFF PASS imw_top`` (31 checks) at the release bars. The run was ended by the session's
stop during its 16th of 18 steps, the checks across the hierarchy, after
the first 15 had passed (both builds, both sign-offs, the hold reports, the
scan shift of the slice and of the whole design, the four-state reset
simulation, both floorplan checks, the supply check and the bad-input runs
of the supply check and the build comparison).

Run r40 ran ``make signoff`` in a fresh clone of commit ``f3ad02e`` beside
the locked limits, with an empty build folder and an empty home, on a new
machine on which no earlier build was left. ``f3ad02e`` differs from
``fa6511b`` in documents, records and the pending list alone. The run started
at 21:29 and ended at 23:55 with exit status 0 and all 18 steps passed: the
slice's RTL to GDS and views (3,139 s), the top's RTL to GDS and hand-off
views (3,267 s), the flat shift and capture hold, both sign-offs at the
release bars (``SIGNOFF PASS imw_slice``, 30 checks; ``SIGNOFF PASS
imw_top``, 31 checks, 767 s), the hold reports, the scan shift of the slice
and of the whole design, the four-state reset simulation, both floorplan
checks, the supply check and its bad-input run, the build comparison's
bad-input run, the checks across the hierarchy (1,147 s), the records and
the hand-off package. Its sign-off figures equal run r38's as
``signoff.csv`` records them (slice setup +0.165 ns, hold +0.056 ns,
7.72 mW; top setup +0.289 ns, hold +0.081 ns, 43.25 mW, cell area
387,338 um2, wire 1.58 m), and the five records that it wrote (hold by level
and corner, hold cells by cause, instances by kind, margins, power by kind)
equal run r38's files in this folder line for line, apart from their heading
line. No build of run r38 or r39 was left on the machine, so the final DEFs
were not compared byte for byte; their SHA-256 digests, for a later
comparison, begin:

.. table:: Final DEF and netlist digests of run r40

   ==========================  ================
   File                        SHA-256
   ==========================  ================
   ``imw_slice/6_final.def``   8bf04631662b9468
   ``imw_slice/6_final.v``     8222a51346b83393
   ``imw_top/6_final.def``     2052be1bf11108ba
   ``imw_top/6_final.v``       dd456308c66b90e6
   ==========================  ================

Run r40 is the clean rebuild of release 1.4.

6. Not Run or Open
==================

* On run r38's final layouts the checks across the hierarchy (flat timing,
  typical corner, clock trees, hold cells, floorplan figures), the scan shift
  of all 34 chains and of the slice's seven, and the top's floorplan and
  supply checks were run and passed. The four-state reset simulation, the
  slice's floorplan check and the bad-input runs of ``make signoff`` were not
  run again on run r38, since none of their inputs changed; run r40 ran
  them and every other step of ``make signoff`` (section 5).

* The spread of the five trees, 0.669 ns, leaves 0.031 ns under the
  limit; the top's own register spread rose from 0.534 ns to 0.639 ns
  and sets it. The cause of the rise was not traced.
* The ``tck`` chain's estimates at placement and global route are 0.7 to
  1.2 ns slow against the extraction; not traced.
* The slice's own scan chains were not reordered; 198 of its 337 hold cells
  (1.30% of its cell area) pad scan-data hops.
