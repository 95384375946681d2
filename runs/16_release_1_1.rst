======================================================================
Run 16: Corrected RTL to Sign-off, ECO Route and Vt Fixes, Release 1.1
======================================================================

Run 16 takes the RTL with review finding R23 fixed (commit 48df1f2) from
synthesis to sign-off on a clone of the repository with an empty build
folder, builds the hand-off views, and signs them off as release 1.1.
On the way it found and fixed two faults of the stages after routing: the
ECO route's stops in DRT-1231 and the Vt stage's single pass. Slacks are
worst slacks with 5% OCV, in ps.

.. figure:: 16_final.png

   Final layout of run 16 by unit (``scripts/layout_picture.py`` on
   6_final.def).

Flow from an empty build folder
===============================

A clone of commit 905ce86 (RTL of 48df1f2, flow of release 1.0.1) ran
``make final`` from an empty build folder on this machine. Synthesis to
the routed database took 1 h 33 min (run 15 on the earlier machine: 2 h
23 min). Global routing and detailed routing gave the figures of run 15
(record 14): setup +50.9 and hold +14.1 at global route, 2,601 hold
endpoints and 3,994 hold buffers, router markers 11,462, 1,025, 452, 14
and 0 by pass.

ECO route
=========

The ECO stage of release 1.0.1 repaired the same 427 endpoints with 420
hold buffers, then routed the 830 changed nets. Its router stopped in
DRT-1231 twice, each time in its third pass and on an SE pin that no
change had touched (u_solver.coefficient[2]_reg/SE, then
u_fir.product_rows[1184]_reg/SE; the earlier RTL's runs stopped on
u_engine.access_write_reg/SE). The third attempt ran its 64 passes and
ended at 749 markers, 644 of them on nets that the stage had not opened
(232 and 412 metal-spacing markers on M1 and M2). The stage took 84 min,
79 of them in the router.

Each stop came in the router's third pass, after two passes that had left
about 320 metal-spacing markers on M1 and M2 (116 and 207 in the first
attempt), the count and layers of the 315 markers that a fresh router
session reads back on the clock nets with the tree's double-spacing rule
(record 14). Those lie between clock wires and the VDD and VSS rails,
which the router does not move, so it cannot mend them. From its third
pass on it rips up the nets around the markers that are left, and an
untouched net whose pin it then finds without an access point stops it.
Commit 89bb6d5 therefore lifts the rule, for the route only, from the
clock nets that the stage does not open (128 here) and puts it back
afterwards. A clock net that the stage opens keeps the rule, and the
wires of the others are not changed. With the rule lifted the same route
ended at 0 markers in one attempt, which bears this reading out.

.. table:: ECO stage on the routed database of the corrected RTL

   ==============================  ==================  ==================
   Figure                          Release 1.0.1 flow  Commit 89bb6d5
   ==============================  ==================  ==================
   Hold buffers added              420                 420
   Nets routed again               832                 830
   Router attempts                 3 (2 x DRT-1231)    1
   Router markers, own nets        105                 0
   Router markers, other nets      644                 0
   Detailed routing                79 min              16 min
   Whole stage                     84 min              21 min
   Setup at SS, after              +74.7               +74.3
   Hold at FF, after (func)        +12.0               +12.3
   Hold at FF, after (shift)       +14.7               +15.0
   ==============================  ==================  ==================

The comparison ran the new stage on a copy of the same routed database,
outside ``make``. The build of this run then ran it through ``make``
(22 min) and gave the same report, line for line but for the run times.

Vt stage
========

With the release 1.0.1 Vt stage, 26 swaps brought hold at FF from +12.0
to +14.1 in func, under the plan's 15 ps margin. The worst endpoint left
was u_engine.update_bands_m1[2]_reg/SI, whose flop had itself been
swapped to RVT as the launching register of another endpoint and so
captured with RVT's longer hold time (7.33 ps). Commit ebeb41c repeats the
swaps over both modes until a pass swaps nothing. On the first ECO
database it made 29 swaps in three passes, and none in a fourth, to +15.0
in func and shift, with setup at SS unchanged.

On the ECO database of commit 89bb6d5 the Vt stage made 13 swaps in its
first pass and none in its second::

   Worst hold slack (ps) at FF, extracted, before and after the swaps
     func         12.3       15.0
     shift        15.0       15.0
   cells swapped                            13
   passes                                    2

   Worst setup slack (ps) at SS after the swaps, margin 0
     func         74.3
     shift       148.7

Every swap takes a launching flop from LVT to RVT. The Vt stage took 2
min and the final stage 6 min. With the stages of the closing commit, the
build from synthesis to the final database takes about 2 h 3 min on this
machine (1 h 33 min to the routed database, 22 min in the ECO stage),
against about 4 h 45 min for run 13 on the earlier machine.

Sign-off
========

``make views`` and ``make handoff`` wrote the views from the clone's final
database, and commit 991ba22 holds them. At 991ba22 ``make signoff
RECORD=--record`` (17:45 to 18:16, 31 min) built the views again and ran
``signoff`` beside the own checks. Every check of ``signoff`` passed
(lock, rebuilt, placement, size, structure, design, lvs, grid,
electrical, parasitics, corners, slack, power, routing, equiv, crossings,
exceptions, clocks, constrained, sdc, bench, macros, ir, coverage,
gatesim, rtl, drc, mutants and goals)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS santolina: 29 passed; not applicable: frozen, antenna, levels, faults, record

   pass  views, scan flush, reset simulation, Vt mix, clock tree,
         idle power run, floorplan, views check, views check on damaged
         views, four-path trial, signoff, idle power

