=======================================
Run 11: ECO Stage, Final Design, Views
=======================================

Run 11 takes run 10's routed database (commit 8d782cd, whose stages up to
detailed routing have the same inputs as commit 9e6928b) through the ECO
stage of commit 9e6928b, the final stage, the hand-off views and the
sign-off. The stages up to detailed routing were not run again: their
content keys were unchanged, so ``make`` took run 10's results. Setup at SS
and hold at FF below are worst slacks with 5% OCV.

.. figure:: 11_final.png

   Final layout of run 11 by unit (``scripts/layout_picture.py`` on
   6_final.def): the FIR array in the south half with decap over it, the
   engine to the east and the solver to the west below the macro row.

ECO stage
=========

The stage extracts the routed database in a session of its own
(``flow/extract.tcl``), reads the parasitics into SS and FF, and repairs in
func with scan_en free, to 15 ps of hold margin on extracted wires. On run
10's database it found 392 hold endpoints under the margin and inserted 217
BUFx2 cells; setup had no violation and slew and capacitance none.
Legalization with every unchanged cell held moved 402 cells, at most
18.2 um.

The routing of the changes went as follows, all with eight threads. Pass
counts and markers are from the stage's log.

.. table:: Routing of the ECO

   ===========================  ===============================================
   Attempt                      Outcome
   ===========================  ===============================================
   Changed nets only (a first   passes of 19.6 and 21.0 min, then DRT-1231 in
   version of the stage,        the third pass: pin u_engine.access_write_reg/SE
   stopped by hand)             has no access point; that pin's net was not open
   Changed nets and the nets    7,209 and 796 markers, then the same DRT-1231 on
   of the 3,664 cells next to   the same pin in the third pass
   changed cells (789 nets
   changed in all)
   Retry with that pin's net    7,869, 1,469, 1,186, 662, then 661 markers in
   open as well                 every pass to the 64th
   Every signal wire removed,   11,946, 1,617, 1,058, 673, 662, then 661 markers
   all 51,678 nets routed       in every pass to the 64th
   again from the guides
   ===========================  ===============================================

The stage took 3 h 28 min, 3 h 21 min of it in detailed routing. The full
route ended with the same 661 markers as the incremental retry, in a
report equal byte for byte: metal spacing (336, 118 of them on M1),
recheck (159), end-of-line keep-out (110), shorts (33) and other spacing
rules (23), on M1 (118), M2 (432), M3 (94) and above (17). 281 of them
name VDD or VSS, 164 of those together with a clock net (the clk_cfg delay
chain and the tree's root nets), and 228 name only nets called netN; the
seven of those looked up are driven by buffers that placement's repair
added. The markers lie a median 3.1 um and
at most 21.9 um from the nearest of the 402 new buffers, so they are not
on the new cells. Run 10's own detailed routing of the same database
before the ECO ended at 0 markers. The cause was not found in this run: a
check of run 10's routed database with the router's DRC engine, loaded as
the ECO stage loads it, was stopped by the machine's memory limit (42 GB)
before it reported.

The cells beside the pin named in DRT-1231 were the same before and after
legalization (a probe of the legalized database), so that miss is not
caused by a new neighbour either.

The stage's report gives, in ps, extracted with OpenRCX in a session of
its own::

   mode   corner      setup       hold      setup       hold
                      before                after
   func   slow        114.2       22.3      115.0       35.9
   func   fast        286.3        1.4      286.1       10.3
   shift  slow        150.8       39.0      150.8       40.2
   shift  fast        270.4       11.6      270.4       14.8

   cells added 402 (BUFx2), removed 0, resized 0; slew and capacitance
   violations 0 before and after

Hold at FF rose from +1.4 to +10.3 ps, 4.7 ps short of the 15 ps margin,
as on the development database (+10.0 ps after its full reroute): the
repair reaches 15.000 ps on the first extraction, and the route that
follows moves the slack again.


Sign-off
========

``make signoff`` ran on run 11's final database at commit abd7683 (the
flow of commit 9e6928b): the views, then ``signoff`` and the own checks
side by side, then the idle power. ``signoff`` failed only its record
check, whose figures still were run 09's::

   FAIL  record       18 of 21 items passed
           fail bench_idle_end_ns: 16917, recorded as 15901 (within 318)
           fail bench_idle_start_ns: 13917, recorded as 12901 (within 258)
           fail setup_slack_ns: 0.11499, recorded as 0.037283 (within 0.02)
   SIGNOFF FAIL santolina (not signed off): 28 passed; failed: record; not
     applicable: frozen, antenna, rebuilt, levels, faults

The idle segment moved with the new idle state (plan, section 13.1) and
setup moved with the flow, so a second full run with ``--record`` followed
on the same build and gave::

   SIGNOFF PASS santolina: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


