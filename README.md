# Santolina-QEC

Santolina-QEC is a background quadrature-error corrector for one receive
path of a wideband direct-conversion transceiver. A widely-linear polyphase
FIR corrects two complex 12-bit samples every clock with a constant latency
of six cycles, while a correlation engine measures the image in 32 sub-band
pairs, a least-squares solver computes per-band image coefficients, and a
tap update is applied to the FIR in the background. It is one flat ASAP7
hard macro, `santolina`, at 1.0 GHz with about 50,000 cells and six SRAM
macros, configured over AXI4-Lite on a synchronous 500 MHz clock.

![Final layout of run 11](runs/11_final.png)

*Final layout of run 11 by unit: the six macros stand in the north row in
data-flow order, the FIR array with decap over it fills the south half,
the engine lies to the east and the solver to the west.*

## Status

**Run 11: SIGNOFF PASS** (a full `signoff` run with `--record` on the same build, after a `make signoff` whose only failure was the record of run 09's figures). The figures below come from `make signoff` on the
final database of run 11 at commit abd7683, whose flow is that of commit
9e6928b (runs, record 11). Run 11 started from run 10's routed database:
the stages up to detailed routing had unchanged inputs and were not run
again. The ECO stage added 402 hold buffers and routed the block again;
the router's own report of that route lists 661 markers, which
`signoff`'s routing check over the whole die and its DRC windows did not
find (open item below). The
last SIGNOFF PASS before run 11 is run 09's, on commit 43a8121.

| Target | Limit | Run 11 | Source | Run 09, commit 43a8121 |
|---|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | signoff bench, workload | 2.0 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | signoff bench | 6 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | signoff bench | 8,815 |
| RTL against the reference model | bit for bit | all case runs match | signoff bench | all seven case runs match |
| Netlists against the model | bit for bit | gatesim passes on both netlists; equiv proves 6,441 registers and 90 outputs | signoff gatesim, equiv | passes |
| Coverage, lines and branches | 90% | 100%, 100% (3 of 684 points excluded with reasons) | signoff coverage | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 90.0%; same 4 survivors | signoff mutants | 93.3%, 90.0% |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +115.0 ps | signoff slack | +37.3 ps |
| Hold at FF | 8 ps uncertainty | +10.3 ps (plan margin 15 ps missed) | signoff slack | +6.1 ps |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift at every corner (shift setup +166.6 ps) | signoff slack | met |
| Port budgets | 400, 450, 1,000 ps | met; port skew 22.8 ps clk_core, 7.0 ps clk_cfg | signoff sdc, clocks | met, 10.5 ps |
| Clock insertion delay | under 300 ps (plan) | 268.7 ps clk_core, 271.0 ps clk_cfg (within 30 ps: met) | scripts/clock_tree.tcl | 259.3 ps, 89.9 ps |
| clk_core skew | 50 ps (plan, as scripts/clock_tree.tcl counts it) | 93.2 ps, missed | scripts/clock_tree.tcl | 90.0 ps |
| Outline | 1.5:1, 53%, die 19,800 to 20,200 um2 | 168.804 x 112.320 um core, 20,193 um2 die | signoff size, goals | same outline |
| Pin edges, layers, macro row, scan | plan, section 12 | floorplan check passes on the final database | scripts/check_floorplan.py | passes |
| Routing | no violation | signoff: 0 opens, 0 shorts, 0 rule violations; router's report: 661 markers | signoff routing; ECO report | 0 |
| LVS | clean | passes | signoff lvs | passes |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes in 44 of 216 windows | signoff drc | 0 |
| Antennas | clean | N/A, ASAP7 has no antenna rules | signoff antenna | N/A |
| Static IR drop | 3% per rail | 2.878% VDD, 2.642% VSS | signoff ir | 2.681%, 2.628% |
| Vt mix | SLVT at most 35% | 9.0% | scripts/vt_mix.py | 10.6% |
| Idle power | 15% of full load | 9.1% (1.499 mW against 16.415 mW), TDD idle state | scripts/idle_power.sh | 8.6% (earlier idle state) |
| Power, workload at TT | estimate | 29.21 mW, 12.79 mW of it in the SRAMs | signoff power | 29.57 mW |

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
measured (9.1%); the clk_cfg tree balanced to clk_core (271.0 against
268.7 ps, routed); hold repair after global routing with a shift-mode
pass; decap before detailed routing (about 34 pF, plan section 13.2); the
ECO stage (`make eco`) with extraction in sessions of its own; hand-off
views built by `make signoff`, checked by `make check-views` (which fails
each of six damaged copies) and by a four-macro trial from the views that
passes at SS and FF; integration notes with placement grid, orientations,
latencies, scan hookup, power and register map (doc/integration.rst).

Open:

- The ECO route: the router's report lists 661 markers (spacing and
  end-of-line rules on M1 to M3, 281 of them against VDD and VSS), the
  same after an incremental route and after a full reroute of all 51,678
  nets. Run 10's own route of the database before the ECO ended at 0.
  `signoff`'s routing check, which runs the router's DRC engine over the
  whole final die with nets of a non-default rule held to the LEF's
  spacing, judged 0 violations, and its DRC deck (44 of 216 windows) found
  none. 164 of the markers pair a clock net (non-default rule) with VDD or
  VSS; the rest were not explained. Until they are, the views are not
  committed to handoff/ and no [[rebuilt]] entry holds them.
