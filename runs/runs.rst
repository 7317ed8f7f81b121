=========
Run Table
=========

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainties, in ns. Before the clock tree, clocks are ideal and wires are
estimated from placement. Cell area is standard cells only, without the
macros. A dash means the run did not reach that stage.

.. table:: Runs

   =====  =========  =============================  ========  ========  =========  ========  =====  ==========  =============================================
   Run    Level      Stage reached                  WNS       TNS       Hold WNS   Overflow  DRC    Cell area   Record
   =====  =========  =============================  ========  ========  =========  ========  =====  ==========  =============================================
   r01    slice      synthesis, six depths          --        --        --         --        --     319,238     depth 22 chosen, r01_fifo_depth.rst
   r02    slice      legal placement, scan chains   +0.255    0         -0.410     --        --     428,311     r02_slice_place.rst
   r03    top        mutation check                 --        --        --         --        --     --          r03_mutants_tap.rst
   r04    top        legal placement, scan chains   -5.298    -40.145   --         --        --     377,530     r04_top_place.rst
   r05    slice      routed, GDS, sign-off          +0.313    0         +0.050     0         0      480,727     r05_slice_signoff.rst
   r06    slice      routed, GDS, sign-off          +0.004    0         +0.049     0         0      481,456     r06_slice_rebuild.rst
   r07    top        legal placement on r06 slice   -5.884    -23.534   --         --        --     369,907     r07_top_place.rst
   r08    top        legal placement, new chains    +0.250    0         --         --        --     369,882     r07_top_place.rst
   r09    slice      ECO stage on r06's layout      +0.040    0         +0.052     0         0      481,487     r09_slice_eco.rst
   r10    top        clock tree, port chains        --        --        --         --        --     --          r10_top_clocks.rst
   r11    flat       capture hold view, old top     +3.450    0         -0.796     --        --     --          r11_capture_hold.rst
   r12    slice      make signoff, clean clone      +0.081    0         +0.025     0         0      482,645     r12_slice_release.rst
   r13    top        make signoff, clean clone      +0.831    0         -0.079     0         5      435,075     r13_top_release.rst
   r14    slice      repair stage, SIGNOFF PASS     +0.081    0         +0.025     0         0      482,786     r14_slice_signoff.rst
   r15    top        routed, SIGNOFF PASS           +0.826    0         +0.051     0         0      435,483     r15_top_signoff.rst
   r16    slice      make signoff, clean clone      +0.081    0         +0.025     0         0      482,786     r16_release.rst
   r16    top        make signoff, clean clone      +0.826    0         +0.051     0         0      435,483     r16_release.rst
   r17    slice      make signoff, final commit     +0.081    0         +0.025     0         0      482,786     r17_release.rst
   r17    top        make signoff, final commit     +0.826    0         +0.051     0         0      435,483     r17_release.rst
   r18    slice      release 1.0, release bars      +0.081    0         +0.025     0         0      482,786     r18_release.rst
   r18    top        release 1.0, release bars      +0.826    0         +0.051     0         0      435,483     r18_release.rst
   r19    slice      release 1.1, make signoff      +0.072    0         +0.065     0         0      461,213     r19_working_build.rst
   r19    top        release 1.1, make signoff      +0.841    0         +0.050     0         0      432,105     r19_working_build.rst
   r20    slice      release 1.1, release bars      +0.072    0         +0.065     0         0      461,213     r20_release.rst
   r20    top        release 1.1, release bars      +0.880    0         +0.058     0         0      432,110     r20_release.rst
   r21    slice      release 1.2 flow, clean clone  +0.254    0         +0.051     0         0      423,354     r21_clock_power.rst
   r21    top        release 1.2 flow, clean clone  +0.518    0         +0.052     0         0      395,369     r21_clock_power.rst
   r22    both       working build, same commit     = r21     = r21     = r21      = r21     = r21  = r21       r21_clock_power.rst
   r23    slice      routed, electrical check       --        --        --         --        --     --          r21_clock_power.rst
   r24    flat       working build, flat hold gate  --        --        -0.093     --        --     --          r24_release.rst
   r25    both       clean clone, stopped by hand   --        --        --         --        --     --          r24_release.rst
   r26    slice      release 1.2 flow, clean clone  +0.259    0         +0.034     0         0      422,659     r24_release.rst
   r26    top        release 1.2 flow, clean clone  +0.619    0         +0.054     0         0      393,743     r24_release.rst
   r27    both       working build, same as r26     = r26     = r26     = r26      = r26     = r26  = r26       r24_release.rst
   r28    slice      make signoff, release bars     +0.259    0         +0.034     0         0      422,659     r24_release.rst
   r28    top        make signoff, release bars     +0.619    0         +0.054     0         0      393,743     r24_release.rst
   r29    flat       working build, flat hold gate  --        --        +0.019     --        --     --          r24_release.rst
   r30    top        working build, routed shift    +0.621    0         +0.064     0         0      394,859     r24_release.rst
   r31    both       clean clone, stopped by hand   --        --        --         --        --     --          r24_release.rst
   r32    both       clean clone, stopped by hand   --        --        --         --        --     --          r24_release.rst
   r33    slice      release 1.2, release bars      +0.259    0         +0.034     0         0      422,659     r24_release.rst
   r33    top        release 1.2, release bars      +0.621    0         +0.064     0         0      394,859     r24_release.rst
   r34    slice      release 1.3, working build     +0.165    0         +0.056     0         0      423,223     r34_release.rst
   r34    top        release 1.3, working build     +0.598    0         +0.065     0         0      401,888     r34_release.rst
   r35    both       clean clone, stopped by hand   --        --        --         --        --     --          r34_release.rst
   r36    slice      make signoff, clean clone      +0.165    0         +0.056     0         0      423,223     r34_release.rst
   r36    top        make signoff, clean clone      +0.598    0         +0.065     0         0      401,888     r34_release.rst
   r37    top        routed, not signed off         +0.931    0         --         0         --     400,382     r38_release.rst
   r38    top        release 1.4, working build     +0.289    0         +0.081     0         0      387,338     r38_release.rst
   r39    slice      make signoff, clean clone      +0.165    0         +0.056     0         0      423,223     r38_release.rst
   r39    top        make signoff, ended by stop    +0.289    0         +0.081     0         0      387,338     r38_release.rst
   r40    slice      make signoff, clean clone      +0.165    0         +0.056     0         0      423,223     r38_release.rst
   r40    top        make signoff, clean clone      +0.289    0         +0.081     0         0      387,338     r38_release.rst
   r41    slice      make signoff, clean clone      +0.087    0         +0.052     0         0      425,448     r42_release.rst
   r41    top        make signoff, failed fanout    --        --        --         0         0      --          r42_release.rst
   r42    slice      release 1.5, clean clone       +0.087    0         +0.052     0         0      425,448     r42_release.rst
   r42    top        release 1.5, clean clone       +0.330    0         +0.081     0         0      387,735     r42_release.rst
   r43    slice      release 1.4 layout rebuilt     --        --        --         --        --     --          r42_release.rst
   r44    slice      make signoff, clean clone      +0.087    0         +0.052     0         0      425,448     r42_release.rst
   r44    top        make signoff, clean clone      +0.330    0         +0.081     0         0      387,735     r42_release.rst
   =====  =========  =============================  ========  ========  =========  ========  =====  ==========  =============================================

The r01 cell area is the synthesized area at depth 22. Slack of r05 and r06
is the sign-off command's, after extraction. ``signoff.csv`` in this folder
is written by ``signoff run --record`` and holds the recorded figures. The r02 hold figure is
before the clock tree and hold repair, on the banks' data inputs.

Run r37's slack and cell area are the flow's own, on its nominal extraction;
it was not signed off. The slice figures of runs r39 and r40 are their sign-offs'.
