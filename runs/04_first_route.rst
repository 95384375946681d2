==================================
Run 04: Clock Tree and First Route
==================================

The first run through the clock tree and routing started from the placement
with the scan chains stitched (floorplan of commit 6c9762b, clock tree and
routing settings of commit 281c478), on four threads and on eight for
detailed routing.

.. table:: Figures by stage

   =====================  ===============  ===============  ==============================================
   Stage                  Setup at SS      Hold at FF       Other figures
   =====================  ===============  ===============  ==============================================
   Placement              worst 0, ideal   n/a              16 chains of 400 and 401 flip-flops
   Clock tree and repair  +16.6 ps, TNS 0  +13.2 ps         4,184 hold buffers, 10,576 um2, 56%
   Global route, repair   +2.7 ps, TNS 0   +15.0 ps, TNS 0  overflow 0, 373 more hold buffers, SLVT 9.6%
   Detailed route         n/a              n/a              13,171 markers after iteration 0, about
                                                            1,250 after iteration 12, not converging
   =====================  ===============  ===============  ==============================================

The global route report (``5_1_grt_timing.rpt``) gives::

   corner        setup    setup TNS       hold     hold TNS
   slow            2.7          0.0       29.5          0.0
   fast          249.9          0.0       15.0          0.0

Detailed routing stalled. The router's table after iteration 6 shows the
markers on M4 and M5, and all but one of the 1,403 markers of iteration 5
lie on the pins of the coefficient memory::

   Viol/Layer          M4     V4     M5     V5     M6
   Short               20     25    148      1      5
   eolKeepOut         253      0    624      0     12

The coefficient memory (fakeregfile_64x64) is 28.0 um tall, which is no
multiple of the 48 nm M4 track pitch. Placed flush with the north core
edge, every one of its 208 pins sat 32 nm off the M4 tracks, and the router
warned about each. The floorplan now lowers such a macro by the least amount
that puts its pins on the tracks (commit 281c478), and the floorplan check
accepts a gap below one pitch, where no row fits.

The clock tree misses its insertion target. ``scripts/clock_tree.tcl`` on
the tree with placement estimates gave a mean insertion of 369.6 ps for
clk_core with a skew of 117.8 ps, against 300 ps (plan, section 14), and
147.3 ps for clk_cfg. The seven SRAM clock pins lie within the registers'
range of 319 to 437 ps. Three causes were found. The engine and solver
registers sit behind a unit gate and an inferred gate, and the tree builder
delays every other branch to match that depth. The 144 ungated clk_core
registers get a chain of nine BUFx12 (about 230 ps), which also toggles in
idle. clk_cfg arrives about 250 ps before clk_core, which sets the worst
setup path (the core reset level into ``s_axi_rdata``) and likely drove
many of the hold buffers. A trial with BUFx16f saved 24 ps. Balancing
clk_cfg against clk_core at its root and merging the two gate levels are
the fixes for the next tree.

The detailed route of this run was stopped when its process ended, with no
routed database written. Nothing after global routing (extraction, power,
drop, DRC, LVS) has been measured on it.
