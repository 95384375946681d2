# Santolina-QEC

Santolina-QEC is a background quadrature-error corrector for one receive
path of a wideband direct-conversion transceiver. A widely-linear polyphase
FIR corrects two complex 12-bit samples every clock with a constant latency
of six cycles, while a correlation engine measures the image in 32 sub-band
pairs, a least-squares solver computes per-band image coefficients, and a
tap update is applied to the FIR in the background. It is one flat ASAP7
hard macro, `santolina`, at 1.0 GHz with about 50,000 cells and six SRAM
macros, configured over AXI4-Lite on a synchronous 500 MHz clock.

![Final layout of run 12](runs/12_final.png)

*Final layout of run 12 by unit (run 13 differs by 23 cells' Vt only): the
six macros stand in the north row in data-flow order, the FIR array with
decap over it fills the south half, the engine lies to the east and the
solver to the west.*

## Status

**Release 1.0.1 is commit 45816c7: on a clean clone, `make signoff` and
then a separate `signoff run signoff/santolina.toml --release` both gave
SIGNOFF PASS** (30 passed, the committed views' rebuilt check among them;
not applicable: frozen, antenna, levels, faults), run 14, record 14. It
has the design of release 1.0 (commit 6b53dbe, run 13). Its SDC views
have the SRAM derate lines sorted, so that a rebuild equals them; run 13's
work-tree sign-off had failed rebuilt on their order.

**After the release**, a directed bench case confirmed review finding R23
as a defect of the RTL: a CMD.COMMIT that reached the core in the clock in
which a loop update starts was taken, and the update's first block held up
to 6 words filtered with the earlier taps. Commit 48df1f2 fixes it at the
cause (such writes now get SLVERR, interface specification, section 4.3).
Release 1.0.1 carries the defect. The corrected RTL has been taken
through detailed routing on a fresh clone (0 router markers, setup met,
427 hold endpoints left for the ECO stage; record 14), but not through the
ECO, the sign-off and the views: those in handoff/ and every layout figure
below are release 1.0.1's, and `make signoff` on the current commit
rebuilds the design from synthesis.

The figures below come from run 13 (runs, record 13): the final database
of the flow of commit 7b0f03d, built on the work tree from run 10's routed
database and equal in netlist and DEF to the clean clone's. Run 14's
sign-off of release 1.0.1 on the clean clone gave the same figures.

| Target | Limit | Run 13 | Source | Run 11 |
|---|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | signoff bench, workload | 2.0 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | signoff bench | 6 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | signoff bench | 8,815 |
| RTL against the reference model | bit for bit | all case runs match | signoff bench | all match |
| Netlists against the model | bit for bit | gatesim passes on both netlists; equiv passes | signoff gatesim, equiv | passes |
| Coverage, lines and branches | 90% | 100%, 100% (3 of 684 points excluded with reasons) | signoff coverage | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 90.0%; same 4 survivors | signoff mutants | 93.3%, 90.0% |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +114.9 ps | signoff slack | +115.0 ps |
| Hold at FF | 8 ps uncertainty, plan margin 15 ps | +15.0 ps, margin met | signoff slack | +10.3 ps |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift at every corner (shift setup +166.2 ps) | signoff slack | met |
| Port budgets | 400, 450, 1,000 ps | met; port skew 23.8 ps clk_core, 7.2 ps clk_cfg | signoff sdc, clocks | met, 22.8 ps |
| Clock insertion delay | under 300 ps (plan) | 268.7 ps clk_core, 271.5 ps clk_cfg (within 30 ps: met) | scripts/clock_tree.tcl | 268.7, 271.0 ps |
| clk_core skew | 50 ps (plan, as scripts/clock_tree.tcl counts it) | 93.9 ps, missed | scripts/clock_tree.tcl | 93.2 ps |
| Outline | 1.5:1, 53%, die 19,800 to 20,200 um2 | 168.804 x 112.320 um core, 20,193 um2 die | signoff size, goals | same outline |
| Pin edges, layers, macro row, scan | plan, section 12 | floorplan check passes on the final database | scripts/check_floorplan.py | passes |
| Routing | no violation | signoff: 0 opens, 0 shorts, 0 rule violations; the router's checker afresh: 0 markers off its tile lines (run 14) | signoff routing, scripts/router_markers.tcl | 0 |
| LVS | clean | passes, 0 opens and 0 shorts | signoff lvs | passes |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes in each of seven draws, 141 of 216 windows in all (runs 13 and 14) | signoff drc, --seed | 0 |
| Antennas | clean | N/A, ASAP7 has no antenna rules | signoff antenna | N/A |
| Static IR drop | 3% per rail | 2.877% VDD, 2.643% VSS | signoff ir | 2.878%, 2.642% |
| Vt mix | SLVT at most 35% | 9.0% | scripts/vt_mix.py | 9.0% |
| Idle power | 15% of full load | 9.1% (1.500 mW against 16.415 mW), TDD idle state | scripts/idle_power.sh | 9.1% |
| Power, workload at TT | estimate | 29.21 mW, 12.79 mW of it in the SRAMs | signoff power | 29.21 mW |

Power and drop rest on the SRAMs' typical views and the SRAM powers that
the specification states, so they are estimates, as are the paths through
the SRAMs.

## Closed and open

Closed at run 09 (commit 43a8121): the specification and its review
tables, the reference model and its cases, the RTL of every unit at full
size, the testbench, constraints by mode, floorplan, power grid,
placement with 16 scan chains, clock tree, routing, GDS, the project's own
checks and SIGNOFF PASS.

Closed since: the RTL and specification faults of the third review
(doc/design_review.rst, R16 to R20 and R22), each with a bench case that
failed on the earlier RTL where the RTL was wrong; the TDD idle state, now
measured (9.1%); the clk_cfg tree balanced to clk_core (271.5 against
268.7 ps, routed); hold repair after global routing with a shift-mode
pass; decap before detailed routing (about 34 pF, plan section 13.2); the
ECO stage (`make eco`), which routes only the changed nets again (1 h 58
min on run 12 against 3 h 28 min for run 11's full reroute), and the Vt
stage (`make eco_vt`), which changes no wire and brings hold at FF to the
plan's 15 ps margin (plan, section 15); hand-off
views in handoff/, held by `signoff`'s rebuilt check, checked by `make
check-views` (which fails each of six damaged copies) and by a four-macro
trial from the views that passes at SS and FF; integration notes with
placement grid, orientations, latencies, scan hookup, power and register
map (doc/integration.rst).

Closed since release 1.0: the SDC views are written in a fixed order
(rebuilt passes on a second build), a separate `--release` run on the
clean clone, and a reading of the router's markers by cause (record 14).

Open:

- R23 is fixed in the RTL (commit 48df1f2) but not yet in a signed-off
  layout: the design must go through the ECO, Vt and final stages and the
  sign-off again, and the views in handoff/ be replaced.
- The router's read-back markers are understood in part (record 14). The
  315 that a fresh router session reads on a routed database are all
  spacing markers on the 130 clock nets with the tree's double-spacing
  rule, which the router's checker, holding them to the LEF, finds clean;
  the 47 other markers of the ECO's own report are not in the saved
  database. Why the routing sessions themselves report differently was
  not found.
- Every incremental ECO route so far stops once in DRT-1231 on the
  unchanged pin u_engine.access_write_reg/SE; the stage opens that net and
  routes again, which costs about 45 minutes. Pin access gives that pin the
  same access point before and after the ECO, so the stop cannot be
  foreseen from it.
- clk_core skew at most 50 ps as `scripts/clock_tree.tcl` counts it (late
  maximum less early minimum, so the 5% derate alone gives about 30 ps).
  Three structures were tried (record 10); run 12 has 93.9 ps, and
  `signoff`'s own skew figure is 50.7 ps.
- The dynamic drop at the clk_core edge is estimated at 82 to 126 mV with
  the decap (plan, section 13.2), above 5% of the supply; it is not
  measured. The static drop (2.877%) is close to the 3% limit.
- R21: the test enable of a statistics gate stuck at 1 survives, since the
  bench may not reach into the design.
- Power, static drop and the paths through the SRAMs rest on typical-only
  SRAM views, so they are estimates. The DRC deck has run on 141
  of the die's 216 windows of 10 um over its draws (record 14). Decap
  capacitance is an estimate from an ngspice analysis of the cells.

Flat timing across levels does not apply, because the macro is flat.

## Releases

Release 1.0.1 is commit 45816c7, with the hand-off views of run 13 in
handoff/ written again with the SDC's derate lines sorted. On the clean
clone of record 13, brought to 45816c7 with no stage of the flow changed,
`make signoff` ran the views, `signoff` and the own checks in 43 min, and
`signoff run signoff/santolina.toml --release`, run after it with an
output folder of its own, took 27 min. Both ended SIGNOFF PASS (30
passed, rebuilt 6 of 6), with the figures of the table above (record 14).
Release 1.0.1 carries defect R23, fixed in the RTL after it (Status).

Release 1.0 is commit 6b53dbe, with the hand-off views of run 13 in
handoff/. It was built on a clone of the repository with an empty build
folder: `make route` at commit 3fd1553, then the ECO stage at 560afa2,
and the Vt and final stages at 7b0f03d, which has the same ECO stage. The
commits after 3fd1553 change only the stages after routing, the Makefile
and the documents, so `make` kept each earlier result by its content
keys; the sign-off configuration and handoff/ changed too, which no stage
reads. At 6b53dbe `make signoff RECORD=--release` ran the views, `signoff`
with the release bars and the own checks, and ended in 42 min with
SIGNOFF PASS (30 passed; rebuilt 6 of 6, lock and record pass).

Every view of release 1.0.1 is rebuilt from committed files by checking
out 45816c7 and running `make final views`; handoff/MANIFEST gives the size
and SHA-256 of each, the netlist, GDS and SPEF included.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff` on the bench, coverage and mutants, the flow through
global placement with the scan chains stitched, the floorplan and scan
check, and `signoff --early` on the globally placed database. On a clean
clone of commit 2adba8c with an empty HOME it passed in 17 minutes.

`make signoff` rebuilds the design to GDS, through the ECO and Vt stages,
builds the hand-off views, and runs `signoff` and the own checks side by
side, then the idle power (run 13: about 37 min from the final database).
A clean rebuild to the final database took about 4 h 45 min in run 13:
2 h 36 min to detailed routing, 1 h 52 min in the ECO stage, 4 min in
the Vt stage and 9 min in the final stage. `RECORD=--record` writes the run's
figures to runs/signoff.csv, and `RECORD=--release` applies the release
bars. The stages can be run one at a time: `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `eco_vt` and `final`, each redone
only when the content of its inputs changes.

`make views` writes the hand-off views to build/views from the final
database (LEF, Liberty at SS and FF, SDC of func and shift, netlist,
SPEF, GDS), `make check-views` and `make four-path-trial` check them, and
`make handoff` copies the LEF, Liberty and SDC into handoff/ with a
manifest that lists every view's size and SHA-256. The netlist, SPEF and
GDS are never committed: `make final views` rebuilds them from the
committed files, and the manifest gives the SHA-256 that they must have.
handoff/ holds the views of run 13. `make check-floorplan` checks the
floorplan and scan targets.

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3. Only SIGNOFF
PASS counts as signed off.

## Documents

- doc/plan.rst: the specification, with formats, pipeline, update budget,
  clocks, resets, floorplan and power grid.
- doc/interface.rst: ports, register map, AXI responses and the outcome
  wherever requests meet.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: placement on the chip's bump grid, clocks, port
  budgets, scan hookup, power and the register map of one copy.
- runs/: the table of runs and a record of each run that decided something.
