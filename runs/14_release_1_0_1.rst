=====================================================================
Run 14: Release 1.0.1, Router Markers by Cause, Review Finding R23
=====================================================================

Run 14 builds the hand-off views of run 13's final database again with the
SDC views sorted, signs them off on a clean clone with ``make signoff``
and then with a separate ``signoff run --release``, reads the router's
markers apart by cause, and lets ``signoff``'s DRC deck run on more of the
die's windows. A new bench case then confirmed review finding R23 as a
defect; its fix was taken through detailed routing. Slacks are worst
slacks with 5% OCV, in ps.

SDC views
=========

write_sdc writes the cell derates of the four SRAM libraries (four pairs
of ``set_timing_derate -cell_delay`` lines) in an order that changed from
one session to the next, so run 13's second build of the views failed
``rebuilt`` on the two SDC views and the manifest. Commit bd3fc33 sorts
that block in ``flow/views.tcl`` by library cell, early before late, and
fails the view if the lines are not one block or one of them is not read.
Two builds of the func and shift views in separate sessions from run 13's
final database were equal byte for byte. ``make views`` and ``make
handoff`` then gave the views of commit 45816c7: the two SDC views differ
from 6b53dbe's in the order of those eight lines; the LEF and both Liberty
files differ only in the commit of their header; the netlist, GDS and
SPEF have the SHA-256 of run 13.

Release 1.0.1
=============

Release 1.0.1 is commit 45816c7. The clone of run 13 (record 13), whose
build folder holds the databases that it built itself from an empty
folder, was brought to 45816c7; no stage of the flow changed, so ``make``
kept every result by its content keys.

``make signoff`` (08:27 to 09:10, 43 min) built the views, ran
``signoff`` and the own checks::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS santolina: 30 passed; not applicable: frozen, antenna, levels, faults

   pass  views, scan flush, reset simulation, Vt mix, clock tree,
         idle power run, floorplan, views check, views check on damaged
         views, four-path trial, signoff, idle power

Its figures equal run 13's: setup +114.9 (func, SS), +166.2 (shift, SS),
hold +15.0 at FF and +35.0 at SS, static drop 2.877%, power 29.21 mW,
clock skew 50.7 and port skew 23.8 as ``signoff`` counts them, 0 router,
routing and DRC violations.

``signoff run signoff/santolina.toml --release`` then ran on its own,
with its own output folder, on the same build (09:16 to 09:43, 27 min,
six threads)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS santolina: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of the 30 checks passed with the release bars, and no item was
open.

Router markers by cause
=======================

The ECO's incremental route of run 12 ended at 376 router markers (record
12); a router session on run 10's routed database that opened no net had
read back 315 of them before any change, where the routing session itself
had ended at 0. ``signoff``'s routing check runs the same router's checker
afresh and found none; its notes say that it holds nets with a
non-default rule to the LEF's spacing and leaves out the bare checker's
false markers on its tile edges.

``scripts/router_markers.tcl`` runs that checker (drt::check_drc) on
5_5_eco_vt.odb, which has the ECO's wires and run 13's cells, in six boxes
whose edges lie on the checker's tile lines (8 min 51 s, 15.5 GB at the
peak; the same check on the whole die at once took 43 GB and was stopped
by the kernel when it ran beside other jobs), and lists the 130 nets that
carry the clock tree's non-default rule (CTS_NDR_0 and CTS_NDR_50: double
spacing, 36 nm on M1 to M3 against the LEF's 18). ``scripts/
router_markers.py`` then puts each marker in a class::

   report                                markers  ndr  ndr+tile  tile  other
   ECO route, end of attempt 2 (run 12)      376  284        31    14     47
   checker afresh, 5_5_eco_vt.odb            449    0         4   445      0
   markers in common                           0

