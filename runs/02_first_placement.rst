===========================
Run 02: First Placement
===========================

The first placement of the full design used the outline derived from the
synthesis of commit 8ac0267 (47,953 cells, 6,868.8 um2 of cells, 6,414
flip-flops) and ran on the RTL of commit f235711 with the flow of commit
6c9762b, before the scan chains were stitched.

.. table:: First placement

   ==========================================  ===============================
   Item                                        Value
   ==========================================  ===============================
   Cells after synthesis                       48,258 (6 macros)
   Clock gates                                 52 (12 in RTL, 40 inferred)
   Core                                        168.804 x 112.320 um
   Utilization at the floorplan                53.16%
   Placed instances                            55,551
   Global placement overflow                   0.91 on 16 tiles (0.03%)
   Setup at SS, ideal clocks                   WNS 0, TNS 0, worst +228.7 ps
   Hold before the clock tree                  51 endpoints negative
   Vt mix                                      LVT 31.7%, RVT 59.7%, SLVT 8.6%
   ==========================================  ===============================

The worst clk_core path runs from the start register of the engine to the
capture's block counter. These lines come from ``3_place_setup.rpt``::

   Startpoint: capture_start_reg   Endpoint: u_capture.blocks_left[11]_reg
      90.49  capture_start_reg/QN (SDFHx1_L)
     233.01  _44599_/Y (AND5x1_SL)      fanout 2, 14.8 fF
     411.16  place3051/Y (BUFx5_L) ...  510.11 place3050/Y (BUFx2_L)
     704.33  data arrival  |  935.56 required  |  slack 228.68 (MET)

The 20 worst clk_core endpoints lie in the capture's block counter and the
solver's accumulators. None lies in the FIR, whose multiplier array the
requirements name as the main wiring risk. The slack is taken with ideal
clocks, so the clock tree and the late gated SRAM clocks will use part of
it. The floorplan check passed with the chains marked as not yet stitched,
and failed as intended on two damaged copies of the placed DEF (one sample
output pin moved to the west edge, one capture buffer turned to R90).