Commit b4423cd holds the figures of that run in runs/signoff.csv.
``signoff run signoff/santolina.toml --release`` then ran on its own with
its own output folder on the same build, at b4423cd
(18:16 to 18:34, 18 min, six threads)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS santolina: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of the 30 checks passed with the release bars, the record
check against the figures just written among them, and no item was open.

The table below gives the figures of the sign-off run beside run 13's.

.. table:: Sign-off figures, run 16 against run 13

   ==============================  ======================  ======================
   Figure                          Run 13 (release 1.0.1)  Run 16 (release 1.1)
   ==============================  ======================  ======================
   Setup, func at SS               +114.9 ps               +74.3 ps
   Setup, shift at SS              +166.2 ps               +169.3 ps
   Hold at FF, func and shift      +15.0 ps                +15.0 ps
   Hold at SS and TT               +35.0, +23.0 ps         +33.6, +21.8 ps
   Port skew at SS                 23.8 ps clk_core,       13.4 ps clk_core,
                                   7.2 ps clk_cfg          4.8 ps clk_cfg
   Clock skew, ``signoff``         50.7 ps                 52.6 ps
   Static IR drop                  2.877% VDD, 2.643% VSS  2.676% VDD, 2.553% VSS
   Power, workload at TT           29.21 mW                29.19 mW
   Cells from synthesis            48,085                  48,209
   Cell area                       7,779 um2               7,825 um2
   Wire length                     248,150 um              251,429 um
   Routing, LVS                    0 opens, shorts, rules  0 opens, shorts, rules
   DRC, default draw               0 beyond stock classes  0 beyond stock classes
   ==============================  ======================  ======================

The worst setup path at SS runs from u_regs.request_toggle_reg (clk_cfg)
to memory_wdata[12]_reg (clk_core), a transfer between the two clocks
through hold buffers, the kind of path that was worst at global route
(record 14). The R23 change adds one OR term to a flag that only the
register block reads, but the netlist from synthesis differs and was
placed and repaired afresh. Where the other 40 ps of run 13's margin went
was not traced.

The own checks gave the figures below.

.. table:: Own checks, run 16

   ==============================  ============================================
   Check                           Figure
   ==============================  ============================================
   Scan flush                      16 chains of 402 or 403 flops, 0 mismatches
   Vt mix                          SLVT 6.3% of 52,272 cells (run 13: 9.0%)
   Clock tree                      clk_core 264.4 ps mean, skew 95.5 ps;
                                   clk_cfg 265.5 ps mean (within 30 ps)
   Idle power                      1.504 mW of 16.393 mW, 9.2%
   Floorplan, views, damaged       pass
   views, four-path trial
   ==============================  ============================================

clk_core skew stays above the plan's 50 ps (95.5 ps against run 13's
93.9), the open item of record 10.

DRC windows
===========

``signoff``'s deck runs on 44 of the die's 216 windows, and the layout of
this run is new, so the windows that earlier draws covered on run 13's
GDS say nothing about it. ``signoff run --only drc --seed N -j 4`` on this
run's GDS, counted by ``scripts/drc_windows.py``::

   draw            result                              windows  new  union
   default         PASS drc, 3 of 3 items, 1231 s           44   44     44
   seed 1          PASS drc, 3 of 3 items,  571 s           44   31     75
   seed 2          PASS drc, 3 of 3 items,  584 s           44   19     94
   seed 3          PASS drc, 3 of 3 items,  664 s           44   19    113
   seed 4          PASS drc, 3 of 3 items,  686 s           44   12    125
   seed 5          PASS drc, 3 of 3 items,  644 s           44   11    136
   seed 6          PASS drc, 3 of 3 items,  645 s           44    5    141

Every draw passed with 0 markers beyond the stock classes: 141 of the 216
windows of this GDS in all, the same count as run 13's seven draws. The
release run drew the default windows again and added none. The seventh
draw added 5 windows, so further draws were not run.

Bench
=====

The case commit_window now also writes TAP_1 to TAP_3 in loop mode, each
at 334 to 337 cycles after the last word of update 0 in both stream
phases, with the SLVERR, active-tap and shadow read-back checks of the
TAP_0 sweep (commit 7cc7c71). On the RTL before 48df1f2 each of them was
answered OKAY at 335 cycles (phase 1) and the run failed; on 48df1f2 it
passes. loop_commit grows from 66 to 86 us of simulated time. The
function checks (lock, design, bench, coverage, mutants) gave 16 of 16
bench items, 100% of lines and branches, and mutant scores of 93.3% and
90.0% with the four known survivors. CI (``.ci/run``) passed on a clean
clone of 7cc7c71 with an empty HOME in 12 min.

Unchecked
=========

- clk_core skew is 95.5 ps as ``scripts/clock_tree.tcl`` counts it,
  against the plan's 50 ps; it stays open with the three attempts of
  record 10.
- DRC ran on 141 of the 216 windows of this GDS; the other 75 have not
  been through the deck.
- The ECO route holds the clock nets that it does not open to the LEF's
  spacing, so a net that it routes may pass a clock wire closer than the
  tree's double spacing. ``scripts/clock_spacing.py`` on the final DEF
  counts 23 such pairs of wire segments among the 830 nets of the ECO's
  420 cells and the 128 clock nets: 10 on M3 at 18 nm, 12 on M4 and 1 on
  M5 at 24 nm, the LEF's spacing. Their coupling is in the extracted
  parasitics that the timing reads; crosstalk on the clock was not
  analysed. The script reads wire segments only, not vias or patches; it
  was seen to fail on a DEF with an unreadable line in its NETS section.
- Why a router session reads back markers on the double-spacing nets that
  the routing session did not report was not found.
- The dynamic drop at the clk_core edge was not measured (plan, section
  13.2).
- Power, drop and the paths through the SRAMs rest on typical-only SRAM
  views.
