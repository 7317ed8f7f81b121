=============================================
Run r17: make signoff at the Final Commit
=============================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``1d36941`` with an empty
build folder and an empty home. Against run r16 (commit ``2e53700``) this
commit changes no RTL, constraint or flow script. It adds a testbench case
(two port-0 timeouts pending in slice 0 at once, in ``test=config_starve``),
shares the floorplan checks' scan-chain part between the levels, and moves
the step runner of the check scripts into one file. It took 2 h 39 in all.

.. table:: Steps of make signoff

   ======================================  ===========  ============================================
   Step                                    Time (s)     Verdict
   ======================================  ===========  ============================================
   slice: RTL to GDS and views             2,990        passed
   top: RTL to GDS and hand-off views      3,266        passed
   slice: sign-off                         (parallel)   SIGNOFF PASS imw_slice, 28 checks
   power sources in the configuration      6            passed, block unchanged
   top: sign-off                           1,478        SIGNOFF PASS imw_top, 30 checks
   hold reports                            0            passed
   scan shift, slice                       36           passed, 7 chains
   scan shift, whole design                198          passed, 34 chains
   four-state reset simulation             5            passed
   floorplan checks, slice and top         10           passed
   checks across the hierarchy             1,312        passed
   ======================================  ===========  ============================================

The verdicts::

    SIGNOFF PASS imw_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS imw_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FLAT CHECKS PASSED: flat-timing typical-hold clock-trees hold-share floorplan-figures
    12 passed, 0 failed

2. Figures
==========

The layouts came out the same as those of run r16, and the layout pictures
in this folder are byte for byte the same. Every sign-off figure below
equals its r16 value except the bench's: the slice's control mutants rose
from 95.0% to 100%, and the bench runs take longer.

.. table:: Figures of run r17

   ==============================  ====================  ====================
   Figure                          imw_slice             imw_top
   ==============================  ====================  ====================
   setup, func slow (ns)           +0.081                +0.826
   hold, worst mode and corner     +0.025 (fast)         +0.051 (shift fast)
   IR drop                         0.125%                0.405%
   placed cells                    26,696                21,358
   hold cells, share of area       1.32%                 2.79%
   DRC markers, LVS                0, clean              0, clean
   mutants caught, all / control   96.7% / 100%          93.3% / 95.0%
   lines / branches covered        98.5% / 97.8%         98.7% / 97.6%
   bench runs together (s)         37.1                  33.6
   ==============================  ====================  ====================

Own checks across the hierarchy::

    flat  func   slow   setup WNS 0.608   hold WNS 0.106
    flat  func   fast   hold WNS 0.015    flat capture fast  hold WNS 0.015
    flat  shift  fast   hold WNS 0.005    slice1_scan_in[0] -> u_slice1/rx_ready
    typical corner, every level and mode: hold WNS 0.057 or more
    grant and offer, 4 placements: setup 4.174 ns or more, hold 0.183 ns or more
    clk_core insertion 3.191 ns (limit 5.1)  PASS
    clk_core spread    0.642 ns (limit 0.7)  PASS
    clk_rx0..3 skew 0.069 ns, clk_fab skew 0.087 ns (limit 0.5)

3. Mutants
==========

Slice mutant 109 (bit 1 of the timeout event count stuck at 0) is now caught
by ``test=config_starve``, which reads ``DROPS_0_1`` as 0 where 2 is due. The
survivors left are the four that change no port (Design Specification,
section 13.2)::

    top    19 (all)      u_config_unit.u_frame_error_receiver.u_sync.stage1 is never reset
    top    26 (all)      u_slice2.u_bank0.write stuck at 0 in '~write' (read enable in writes)
    top    99 (control)  u_slice2.u_copy_reader.copy_c4 is never reset
    slice   0 (all)      u_bank1.enable stuck at 1

4. Not Checked
==============

* The limit of three pending events per counter, and the loss of a fourth,
  are not reached by any run; two pending timeouts are. The 16-bit counters'
  saturation at 65535 would take 0.6 ms or more of simulation, beyond the
  bench's time budget, and is not tested.
* The twelve bench runs took 37.1 (slice sign-off) and 33.6 (top sign-off) s together on a loaded machine,
  against the sign-off command's guide of 40 s.
