==========================================================================
Run 17: Closing Run, Clock Rule in the ECO Route, Router Read-back Markers
==========================================================================

Run 17 is the closing run of the production closure. Commit b2f6e14 keeps
the clock tree's double-spacing rule from M3 up while the ECO stage routes
its changes, and commit 527ed54 holds the hand-off views that it gives. A
clone of 527ed54 with an empty build folder then ran ``make signoff`` from
synthesis to sign-off in one go, and a separate ``--release`` run signed
off release 1.2. This record also gives the cause of the spacing markers
that a router session reads back on the clock nets, and a Miller-factor
bound on crosstalk. Slacks are worst slacks with 5% OCV, in ps.

The cells stand where run 16's stand (the Vt stage swapped 10 flops here
and 13 there), and the layout picture of run 17 (``scripts/
layout_picture.py`` on 6_final.def) is byte for byte run 16's
(16_final.png), so it is not committed again.

Clock rule in the ECO route
===========================

The ECO stage of release 1.1 lifted the clock nets' double-spacing rule
on every layer for its detailed route (record 16). Its new wires were then
held only to the LEF's spacing beside clock wires, and
``scripts/clock_spacing.py`` counted 23 such segment pairs on M3 to M5.
All but one of the read-back markers that the rule causes lie on M1 or
M2 (record 14, and the cause below), so commit b2f6e14 sets only the M1 and M2 spacing
of the 51 rules to the LEF's for the route and puts it back after. On a
copy of run 16's routed database the stage gave the figures below.

.. table:: ECO stage on run 16's routed database

   ==============================  ==================  ==================
   Figure                          Rule lifted         Rule on M3 and up
                                   (release 1.1)       (b2f6e14)
   ==============================  ==================  ==================
   Hold buffers added              420                 420
   Nets routed again               830                 830
   Router attempts                 1                   1
   Router markers by pass          478, 57, 53, 0      473, 59, 57, 0
   Router markers at the end       0                   0
   Detailed routing                16 min              23 min
   Setup at SS, after              +74.3               +74.3
   Hold at FF, after (func)        +12.3               +12.3
   Hold at FF, after (shift)       +15.0               +15.0
   ECO segments beside clock       23 (M3 to M5)       1 (M2, 18 nm)
   wires at the LEF's spacing
   ==============================  ==================  ==================

The route of b2f6e14 ran beside the synthesis and placement of another
build, which accounts for part of its longer time. The rules in the
written database hold 36 nm on M1 and M2 again.

Router read-back markers
========================

The routing session ends at 0 markers, but a later session of the router
on the same database reads back about 315 spacing markers on M1 and M2,
all on the clock nets with the rule (records 12 and 14). The marker
report of run 16's third ECO attempt (749 markers, rule in force) holds
322 distinct markers of that kind: 116 on M1, 205 on M2, and one on M3 at
the M3 enclosure of a tapered via, 35.8 nm from a rail. Each was matched against the shapes of
run 16's routed database (5_3_fillcell.odb, read with odb and a DEF
written from it):

- Every M1 shape of the 128 rule nets (370 VIA12, one a clock pin) is
  written without the rule, which DEF shows as ``TAPER`` (for example
  ``NEW M1 TAPER ( 18261 55935 ) VIA12``). So are 700 via enclosures, 245
  patches and 128 short wires on M2. Only 40 M2 wires (16.7 um) and 42
  vias carry the rule.
- 187 markers on M2 lie between such a via enclosure or patch on the
  first track beside a followpin and the rail: a gap of 27 nm, between
  the LEF's 18 and the rule's 36.
- 85 on M1 are between a cell's own pin bar, merged with the tapered via
  enclosure, and the rail. No routing choice can meet the rule there.
- The rest, against cell pins and other nets, follow the same pattern.

The router tapers a net with a rule near each instance pin: it holds the
shapes within three pitches of the pin's access points to the LEF's
spacing, flags them as tapered, and writes them to the database without
the rule. A later session reads the wires back without the flag, so the
checker of that session holds every one of them to the rule. The standalone
checker (``drt::check_drc``) applies no rule spacing at all. This was read
in the stored source of the router (OpenROAD master of 2025 and 2026, not
the 26Q2 tag that this machine runs):

- ``FlexDRWorker::routeNet_prep`` (dr/FlexDR_maze.cpp) builds the taper
  boxes, and ``routeNet_postAstarWritePath`` flags the segments and vias
  in them.
