==========================================================
Run r12: Slice from a Clean Checkout, First make signoff
==========================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``029c276`` with an empty
build folder. Its slice stage built the slice from RTL to GDS and views with
the taller core (272 rows), the chain order of commit ``8555eb4`` and the
electrical repair stage of run r09, and then ran sign-off on it while the top
was built.

2. Results
==========

The floorplan stage gave::

    die 1164.96 x 1043.28 um, core 1154.40 x 1028.16 um
    cell area 404439 um2 (scan flops), free core 777811 um2, utilization 52.0%

The repair stage found seven slew and four fanout misses on the routed
wires, among them a 3.12 ns slew against a 2.51 ns limit, and added four
buffers. Sign-off judged the layout::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst
          u_residue.u_macro/A_ADDR[4] 0.7755 ns (at most 0.5952),
          u_bank0.u_macro/A_DIN[27] 0.7513 ns (at most 0.5952)
    FAIL  crossings    7 of 8 items passed
          fail other/u_rx_fifo.g_entry[*].entry_q, scan_out: matches no crossing
    SIGNOFF FAIL imw_slice (not signed off): 25 passed; failed: crossings, record;
          open: electrical

.. table:: Sign-off figures of the slice

   ==============================  ====================  ====================
   Figure                          r06                   r12
   ==============================  ====================  ====================
   die (um)                        1,227.84 x 990.36     1,164.96 x 1,043.28
   setup, func slow (ns)           +0.004                +0.081
   hold, worst (ns)                +0.049                +0.025 (fast)
   clk_core latency (ns)           1.544                 1.550
   clock skew (ns)                 0.603                 0.513
   IR drop                         0.057%                0.128%
   placed cells                    26,593                26,685
   DRC, LVS                        0, clean              0, clean
   power (mW)                      9.89                  10.27
   ==============================  ====================  ====================

3. Diagnosis
============

The crossing entry for a chain that ended on a port FIFO word was written
for the chain order before commit ``8555eb4``. No chain ends there now, so
the entry matches nothing, which sign-off counts as a failure; it is removed.

The repair stage left four SRAM inputs over the limit. It judged them on the
flow's nominal extraction, which read 0.70 ns where sign-off's slow corner,
with 12% more capacitance, read 0.78 ns, and ``repair_design`` then judged
its own fixes on estimates. The stage now also puts a buffer beside every
SRAM input whose extracted slew is above 0.45 ns (run r14).

The record check failed because ``runs/signoff.csv`` still held run r06's
figures (power 9.89 mW against 10.27 mW).

4. Not Checked
==============

Nothing in sign-off was skipped. The slice's views of this run fed the top
of run r13.