- Incremental ECO routing stops in DRT-1231 on an unchanged scan enable
  pin, so the stage falls back to the full reroute; a clean rebuild spends
  about 3.5 h in it (record 11).
- Hold at FF is +10.3 ps, short of the plan's 15 ps margin: the repair
  reaches 15 ps on the first extraction and the reroute moves it.
- clk_core skew at most 50 ps as `scripts/clock_tree.tcl` counts it (late
  maximum less early minimum, so the 5% derate alone gives about 30 ps).
  Three structures were tried (record 10); run 11 has 93.2 ps, and
  `signoff`'s own skew figure is 50.4 ps.
- The dynamic drop at the clk_core edge is estimated at 82 to 126 mV with
  the decap (plan, section 13.2), above 5% of the supply; it is not
  measured. The static drop (2.878%) is close to the 3% limit.
- No clean clone of the current commit has been taken through the whole
  flow; run 11 began from run 10's routed database. Release 1.0 (a
  `--release` run) has not been made.
- R21: the test enable of a statistics gate stuck at 1 survives, since the
  bench may not reach into the design. R23: a COMMIT written alone in the
  one idle clock between two loop updates can let the next update capture
  up to 5 words with the earlier taps; found by reading, not tested.
- Power, static drop and the paths through the SRAMs rest on typical-only
  SRAM views, so they are estimates. The DRC deck runs on 44 of the die's
  216 windows of 10 um. Decap capacitance is an estimate from an ngspice
  analysis of the cells.

Flat timing across levels does not apply, because the macro is flat.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff` on the bench, coverage and mutants, the flow through
global placement with the scan chains stitched, the floorplan and scan
check, and `signoff --early` on the globally placed database. On a clean
clone of commit 2589190 with an empty HOME it passed in 18 minutes.

`make signoff` rebuilds the design to GDS, through the ECO stage, builds
the hand-off views, and runs `signoff` and the own checks side by side,
then the idle power (run 11: about 36 min from the final database; run
09's whole rebuild took 3 h 2 min before the ECO stage and decap existed).
The stages can be run one at a time: `make synth`, `floorplan`, `place`,
`cts`, `grt`, `route`, `eco` and `final`, each redone only when the
content of its inputs changes. `make views` writes the hand-off views to
build/views from the final database (LEF, Liberty at SS and FF, SDC of
func and shift, netlist, SPEF, GDS), `make check-views` and `make
four-path-trial` check them, and `make handoff` copies the LEF, Liberty
and SDC into handoff/ with a manifest that lists every view's size and
SHA-256. The netlist, SPEF and GDS are never committed. `make
check-floorplan` checks the floorplan and scan targets.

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
