==========================================
Run 07: Power Grid Ladder and Clock Tree
==========================================

Two trials on one placement decided the power grid and the clock tree of
the next full run. The placement came from the flow through detailed
placement on commit b198497's RTL with the new floorplan (the strap ladder
of ``flow/pdn.tcl`` and the statistics sets one halo apart), on four
threads.

Power grid
==========

Sign-off of run 06 found 81 markers of M6.W.2 and 20 of V7.M7.EN.1, all at
the via stacks from the M8 mesh to the M5 straps. A stack straight from M5
to M8 lands on an M6 pad as tall as the M8 strap (1.6 um), and M6 allows at
most 0.64 um across its direction::

   M6.W.2 : Max. vertical width of M6 : 640nm

The grid now has straps of its own on M6 (0.288 um) and M7 (0.544 um), and
every via array from M5 to M8 keeps the 78 nm cut pitch. The floorplan
database was stripped to the grid and the macros, streamed with the
platform's layer map, cut into three windows of 22 um (core at 40, 30 um;
statistics sets at 60, 70 um; capture row at 120, 60 um) and checked with
the flow's KLayout deck. The whole die took over ten minutes on the M1 and
M2 rails alone and was stopped.

.. table:: DRC of the grid and macros in three windows

   =========================  =======  ====================================
   Rule                       Markers  Where
   =========================  =======  ====================================
   M6.W.2, V7.M7.EN.1         0        none
   V1.W.1, V1.M1.EN.1         172      cut slivers at the window edges
   V7.W.1, V8.W.1             49       cut slivers at the window edges
   V2 to V7 AUX.2, M8, M9     4,171    classes that stock blocks break
                                       too (not judged by sign-off)
   =========================  =======  ====================================

Every marker outside the stock classes lies on a window edge, where the
cut leaves partial vias. The windows hold no cells, so the rules between
cells, rails and signal wires were not checked here.

Clock tree
==========

The tree was built twice more on the same placement with the flow's clock
tree step and the project's hooks, then measured with
``scripts/clock_tree.tcl`` at SS with placement parasitics.

.. table:: clk_core tree by trial

   ==========================================  =========  ========  ==========  ==================
   Trial                                       Insertion  Skew      Setup WNS   Hold after repair
   ==========================================  =========  ========  ==========  ==================
   LVT BUFx12 tree, LVT clock gates            356.9 ps   134.8 ps  -13.2 ps    +14.8 ps,
                                                                                4,029 buffers
   SLVT BUFx12, BUFx16f root, SLVT gates       305.6 ps   107.3 ps  -4.8 ps     -90.5 ps (TNS
                                                                                -118 ps), 28 buffers
   As above, sink clusters of 30 within 60 um  302.7 ps   115.2 ps  +7.4 ps     -132.9 ps,
                                                                                617 buffers
   ==========================================  =========  ========  ==========  ==================

The trace of the latest sinks showed the causes. The unit gates sit three
buffer levels below the root (125 ps), each gate adds 35 to 80 ps, and the
largest branches (FIR 1,772 sinks, engine 1,473, solver 1,206) have four or
five levels below their gate. Every other branch is then padded to match
with chains of delay buffers, up to nine on the ungated registers. SLVT cells
are about 14% faster at SS, which took 51 ps off the mean. Larger sink
clusters gained 3 ps and cost more skew and hold buffers, so the second
trial was taken: SLVT buffers, a BUFx16f root and SLVT clock gates (the unit
gates in ``qec_clock_gate`` and the inferred ones).

The figures are from placement parasitics, and the next run measures the
routed tree. The worst hold endpoint left in the second trial is a shift
path (QN to SI) between branches of different latency, for the repair after
global routing to take up.
