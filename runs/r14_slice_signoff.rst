===================================
Run r14: Slice Signed Off
===================================

1. Run
======

Run r12's slice was taken again from its routed database
(``make slice-all``, which reran only the repair stage and what follows it)
with the repair stage of commit ``7cf04a0``, which buffers every SRAM input
whose extracted slew is over 0.45 ns. Sign-off then ran with the stale
crossing entry removed and wrote the slice's figures to ``runs/signoff.csv``
(``signoff run signoff/imw_slice.toml --record``).

2. Results
==========

The repair stage buffered nine SRAM inputs::

    eco: buffer at u_bank0.u_macro/A_DIN[27], 0.678 ns
    eco: buffer at u_residue.u_macro/A_ADDR[4], 0.595 ns
    ...
    eco: 9 SRAM inputs buffered
    [INFO DRT-0199]   Number of violations = 0.

Sign-off passed every check that applies::

    SIGNOFF PASS imw_slice: 28 passed; not applicable: frozen, rebuilt, levels,
    goals, faults, record

.. table:: Sign-off figures of the slice

   ==============================  ====================  ====================
   Figure                          r12                   r14
   ==============================  ====================  ====================
   slew misses at SRAM inputs      4 (worst 0.776 ns)    0
   setup, func slow (ns)           +0.081                +0.081
   hold, fast, both modes (ns)     +0.025                +0.025
   hold, typical (ns)              +0.071                +0.071
   clk_core latency (ns)           1.550                 1.550
   clock skew (ns)                 0.513                 0.512
   port skew (ns)                  0.300                 0.300
   IR drop                         0.128%                0.125%
   placed cells                    26,685                26,696
   cell area (um2)                 482,645               482,786
   DRC, LVS                        0, clean              0, clean
   ==============================  ====================  ====================

Hold by mode and corner, from ``scripts/records/hold_reports.py`` on this
run::

    imw_slice  func   fast_1p32V_m40C      0.025  bank1_bist_write_data[0] -> u_bank1.u_macro
    imw_slice  func   slow_1p08V_125C      0.126  bank1_bist_write_data[0] -> u_bank1.u_macro
    imw_slice  func   typ_1p20V_25C        0.071  bank1_bist_write_data[0] -> u_bank1.u_macro
    imw_slice  shift  fast_1p32V_m40C      0.025  bank1_bist_write_data[0] -> u_bank1.u_macro
    imw_slice  shift  slow_1p08V_125C      0.126  bank1_bist_write_data[0] -> u_bank1.u_macro
    imw_slice  shift  typ_1p20V_25C        0.071  bank1_bist_write_data[0] -> u_bank1.u_macro

.. image:: imw_slice_r18_final.png
   :width: 900

3. Not Checked
==============

This layout was not rebuilt from a clean checkout: run r12 was, and this run
changed only its repair stage and what follows. Since commit ``7f63174`` the
repair stage's script also holds the top's hold repair, which the slice
leaves off, so a rebuild reruns that stage and should give this layout
again; that rebuild has not been run. Flat timing with this slice is judged
with the top of run r15.