.. table:: Sign-off figures, run 11

   ==============================  =============================================
   Figure                          Value
   ==============================  =============================================
   Setup, func at SS               +115.0 ps (u_regs.request_toggle_reg to
                                   memory_wdata[31]_reg, clk_cfg to clk_core)
   Setup, shift at SS              +166.6 ps
   Hold, func and shift            +10.3 ps at FF (statistics address to the
                                   statistics SRAM), +35.9 ps at SS, +22.5 ps
                                   at TT
   Port skew                       22.8 ps clk_core, 7.0 ps clk_cfg at SS
                                   (limits 50 and 100 ps)
   Clock arrival, mean at SS       268.7 ps clk_core, 271.2 ps clk_cfg
   Clock slew                      32.0 ps at TT (limit 60 ps)
   Static IR drop                  2.878% VDD, 2.642% VSS (limit 3%)
   Power, workload at TT           29.21 mW, of which 12.79 mW in the SRAMs
   Routing                         0 opens, 0 shorts, 0 rule violations
                                   (signoff routing); 248,190 um, 499,051 vias
   DRC                             0 markers beyond the 16 stock classes (14,193
                                   in those) in 44 of 216 windows
   LVS                             passes (wires and pins traced to the cells;
                                   the kit has no LVS deck)
   Gate-level simulation, equiv    pass on both netlists; 6,441 registers and
                                   90 outputs proved equal
   Cells                           51,678 placed, 7,779 um2, 55.7%
   ==============================  =============================================

.. table:: Own checks on the final database, netlist and views, run 11

   ==============================  ======  ==================================================
   Check                           Result  Figure
   ==============================  ======  ==================================================
   Scan flush, 16 chains           PASS    chains of 402 and 403 flops, 6,434 scan flops
   Four-state reset simulation     PASS    0 unknown outputs in 366 checked cycles
   Vt mix                          PASS    SLVT 9.0% of 51,678 cells, LVT 16.7%
   Clock tree                      PASS    clk_core insertion 268.7 ps, skew 93.2 ps;
                                           clk_cfg 271.0 ps, skew 44.9 ps
   Idle power                      PASS    standard-cell power 1.499 mW idle against
                                           16.415 mW at full load, 9.1% (limit 15%)
   Floorplan and scan targets      PASS    on the final database
   Views check                     PASS    LEF and both Liberty files
   Views check on damaged views    PASS    each of six damaged copies fails it
   Four-path trial                 PASS    SS and FF, bumps, straps, pin access
   ==============================  ======  ==================================================

The idle figure is the first in the TDD idle state of plan section 13.1
(LOOP and COMMIT_EN set, an update parked, data toggling with valid low);
run 09's 8.6% was measured in the earlier idle state, with receive
disabled. The seven SRAM clock
pins arrive between 223.3 and 306.5 ps at SS, within the registers' 226.9
to 316.5 ps. ``signoff``'s own skew figure (clock_skew_ns) is 50.4 ps; the
project's script counts late maximum less early minimum with the derate
and gives 93.2 ps against its 50 ps target, which stays missed.

Four-path trial (``make four-path-trial`` on the views of this database),
slack in ps, the same for the four copies within 1 ps::

   corner  interface   setup    hold
   SS      sample_in   685.1    159.1
   SS      sample_out  683.5    114.5
   SS      axi_in     1462.9    115.7
   SS      axi_out    1344.9    132.3
   FF      sample_in   809.1     50.8
   FF      sample_out  803.5     32.7
   FF      axi_in     1701.5     28.1
   FF      axi_out    1599.1     44.8

   overlaps 0; on each copy 36 of 36 supply points under a bump of their
   own net and 16 of 16 straps on the chip's grid; 127 south, 49 west and
   49 east pins reached by the global route

The Liberty latencies of the clock pins (``make check-views``) are
217.8 to 317.1 ps on clk_core and 261.0 to 315.7 ps on clk_cfg at SS, and
153.4 to 204.2 ps and 159.9 to 180.1 ps at FF.

Unchecked
=========

- The router's own report of the ECO route lists 661 markers.
  ``signoff``'s routing check runs the router's DRC engine over the whole
  die (two halves, at tile sizes of 17 and 21 um) on the final database,
  with nets of a non-default rule held to the LEF's spacing; it kept 89
  markers of its own in its reports and judged 0 violations, and the DRC
  deck found none outside the stock classes in its 44 windows. 164 of the
  router's markers pair a clock net, which carries a non-default rule, with
  VDD or VSS, which fits spacing held to that rule rather than to the LEF.
  The rest were not explained, and no run checked the deck's other 172
  windows.
- Hold at FF is +10.3 ps, short of the plan's 15 ps margin for the change
  to the chip's flat timing.
- The views were built and checked but are not committed: handoff/ stays
  empty until the markers above are settled, and signoff's rebuilt check
  has nothing to compare.
- The run began from run 10's routed database; no clean clone of this
  commit has been taken through the whole flow, and a clean rebuild would
  spend about 3.5 h in the ECO stage as it stands.
- The dynamic drop is not measured; plan section 13.2 gives the estimate.
