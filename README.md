# Santolina-QEC

Santolina-QEC is a background quadrature-error corrector for one receive
path of a wideband direct-conversion transceiver. A widely-linear polyphase
FIR corrects two complex 12-bit samples every clock with a constant latency
of six cycles, while a correlation engine measures the image in 32 sub-band
pairs, a least-squares solver computes per-band image coefficients, and a
tap update is applied to the FIR in the background. It is one flat ASAP7
hard macro, `santolina`, at 1.0 GHz with about 50,000 cells and six SRAM
macros, configured over AXI4-Lite on a synchronous 500 MHz clock.

![Final layout of run 16](runs/16_final.png)

*Final layout of run 16 by unit: the six macros stand in the north row in
data-flow order, the FIR array with decap over it fills the south half,
the engine lies to the east and the solver to the west.*

## Status

**Release 1.1 is commit b4423cd: on a clean clone, `make signoff
RECORD=--record` and then a separate `signoff run signoff/santolina.toml
--release` both gave SIGNOFF PASS** (run 16, record 16). It carries the
fix of review finding R23 (commit 48df1f2): a CMD.COMMIT or TAP write
that reaches the core in the clock in which a loop update starts is now
answered SLVERR, where release 1.0.1 took it and filtered up to 6 words
of the next block with the earlier taps. The design was rebuilt from
synthesis on a clone with an empty build folder. Two faults of the stages
after routing were found on the way and fixed: the ECO route lifts the
clock nets' double-spacing rule (one attempt, 0 router markers, 22 min
instead of three attempts, 749 markers and 84 min), and the Vt stage
repeats its swaps until a pass swaps nothing (hold at FF +15.0 ps instead
of +14.1).

The figures below come from run 16: the build and `make signoff` of
commit 991ba22 on the clean clone, whose design and views b4423cd holds
unchanged, and the `--release` run at b4423cd. Run 13's are those of
release 1.0.1.

| Target | Limit | Run 16 | Source | Run 13 |
|---|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | signoff bench, workload | 2.0 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | signoff bench | 6 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | signoff bench | 8,815 |
| RTL against the reference model | bit for bit | all case runs match | signoff bench | all match |
| Netlists against the model | bit for bit | gatesim passes on both netlists; equiv passes | signoff gatesim, equiv | passes |
| Coverage, lines and branches | 90% | 100%, 100% (3 of 684 points excluded with reasons) | signoff coverage | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 90.0%; same 4 survivors | signoff mutants | 93.3%, 90.0% |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +74.3 ps | signoff slack | +114.9 ps |
| Hold at FF | 8 ps uncertainty, plan margin 15 ps | +15.0 ps, margin met | signoff slack | +15.0 ps |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift at every corner (shift setup +169.3 ps) | signoff slack | met |
| Port budgets | 400, 450, 1,000 ps | met; port skew 13.4 ps clk_core, 4.8 ps clk_cfg | signoff sdc, clocks | met, 23.8 ps |
| Clock insertion delay | under 300 ps (plan) | 264.4 ps clk_core, 265.5 ps clk_cfg (within 30 ps: met) | scripts/clock_tree.tcl | 268.7, 271.5 ps |
| clk_core skew | 50 ps (plan, as scripts/clock_tree.tcl counts it) | 95.5 ps, missed | scripts/clock_tree.tcl | 93.9 ps |
| Outline | 1.5:1, 53%, die 19,800 to 20,200 um2 | 168.804 x 112.320 um core, 20,193 um2 die | signoff size, goals | same outline |
| Pin edges, layers, macro row, scan | plan, section 12 | floorplan check passes on the final database | scripts/check_floorplan.py | passes |
| Routing | no violation | signoff: 0 opens, 0 shorts, 0 rule violations; the ECO route ends at 0 router markers | signoff routing, flow/eco.tcl report | 0 |
| LVS | clean | passes, 0 opens and 0 shorts | signoff lvs | passes |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes in each of seven draws, 141 of 216 windows (run 16) | signoff drc, --seed | 0 |
| Antennas | clean | N/A, ASAP7 has no antenna rules | signoff antenna | N/A |
| Static IR drop | 3% per rail | 2.676% VDD, 2.553% VSS | signoff ir | 2.877%, 2.643% |
| Vt mix | SLVT at most 35% | 6.3% | scripts/vt_mix.py | 9.0% |
| Idle power | 15% of full load | 9.2% (1.504 mW against 16.393 mW), TDD idle state | scripts/idle_power.sh | 9.1% |
| Power, workload at TT | estimate | 29.19 mW, 12.79 mW of it in the SRAMs | signoff power | 29.21 mW |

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
(doc/design_review.rst, R16 to R20, R22 and R23), each with a bench case
that failed on the earlier RTL where the RTL was wrong; the TDD idle
state, now measured; the clk_cfg tree balanced to clk_core (265.5 against
264.4 ps, routed); hold repair after global routing with a shift-mode
pass; decap before detailed routing (about 34 pF, plan section 13.2); the
ECO stage (`make eco`), which routes only the changed nets again, and the
Vt stage (`make eco_vt`), which changes no wire and brings hold at FF to
the plan's 15 ps margin (plan, section 15); hand-off views in handoff/,
held by `signoff`'s rebuilt check, checked by `make check-views` (which
fails each of six damaged copies) and by a four-macro trial from the
views that passes at SS and FF; integration notes with placement grid,
orientations, latencies, scan hookup, power and register map
(doc/integration.rst).