- ``io::Writer::updateDbConn`` (io/io.cpp) writes tapered shapes and
  patches without the layer rule; ``io::Parser::updateNetRouting`` skips
  the rule and never sets the flag when it reads them back.
- ``checkMetalSpacing_prl`` (gc/FlexGC_main.cpp) adds the rule's spacing
  to a shape that is not fixed, has a rule and is not tapered;
  ``checkMetalSpacing`` checks rules only inside a routing worker.

The markers are therefore a property of the read-back, not of the layout,
which meets the LEF's spacing everywhere (``signoff`` routing and DRC).
Narrowing the ECO's change to M1 and M2 follows from it. The cause was
found by reading; no router session was run to show the flag's loss
directly.

Crosstalk bound
===============

``signoff`` times the extracted SPEF with every coupling capacitance
grounded at face value and does no signal-integrity analysis.
``scripts/coupling_bound.tcl`` times the same layout with the coupling
grounded at factor 0 (every neighbour switches with the victim) and 2
(every neighbour switches against it), and in a window session with 2 on
late paths and 0 on early ones, so that launch and capture clocks move
apart. It assumes every aggressor aligned with its victim and no
switching windows, so it is a pessimistic bound, not a crosstalk
analysis. The OpenSTA of this machine treats ``read_spef
-coupling_reduction_factor`` as yes or no (factor 2 gave 28.462 fF on the
most coupled net, the same as factor 1, against 45.627 fF), so the script
scales copies of the SPEF and checks the capacitance that the timer sees.
At factor 1 it gives sign-off's slacks.

The bound on run 17's final database and ``signoff``'s SPEF (one session
a corner and mode, four threads, 2 min 32 s) gave the figures below.

.. table:: Worst slack in ps with the coupling grounded at each factor

   ==========  ================  ========  ==================  ==========
   Corner      Factor            Setup     Hold (endpoints     Hold under
                                           under 0)            15 ps
   ==========  ================  ========  ==================  ==========
   SS, func    1 (sign-off)      +74.3     +33.7               0
   SS, func    0                 +118.6    +20.6               0
   SS, func    2                 +31.2     +35.1               0
   SS, func    2 late, 0 early   +20.6     +3.7                3
   FF, func    1 (sign-off)      +288.7    +15.0               0
   FF, func    0                 +293.6    -10.5 (7)           450
   FF, func    2                 +281.1    +8.8                38
   FF, func    2 late, 0 early   +280.9    -21.3 (87)          1,949
   ==========  ================  ========  ==================  ==========

Shift gives the same hold figures, and setup in shift at the window bound
is +158.4. Of the 87 endpoints under 0 at the window bound, 70 are SRAM
input pins (worst coef_write_request_reg to u_solver.u_coef.u_ram/wen_in,
-21.3), and the worst register endpoint is at -6.5. At the bound setup
loses 53.6 ps and is met. Hold loses 36.3 ps, more than the plan's 15 ps
margin and the 8 ps uncertainty together.

On the clock itself, one sink's arrival moves by up to 54.4 ps at SS
between factors 0 and 2 (u_solver.u_matrix.u_ram/clk), and by up to 32.1
ps at a register (u_solver.coarse_value[33]_reg/CLK). clk_cfg moves by
13.2 ps at most. The 836 clock nets couple 692.2 fF to data nets and
102.9 fF to each other, against 1,497.7 fF of wire to ground. The most
coupled are leaf and branch nets without the double-spacing rule
(clknet_4_9_0_clk_solver_regs, 6.34 fF to data, 3.48 fF of it to
u_solver.normal_full[15]); of the 128 nets with the rule the most coupled
carries 2.39 fF.

Bad input: with a SPEF cut short at 40 MB the script stops with
``FAIL cannot run, ... is cut short or malformed`` and exit 1.

Views and the first sign-off
============================

The views in handoff/ at 527ed54 were built by ``make views`` and ``make
handoff`` from the final database of the comparison above: run 16's clone,
whose ECO stage had run with the change of b2f6e14 before it was
committed, and whose Vt and final stages then ran through ``make``. Their
Liberty figures lie within fractions of a picosecond of run 16's (clk_cfg
maximum latency at FF 173.1 against 173.0), and the port budgets take other
reference registers.

