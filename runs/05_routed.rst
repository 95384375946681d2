=============================
Run 05: First Routed Design
=============================

The second run took the full flow from synthesis to GDS on commit 0bb675e
(the floorplan that puts the coefficient memory's pins on the M4 tracks),
in a build folder of its own, on four threads and eight for detailed
routing.

.. table:: Figures by stage

   =====================  ===============  ===============  ==================================
   Stage                  Setup at SS      Hold at FF       Other figures
   =====================  ===============  ===============  ==================================
   Clock tree and repair  +27.8 ps, TNS 0  +14.8 ps         n/a
   Global route, repair   +41.7 ps, TNS 0  +15.0 ps, TNS 0  overflow 0
   Detailed route         n/a              n/a              1 marker after 64 iterations,
                                                            247,434 um of wire
   Final, extracted       +63.0 ps, TNS 0  +2.9 ps, TNS 0   10,607 um2 of cells, 56%
   =====================  ===============  ===============  ==================================

The final report of the flow (``6_final_timing.rpt``) gives::

   corner        setup    setup TNS       hold     hold TNS
   slow           63.0          0.0       18.8          0.0
   fast          264.8          0.0        2.9          0.0

Detailed routing now converged. After iteration 0 it held 11,310 markers,
mostly on M2 and M3, and after iteration 1 it held 1,030 with only 36 on
M4 and M5, against 2,678 on the first floorplan. One marker remains, a
metal spacing on M4 where the two stacked statistics sets abut::

   violation type: Metal Spacing
     srcs: inst:u_engine.u_stats1.u_ram net:u_engine.stats0_rdata\[0\]
     bbox = (81.9820, 92.8800) - (82.0060, 92.9280) on Layer M4

The lowest read data pin of the upper set lies on the abutment edge, so its
wire meets the lower set's obstruction. A gap of one M4 pitch between the
stacked sets, or an ECO of that one wire, is the fix for the next run.

The project's own checks ran on the final database and netlist.

.. table:: Own checks on the routed design

   ==============================  ======  ==================================================
   Check                           Result  Figure
   ==============================  ======  ==================================================
   Scan flush, 16 chains           PASS    every chain shifts with its inversions counted
   Four-state reset simulation     PASS    0 unknown control outputs in 366 cycles
   Vt mix                          PASS    SLVT 9.6%, LVT 18.1%, RVT 72.2% of 52,346 cells
   Floorplan and scan targets      PASS    16 chains, every scan flop and gate on scan_en
   Clock tree                      FAIL    clk_core insertion 331.7 ps, skew 106.3 ps,
                                           against 300 ps; clk_cfg 116.8 ps, skew 27.6 ps
   ==============================  ======  ==================================================

The seven SRAM clock pins arrive between 295.9 and 382.3 ps, within the
registers' range of 276.0 to 376.6 ps plus the 30 ps margin, so they are
balanced with the register tree. The insertion delay improved from 369.6 ps
(run 04) but still misses 300 ps for the causes given there.