Closed in run 16: R23 in a signed-off layout; the ECO route's stops in
DRT-1231, whose cause was the router's attempts to mend false spacing
markers on the clock nets with the double-spacing rule (record 16); the
Vt stage's single pass; the TAP sweep of commit_window now writes every
TAP register.

Open:

- clk_core skew at most 50 ps as `scripts/clock_tree.tcl` counts it (late
  maximum less early minimum, so the 5% derate alone gives about 30 ps).
  Three structures were tried (record 10); run 16 has 95.5 ps, and
  `signoff`'s own skew figure is 52.6 ps.
- The ECO route holds the clock nets that it does not open to the LEF's
  spacing, so in run 16 23 wire segments of its nets pass a clock wire at
  the LEF's spacing rather than the tree's double spacing
  (`scripts/clock_spacing.py`, record 16). Crosstalk on the clock was not
  analysed.
- Why a fresh router session reads back about 315 spacing markers on the
  clock nets with the double-spacing rule, which the routing session did
  not report, was not found (records 12 and 14).
- The dynamic drop at the clk_core edge is estimated at 82 to 126 mV with
  the decap (plan, section 13.2), above 5% of the supply; it is not
  measured.
- R21: the test enable of a statistics gate stuck at 1 survives, since the
  bench may not reach into the design.
- Power, static drop and the paths through the SRAMs rest on typical-only
  SRAM views, so they are estimates. The DRC deck has run on 141 of the
  die's 216 windows of run 16's GDS over its draws (record 16). Decap
  capacitance is an estimate from an ngspice analysis of the cells.

Flat timing across levels does not apply, because the macro is flat.

## Releases

Release 1.1 is commit b4423cd, with the hand-off views of run 16 in
handoff/. A clone with an empty build folder ran `make final` from
synthesis; it was brought forward as the ECO and Vt stages were fixed,
and `make` redid only the stages whose inputs changed. At 991ba22 `make
views` and `make handoff` gave the committed views; at b4423cd `make
signoff RECORD=--record` (31 min) and then `signoff run
signoff/santolina.toml --release` with an output folder of its own
(18 min) both ended SIGNOFF PASS, with the figures of the table above
(record 16).

Release 1.0.1 is commit 45816c7, with the hand-off views of run 13 in
handoff/ written again with the SDC's derate lines sorted. On the clean
clone of record 13, brought to 45816c7 with no stage of the flow changed,
`make signoff` and a separate `signoff run --release` both ended SIGNOFF
PASS (30 passed, rebuilt 6 of 6), record 14. Release 1.0.1 carries defect
R23.

Release 1.0 is commit 6b53dbe, with the hand-off views of run 13, signed
off by `make signoff RECORD=--release` on a clone with an empty build
folder (record 13). It carries defect R23 and the SDC line order that a
rebuild did not repeat.

Every view of a release is rebuilt from committed files by checking out
its commit and running `make final views`; handoff/MANIFEST gives the size
and SHA-256 of each, the netlist, GDS and SPEF included.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff` on the bench, coverage and mutants, the flow through
global placement with the scan chains stitched, the floorplan and scan
check, and `signoff --early` on the globally placed database. On a clean
clone of commit ae93553 with an empty HOME it passed in 10 minutes.

`make signoff` rebuilds the design to GDS, through the ECO and Vt stages,
builds the hand-off views, and runs `signoff` and the own checks side by
side, then the idle power (run 16: 31 min from the final database). A
clean rebuild to the final database takes about 2 h 3 min (run 16, with
the stages of b4423cd): 1 h 33 min to detailed routing, 22 min in the
ECO stage, 2 min in the Vt stage and 6 min in the final stage. `RECORD=--record` writes the run's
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
handoff/ holds the views of run 16. `make check-floorplan` checks the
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