``ndr``: a net of the marker carries the non-default rule; ``tile``: the
marker touches a line of the checker's 7-GCell (3.99 um) tile grid;
``other``: neither. A whole-die run of the checker from a scratch script
gave 453 markers, the same 449 and 4 more, all on tile lines.

What this shows:

- The 315 markers that a router session reads back (117 on M1, 198 on M2)
  are all spacing markers on the 130 clock nets with the double-spacing
  rule: 260 of them against the VDD and VSS rails, 31 against a cell's
  pin and 24 against another net. The 175 on M2 against the rails have
  boxes 27 nm high, a gap between the LEF's 18 nm and the rule's 36 nm.
  The fresh checker, which holds those nets to the LEF, finds none of
  them.
- The 47 other markers of the ECO's report (29 shorts on M2, 10 cut
  spacing, 6 end-of-line keep-out, 2 metal spacing) lie on nets of new
  hold buffers, but the fresh checker finds none of them on the same
  wires: they are not in the saved database. They stay in the router's
  session.
- Why the routing session of run 10 ended at 0 while a later session of
  the router reads the 315 non-default-rule markers back was not found.

DRT-1231
--------

Every incremental ECO route so far stopped once, 45 min in, on
u_engine.access_write_reg/SE: "does not have access point". A probe read
the stored access points of that pin: the same preferred access point (M1,
1.215 and 0.045 um from the cell's origin) in the routed database before
the ECO (5_3_fillcell.odb) and after it (5_4_eco.odb). A standalone
``pin_access`` on the ECO's placement (8 min 32 s) gave every signal pin of
the block a preferred access point (0 without). The stop can therefore
not be foreseen from the access points that pin access writes, and the
stage keeps its retry, which opens the named pin's net. The probe was a
scratch script; it is not committed.

DRC windows
===========

``signoff``'s DRC deck runs on 44 of the die's 216 windows of about 10 um
(18 columns by 12 rows), and ``--seed`` draws another 44. On run 13's GDS
(whose stream without time stamps is the release's santolina.gds),
``signoff run --only drc --seed N -j 4`` gave::

   draw            result                              windows  new  union
   default (13)    PASS drc, 3 of 3 items, 2000 s           44   44     44
   seed 1          PASS drc, 3 of 3 items, 1145 s           44   30     74
   seed 2          PASS drc, 3 of 3 items,  928 s           44   19     93
   seed 3          PASS drc, 3 of 3 items, 1118 s           44   20    113
   seed 4          PASS drc, 3 of 3 items, 1058 s           44   11    124
   seed 5          PASS drc, 3 of 3 items,  904 s           44   12    136
   seed 6          PASS drc, 3 of 3 items,  898 s           44    5    141

``scripts/drc_windows.py`` places each window of a run on the die's grid
by the centre of its V1 shapes and counts the distinct windows (the
columns above): 141 of the 216 windows in all. Every draw passed with 0
markers beyond the stock classes. The seventh draw added 5 windows, so
further draws were not run.

Review finding R23
==================

R23 (review findings, section 4) was found by reading the RTL: with
CTRL.LOOP set, a CMD.COMMIT written alone in the one idle clock between
two loop updates could be taken. A new bench case, commit_window in the
run test=loop_commit, measures where a loop update ends from UPDATE_COUNT
(336 to 344 clk_core cycles after the update's last word), then sweeps a
COMMIT written alone one clk_cfg cycle at a time, in both phases of the
stream, from 324 to 341 cycles. On the RTL of release 1.0.1 the COMMIT at
335 was answered OKAY, and the next update took its first block from the
64-word boundary before the first new-tap word. Repeated with that
boundary 1 to 6 words ahead of the first new-tap word, the block held
those 1 to 6 words filtered with the earlier taps, bit for bit as the
reference model gives them; with 0 or 7 words it was right.

The engine starts a loop update in the clock after the last one ends, and
the register block took a COMMIT in that clock because the engine's running
flag rose one clock later; the taps then switched one clock after the
capture was armed. Commit 48df1f2 lets the flag cover the start clock, so
TAP and COMMIT writes get SLVERR there as during the update (interface
specification, sections 3.1 and 4.3). The case now requires SLVERR and
unchanged taps at every offset of the sweep, and checks that the sweep
covers the measured end in both phases without a gap. A second sweep
writes a new TAP_0 value at the same offsets and requires SLVERR with the
shadow taps unchanged; on the earlier RTL it failed at 335 cycles as well.
The two sweeps take the run loop_commit from 16 to 66 us of simulated
time (under a second of wall time).

.. table:: Bench of the run test=loop_commit, case commit_window

   ======================  ==========================  ==========================
   RTL                     Answers in the sweep        Result
   ======================  ==========================  ==========================
   release 1.0.1           OKAY at 335, SLVERR else    fail: 6 blocks with 1 to 6
                                                       earlier-tap words
   48df1f2                 SLVERR at 324 to 341        pass
   ======================  ==========================  ==========================

On 48df1f2 ``signoff run --only design,bench``, ``--only coverage`` and
``--only mutants`` gave 12 of 12 runs passing, 100% of lines (1,481) and
branches (483), and mutant scores of 93.3% and 90.0% with the four
survivors of run 13 (R21, R22 and the argued pair in the solver). With
the TAP sweep added (commit 2adba8c), the CI run on a clean clone gave the
same bench, coverage and mutant figures and survivors. The coverage check
of the sweep was seen to fail on two altered copies of the bench (one
phase shifted by a cycle, one cut short).

The corrected RTL went through synthesis to detailed routing on a fresh
clone of 48df1f2 with an empty build folder (``make route``, 2 h 23 min),
and the ECO stage was started on it and stopped after its first timing
report, to judge the change before the next full run. The slacks below
are those of the flow's reports. For the earlier RTL they are run 10's,
and the ECO stage's first report of run 12, which read run 10's routed
database::

   figure                                       earlier RTL          48df1f2
   setup at SS, global route (ps)               +94.5                +50.9
   hold at FF, global route (ps)                +13.6                +14.1
   hold repair at global route                  2,463 endpoints,     2,601 endpoints,
                                                3,594 buffers        3,994 buffers
   router markers by pass                       11,077, 1,094, 582,  11,462, 1,025, 452,
                                                10, 1, 0             14, 0
   extracted, ECO's first report: setup         met at margin 0      met at margin 0
   extracted: endpoints under 15 ps of hold     392                  427
   extracted: worst hold slack (ps)             +1.4                 -1.5

The worst setup path at global route runs from u_regs.request_toggle_reg
(clk_cfg) to memory_wdata[28]_reg (clk_core) through eight hold buffers,
a transfer between the two clocks, as in run 10. The change itself adds
one OR term to a flag that only the register block reads. The ECO, Vt and
final stages, the sign-off and the views of the corrected RTL were not
run.

Unchecked
=========

- DRC ran on 141 of the die's 216 windows; the other 75 have not been
  through the deck.
- The router markers of the ECO's own session are not in the saved
  database, by the checker; why the session reports them, and why run 10's
  routing session did not report the 315 on clock nets, was not found.
- The cause of DRT-1231 on u_engine.access_write_reg/SE in the first
  attempt of each ECO route was not found; the retry costs about 45 min.
- Release 1.0.1 carries R23. The corrected RTL has been through the flow
  only as far as detailed routing and the first timing report of the
  ECO stage; the ECO, the sign-off and the views of it are left for a
  later run.
- The TAP sweep writes TAP_0 only, at the offsets measured for the COMMIT
  write; the other TAP registers share its decode and busy term but are
  not swept.
- ``scripts/router_markers.py`` and ``scripts/drc_windows.py`` were seen
  to fail on a report with an unparsed line and on a folder without
  window files; they are analysis scripts, not checks of the design.