A clone of b2f6e14 with an empty build folder had meanwhile started ``make
signoff RECORD=--record``, and was brought to 527ed54 before it reached its
views, with no stage of the flow changed. It ended SIGNOFF PASS (29
passed, rebuilt 6 of 6) with every own check passing, and its netlist,
GDS and SPEF have the SHA-256 that handoff/MANIFEST gives. Commit 7acb580
holds its figures in runs/signoff.csv: setup +74.292 against +74.337,
power 29.1857 against 29.1858 mW, wire 251,431 against 251,429 um.

Closing run
===========

A clone of 527ed54 with an empty build folder ran ``make signoff`` in one
go, from 20:43 to 22:21 (1 h 38 min, four threads a stage and eight in
the routers, with the first sign-off above and DRC draws running beside
it). The stages took the times below.

.. table:: Stage times of the closing run

   ================================  ========
   Stage                             Minutes
   ================================  ========
   Synthesis                         2
   Floorplan                         1
   Placement and scan stitching      5
   Clock tree                        5
   Global routing and repair         16
   Decap, detailed routing, fill     26
   ECO stage                         17.5
   Vt stage                          2.5
   Final database and stream         4
   Views, sign-off and own checks    18.5
   ================================  ========

Global routing gave the timing report of run 16 line for line, and the
ECO and Vt reports equal those of the comparison above but for the run
times. Every check of ``signoff`` passed, the record check against the
figures of run 16 among them::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS santolina: 30 passed; not applicable: frozen, antenna, levels, faults

   pass  views, scan flush, reset simulation, Vt mix, clock tree,
         idle power run, floorplan, views check, views check on damaged
         views, four-path trial, signoff, idle power

Brought to b38113d, which adds the record of 7acb580 and the window
count's fix below, the same build ran ``signoff run signoff/santolina.toml
--release`` with an output folder of its own (22:23 to 22:34, 11 min, six
threads)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS santolina: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of the 30 checks passed with the release bars, the record check
against 7acb580's figures among them, and no item was open. This is
release 1.2. CI (``.ci/run``) passed on a clean clone of b38113d with an
empty HOME in 7 min.

The own checks gave the figures below.

.. table:: Own checks, run 17

   ==============================  ============================================
   Check                           Figure
   ==============================  ============================================
   Scan flush                      16 chains of 402 or 403 flops, 0 mismatches
   Reset simulation                0 unknown outputs in 366 cycles
   Vt mix                          SLVT 6.3% of 52,272 cells
   Clock tree                      clk_core 264.4 ps mean, skew 95.5 ps;
                                   clk_cfg 265.5 ps mean (within 30 ps)
   Idle power                      1.504 mW of 16.393 mW, 9.2%
   Floorplan, views, damaged       pass
   views, four-path trial
   ==============================  ============================================

DRC windows
===========

``signoff run --only drc --seed N -j 4`` drew twelve more samples of 44
windows. Seeds 1 to 6 ran on the comparison's GDS, whose stream equals run
17's (handoff/MANIFEST), and seeds 7 to 12 on the first sign-off's build.
``scripts/drc_windows.py`` counted them with the closing run's default
draw::

   draw       windows  new  union        draw       windows  new  union
   default         44   44     44        seed 7          44    7    148
   seed 1          44   31     75        seed 8          44    9    157
   seed 2          44   19     94        seed 9          44    3    160
   seed 3          44   19    113        seed 10         44    0    160
   seed 4          44   12    125        seed 11         44    3    163
   seed 5          44   11    136        seed 12         44    1    164
   seed 6          44    5    141

Every draw passed with 0 markers beyond the stock classes, so the deck has
run on 164 of the 216 windows of this GDS. The last three draws added 4,
and no more were run. The eighth draw holds a window without V1, which
stopped the count; the script now places such a window by its M1 and M2
shapes (commit b38113d), and a window without either still fails it.

Unchecked
=========

- clk_core skew is 95.5 ps as ``scripts/clock_tree.tcl`` counts it,
  against the plan's 50 ps; it stays open with the three attempts of
  record 10.
- The crosstalk figures are a bound, not an analysis with switching
  windows. At the bound, hold at FF misses at 87 endpoints, 70 of them
  SRAM inputs whose timing views are typical only. No repair against it
  was made.
- The cause of the read-back markers was read in the router's source of
  a later version than this machine's 26Q2 and matched against the
  database; no router session was run to show it.
- 52 of the 216 windows of this GDS have not been through the DRC deck.
- The dynamic drop at the clk_core edge was not measured (plan, section
  13.2). Power, drop and the paths through the SRAMs rest on typical-only
  SRAM views.
