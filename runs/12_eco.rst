===========================================
Run 12: Incremental ECO Route and Vt Swaps
===========================================

Run 12 takes run 10's routed database through the ECO stage and the new
eco_vt stage of commit 560afa2, then the final stage and ``make signoff``.
The stages up to detailed routing have the same inputs as in runs 10 and
11, so ``make`` took run 10's results. A clean clone of commit 3fd1553
rebuilt those stages from an empty build folder during this run: its
4_cts.odb is equal byte for byte to run 10's, and its detailed route went
through the same marker counts (11,077, 1,094, 582, 10, 1, 0). Slacks
below are worst slacks with 5% OCV, in ps.

.. figure:: 12_final.png

   Final layout of run 12 by unit (``scripts/layout_picture.py`` on
   6_final.def).

Router markers before any change
================================

Run 11's ECO route ended at 661 markers, both after an incremental route
and after a full reroute. ``scripts/router_baseline.tcl`` reads run 10's
routed database (5_route.odb, the ECO's input) in a fresh session, removes
the filler cells as the ECO stage does, opens no net and lets the router
check every window once. Its first pass reported::

   [INFO DRT-0199]   Number of violations = 315.
   Viol/Layer          M1     M2
   Metal Spacing      117    198

Run 10's own routing session ended on the same database at 0 markers. The
315 are spacing markers on M1 and M2 that a router session reads back
from the database but did not report while routing it, so they are
present before the ECO makes any change. In run 11's report, 281 markers
named VDD or VSS, 164 of them together with the tree's root nets or the
clk_cfg delay chain, which carry a non-default rule of double spacing. The run was stopped during the
second pass, so its marker report was not written.

ECO stage
=========

The stage now routes only the changed nets again. The nets of neighbouring
cells stay routed, the new cells are joined to VDD and VSS before routing,
and no full reroute follows. The repair was the same as in run 11 (392
hold endpoints, 217 insertions, 402 BUFx2 added, nothing resized or
removed).

.. table:: Routing of the ECO, run 12

   ==============================  ===============================================
   Attempt                         Outcome
   ==============================  ===============================================
   789 changed nets open           760 and 378 markers, then DRT-1231 in the third
                                   pass: pin u_engine.access_write_reg/SE has no
                                   access point (the same pin as in run 11)
   That pin's net (net4418) open   1,151, 754, 738, 377, then 376 markers in every
   as well, 790 nets               pass to the 64th
   ==============================  ===============================================

The stage's report splits the 376 markers by the nets that they name::

   router markers, nets routed here        60
   router markers, other nets             316

The 316 are 315 metal spacing markers on M1 and M2, the count of the
baseline above, and one short between two unchanged nets. The 60 on the
routed nets are 34 shorts, 12 end-of-line keep-out, 10 cut spacing, one
cut short, one end-of-line spacing and two metal spacing markers. Each
of them names a net of a new hold buffer; 47 lie on M2, 2 on M3 and 11 on
vias (V2, V3, V5). The stage took
1 h 58 min (run 11: 3 h 28 min), 1 h 49 min of it in the router::

   mode   corner      setup       hold      setup       hold
                      before                after
   func   slow        114.2       22.3      114.9       36.0
   func   fast        286.3        1.4      286.2       10.3
   shift  slow        150.8       39.0      149.9       40.2
   shift  fast        270.4       11.6      269.5       14.4

Hold at FF came out at +10.3 ps again, so the loss against the repair's
15.0 ps does not come from rerouting the whole block. The worst endpoints
after the route (``scripts/path_excerpts.tcl`` on the stage's database)
were the statistics SRAM's address pins (+10.3 ps), a sample input
(+14.2 ps) and the clk_cfg to clk_core transfers (+14.4 ps).

Vt stage
========

``make eco_vt`` (flow/eco_vt.tcl) reads the ECO database with the ECO
stage's parasitics and, for each endpoint under 15 ps at FF in func and
then shift, gives the cells of its worst path the next slower Vt variant,
launching register first, as long as setup stays at or above its margin
and no slew or capacitance violation is added. The three variants of an
ASAP7 cell have the same LEF but for the obstructions on their Vt implant
layers, so no wire changes. The first launching register was enough on
every endpoint::

   mode   corner      setup       hold      setup       hold
                      before                after
   func   slow        114.9       36.0      114.9       36.0
   func   fast        286.2       10.3      286.2       15.0
   shift  slow        149.9       40.2      149.9       40.5
   shift  fast        269.5       14.4      269.5       15.1

   cells swapped 21, each SDFHx1 from LVT to RVT; the endpoint moved by
   6.1 to 9.6 ps (statistics address: 10.3 to 18.1 ps)

The stage ran in 2 min.

Sign-off
========

``make signoff`` ran on run 12's final database at commit 560afa2: the
views, then ``signoff`` and the own checks side by side, then the idle
power. Every check passed::

   SIGNOFF PASS santolina: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Sign-off figures, run 12

   ==============================  =============================================
   Figure                          Value
   ==============================  =============================================
   Setup, func at SS               +114.9 ps (u_regs.request_toggle_reg to
                                   memory_wdata[31]_reg, clk_cfg to clk_core)
   Setup, shift at SS              +166.2 ps
   Hold at FF, func and shift      +14.1 ps (sample_in_data[44] to
                                   u_fir.input_data[44]_reg), +35.0 ps at SS,
                                   +23.0 ps at TT
   Port skew                       23.8 ps clk_core, 7.2 ps clk_cfg at SS
                                   (limits 50 and 100 ps)
   Clock arrival, mean at SS       268.7 ps clk_core, 271.7 ps clk_cfg
   Clock slew                      31.1 ps at TT (limit 60 ps)
   Static IR drop                  2.877% VDD, 2.643% VSS (limit 3%)
   Power, workload at TT           29.21 mW, of which 12.79 mW in the SRAMs
   Routing                         0 opens, 0 shorts, 0 rule violations
                                   (signoff routing); 248,150 um, 497,897 vias
   DRC                             0 markers beyond the 17 stock classes (14,177
                                   in those) in 44 of 216 windows
   LVS                             0 opens, 0 shorts, ports, wells and devices
                                   pass (wires and pins traced to the cells)
   Cells                           51,678 placed, 7,779 um2, 55.7%
   ==============================  =============================================

The router's 34 shorts on the new nets are not in the layout: the sign-off
routing check, which runs the router's DRC engine over the whole die, and
the trace of the GDS to every pin both find 0 shorts.

Hold at FF misses the plan's 15 ps by 0.9 ps on one sample input, which
the flow's own timing reads at 15.0 ps or more. The SDC takes the port
budgets from the register nearest the mean clock arrival at every loaded
corner, and the flow times SS and FF in one session. Two openroad sessions
on the final database and its SPEF, with flow/santolina.sdc read after the
parasitics, show the difference::

   corners loaded   clk_core reference register      hold slack (ps)
   FF               u_engine.engine_wdata[54]_reg    14.13
   SS and FF        u_engine.product_a[84]_reg       15.40

``signoff`` times FF alone and reads 14.1 ps. The path's port buffer
(input260) is LVT and could take the swap, so the Vt stage must time its
hold endpoints with FF alone, which run 13 does.

.. table:: Own checks on the final database, netlist and views, run 12

   ==============================  ======  ==================================================
   Check                           Result  Figure
   ==============================  ======  ==================================================
   Scan flush, 16 chains           PASS    chains of 402 and 403 flops, 6,434 scan flops
   Four-state reset simulation     PASS    0 unknown outputs in 366 checked cycles
   Vt mix                          PASS    SLVT 9.0% of 51,678 cells
   Clock tree                      PASS    clk_core insertion 268.7 ps, skew 93.9 ps;
                                           clk_cfg 271.5 ps, skew 45.2 ps
   Idle power                      PASS    1.500 mW idle against 16.415 mW, 9.1%
   Floorplan and scan targets      PASS    on the final database
   Views check                     PASS    LEF and both Liberty files
   Views check on damaged views    PASS    each of six damaged copies fails it
   Four-path trial                 PASS    SS and FF, 0 overlaps, bumps, straps, pins
   ==============================  ======  ==================================================

Four-path trial slack, worst of the four copies, in ps::

   corner  interface   setup    hold
   SS      sample_in   680.4    158.8
   SS      sample_out  688.8    114.5
   SS      axi_in     1456.5    117.4
   SS      axi_out    1336.9    134.6
   FF      sample_in   807.6     51.0
   FF      sample_out  807.0     32.1
   FF      axi_in     1699.1     28.7
   FF      axi_out    1592.8     46.5

Unchecked
=========

- The 60 router markers on the nets that the ECO routed were not looked
  at one by one; ``signoff``'s routing check and the GDS trace judge the
  layout clean, and the DRC deck ran on 44 of the 216 windows.
- The baseline run stopped in its second pass, so the positions of its 315
  markers were not compared with the ECO's 316 one by one.
- clk_core skew stays 93.9 ps against the plan's 50 ps, as scripts/
  clock_tree.tcl counts it (late maximum less early minimum with the
  derate); ``signoff``'s own figure is 50.7 ps.
