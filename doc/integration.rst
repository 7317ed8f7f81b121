=================
Integration Notes
=================

1. Placement in the Chip
========================

Jonesboro-IMW sits between the port framers on its north side and the
fabric interface on its south side. Its outline is about 5,275 x 1,030 um
(estimate). The ports of port ``N`` and the seven scan chains of slice ``N``
are on the north edge above that slice. The fabric bus, credit and frame
start, ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode`` and the six top
scan chains are at the centre of the south edge. The test access port is at
the west end. The port list is given in the Interface Specification, section
2, and the boundary timing in the Design Specification, section 3.3.

2. Hand-off Views
=================

The block is handed off as two levels, the slice ``imw_slice`` and the top
``imw_top``, which holds four slice instances. ``make signoff`` builds the
views of each level, listed below, under ``build/``. Every timing view is
written in a session that holds only its own corner.

.. table:: Hand-off views per level

   ===========  ===================================================  ===============================================
   View         Contents                                             Where make signoff writes it
   ===========  ===================================================  ===============================================
   GDS          layout of the level                                  ``build/imw_<level>/6_final.gds``
   LEF          abstract with pins, blockages and supply pins        ``build/imw_<level>/imw_<level>.lef``
   Liberty      slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast    ``build/imw_<level>/imw_<level>_<corner>.lib``
   netlist      Verilog netlist after scan insertion and routing     ``build/imw_<level>/6_final.v``
   SPEF         extracted parasitics for each corner                 ``build/signoff/imw_<level>/parasitics/``
   SDC          constraints of ``func``, ``shift`` and capture       ``constraints/``
   reports      hold by corner, mode and level                       ``runs/hold_signoff.txt``, ``build/handoff/hold/``
   ===========  ===================================================  ===============================================

The register map that software needs is given in the Interface
Specification, section 7.3.

3. Supply
=========

The slices carry their supply pins on TopMetal1. The top's TopMetal2
horizontal straps run over the slices and join every slice's TopMetal1 pins,
and the chip connects its supply to these TopMetal2 straps. The block routes
signals up to TopMetal1. Its static IR-drop limit of 3% per rail (2.0% in the
slice and 1.0% in the top) covers the drop inside the block only.

4. Clocks and Resets
====================

The clock and reset inputs are listed below. The four clock groups are
asynchronous to each other.

.. table:: Clock and reset sources

   =================  =======================  ==========================================================
   Input              Source                   Requirement
   =================  =======================  ==========================================================
   ``clk_core``       chip clock pin           115 MHz, south centre
   ``clk_rxN``        port framer ``N``        62.5 MHz, forwarded with the port's words, north edge
   ``clk_fab``        fabric interface         100 MHz, south centre
   ``tck``            chip test access port    10 MHz, west end
   ``rst_core_n``     chip reset               active low, any time
   ``rst_rxN_n``      port framer ``N``        active low, any time
   ``rst_fab_n``      fabric interface         active low, any time
   ``trst_n``         chip test access port    active low, any time
   =================  =======================  ==========================================================

Every reset is released inside the block through a synchronizer in its clock.
A reset also clears the far side of each asynchronous FIFO in that side's
clock, so every clock should run while a reset is asserted and released. What
a reset of one domain does is given in the Interface Specification, section
3.2.

5. Scan and Test
================

In mission mode ``scan_en`` and ``test_mode`` are tied to 0, and every scan
input is held at 0. For shift, one chip scan clock of 25 MHz drives every clock
pin (``clk_core``, ``clk_rx0`` to ``clk_rx3``, ``clk_fab`` and ``tck``), with
``scan_en`` and ``test_mode`` at 1. For capture, ``scan_en`` is 0 and
``test_mode`` stays at 1. With ``test_mode`` at 1 every reset input acts
directly, without its synchronizer. The block has 34 chains of at most 700
flops, seven per slice and six at the top.

The test access port follows IEEE 1149.1. It has no boundary-scan register,
and the manufacturer field of its identification code is left at zero for the
chip owner to set. The MBIST instruction starts a march of all 14 macros, as
the Interface Specification, section 8, describes.

6. Obligations of the Fabric
============================

The fabric interface must do the following.

* After ``rst_fab_n``, announce its free cell buffers by ``fab_credit``
  pulses, one per buffer, and return one pulse for each buffer it frees
  later. Pulses may come in consecutive cycles, and the count never exceeds
  255.
* Send ``fab_frame_start`` every 2,048 ``clk_fab`` cycles, sampled at the
  edge that launches beat 0 of slot 255. Slot 0 then starts 8 cycles after
  the frame start.
* Discard a copy that arrives without its last beat. Such a copy follows only
  a reset.
* Sample ``fab_data`` and ``fab_ctrl`` against the 4.5 ns output delay and the
  0.3 ns hold of the Design Specification, section 3.3.

7. Power-up Sequence
====================

The block is brought up in this order.

1. Start every clock and release the resets.
2. The fabric announces its credits and sends its first frame start, which
   aligns the transmitter.
3. Load the shadow calendar by configuration cells on port 0. Their answers
   return on the fabric bus, which needs step 2.
4. Request a swap through ``CONTROL.SWAP`` and wait until it reads 0. The
   calendar is then valid.
5. Start data traffic.

Cells accepted before step 4 wait in their queues and are not sent. A march
test leaves the calendar invalid, so steps 3 and 4 are repeated after it.

8. Open Items
=============

Both levels are signed off by one ``make signoff`` from a clean checkout
(run r17), and the pending list is empty. The README gives the state of every
target and the weaknesses that no check covers.
