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

*Final layout of runs 16 and 17 by unit (the two place every cell alike):
the six macros stand in the north row in data-flow order, the FIR array
with decap over it fills the south half, the engine lies to the east and
the solver to the west.*

![Signal-integrity ECO of release 1.3](runs/18_eco.png)

*The ECO of release 1.3 over its layout (run 18): the 34 clock nets routed
again under the double-spacing rule SI_CLK in red, the clock tree's own 128
ruled nets in light blue, and the 114 hold buffers, each ringed, at the
SRAM inputs in the north row and beside the AXI write-data and scan-in
pins on the south edge.*

## Status

**Release 1.4 is in progress and not signed off; release 1.3 (commit
ccca1fc) is the signed-off release.** Release 1.4 builds the same RTL,
pins and outline again to recover hold buffers and clock power at their
cause (plan, sections 10.5, 14, 15 and 16.6; record 21). In release 1.3,
2,569 of its 4,543 hold buffers served scan hops between two leaves of
the clock tree and 1,018 served SRAM inputs whose clocks were balanced to
the latest registers, and its 588 leaf buffers of 11 or 12 registers each
drew 4.07 of its 5.85 mW of clock power. Release 1.4 reorders each scan
chain along the built tree, clusters up to 30 registers on a leaf, brings
the SRAM clock pins ahead of the register mean and the late ungated
branch back, repairs hold on extracted wires by slower Vt variants before
any buffer, and runs the signal-integrity ECO again on its own database.

The figures below come from run 21's second pass, in a build folder of
this machine (not a clean clone), with the flow of commit 4ec04ba: the
flow's final database, before the signal-integrity ECO, judged by
`signoff run signoff/santolina.toml` (SIGNOFF PASS, 28 passed) and the
project's own scripts (record 21). The signal-integrity ECO did not get
past its rule step: in each of three runs its route stopped in DRT-1231 on
a flip-flop pin that the step had not opened, a new pin each time, so
release 1.4 has no release database, sign-off or hand-off views yet.

| Figure | Target of release 1.4 | Release 1.3 | Release 1.4, flow database (run 21) |
|---|---|---|---|
| Standard-cell power, TT, workload | at most 15.57 mW | 16.388 mW | 14.147 mW (signoff power) |
| Clock network power | reported | 5.849 mW | 3.675 mW |
| Idle standard-cell power | 15% of full load, at most 1.501 mW | 1.501 mW, 9.2% | 1.324 mW, 9.4% |
| Hold buffers in all | at most 2,250 | 4,543 | 1,669 before the signal-integrity ECO (scripts/hold_cause.tcl) |
| clk_core skew; insertion (scripts/clock_tree.tcl) | skew at most 97.0 ps, insertion under 300 ps | 97.0; 264.3 ps | 71.5; 264.9 ps |
| Hold at FF, factor 1 | 15 ps (plan) | +15.0 ps | +14.8 ps (scan_in[1] to a scan input) |
| Setup at SS, factor 1 | 0 ps | +75.2 ps | +139.7 ps |
| Static drop, VDD; VSS | 3% | 2.679%; 2.555% | 2.403%; 2.184% |
| DRC, LVS, routing | clean | pass | pass (signoff, flow database) |

What is open in release 1.4: the signal-integrity ECO's rule route
(commit a8c4136 drops its rule to the LEF's spacing on M1 and M2 for the
route, as the other rules are; its runs stopped in DRT-1231 on the same
pins as before, record 21), the ECO's
database and its figures (hold under the crosstalk bound, the ECO's hold
buffers, which come on top of the 1,669), the
15 ps hold margin at factor 1 (two input port paths at 14.76 and 14.97 ps
at FF alone, with no slower Vt left on their cells), SIGNOFF PASS on the
release configuration, the hand-off views with their Liberty latencies,
the integration notes, the layout picture, and the one-go `make signoff`
on a clean clone with `--release`. The review of the changed plan
sections (design review, section 5, R24 to R34) lists what the reorder
and the SRAM lead still leave open.

**Release 1.3 is commit ccca1fc: the signal-integrity ECO on release
1.2's final database.** Release 1.2 signs off, but its crosstalk bound left
hold at FF at -21.3 ps at 87 endpoints with every neighbour switching at
the worst moment (record 17). Release 1.3 routes the clock nets on the
SRAM clock pins and every clock net that couples over 2.4 fF to data nets
again under a double-spacing rule (34 nets), buffers the data paths that
the bound still leaves short (114 buffers), and swaps 32 cells to a
slower Vt to keep the plan's 15 ps hold margin at factor 1 (plan, section
16; record 18). Under the bound, hold at FF is now +0.3 ps and setup at SS
+24.2 ps. The stages up to `make final` are release 1.2's and build its
database unchanged; `make eco_si` starts from it. On a clean clone of ccca1fc
with an empty build folder, one `make signoff` (3 h 13 min) built release
1.2's database, the ECO on it and the views of both releases, equal to the
committed ones, and ended SIGNOFF PASS on release 1.3's configuration
(signoff/santolina_si.toml, [frozen] against release 1.2 passing) and on
release 1.2's, with every own check passing; a separate `signoff run
--release` on release 1.3's configuration then ended SIGNOFF PASS with
nothing open (run 20, record 20).

The figures below come from run 18's `make signoff` at commit 80d16d3
(release 1.3; the crosstalk rows from its `make coupling-bound` on
sign-off's extraction) and from run 17 at commit 527ed54 (release 1.2).
Run 20's one-go `make signoff` at ccca1fc gave the same release 1.3
figures (record 20).
Both configurations are judged by the same locked limits.

| Target | Limit | Release 1.3 (run 18) | Source | Release 1.2 (run 17) |
|---|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | signoff bench, workload | 2.0 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | signoff bench | 6 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | signoff bench | 8,815 |
| RTL against the reference model | bit for bit | all case runs match | signoff bench | all match |
| Netlists against the model | bit for bit | gatesim passes on both netlists; equiv passes | signoff gatesim, equiv | passes |
| Coverage, lines and branches | 90% | 100%, 100% (3 of 684 points excluded with reasons) | signoff coverage | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 90.0%; same 4 survivors | signoff mutants | 93.3%, 90.0% |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +75.2 ps | signoff slack | +74.3 ps |
| Hold at FF | 8 ps uncertainty, plan margin 15 ps | +15.0 ps, margin met | signoff slack | +15.0 ps |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift at every corner (shift setup +169.5 ps) | signoff slack | met (+169.2 ps) |
| Port budgets | 400, 450, 1,000 ps | met; port skew 13.7 ps clk_core, 4.8 ps clk_cfg | signoff sdc, clocks | met, 13.4 and 4.7 ps |
| Clock insertion delay | under 300 ps (plan) | 264.3 ps clk_core, 265.3 ps clk_cfg (within 30 ps: met) | scripts/clock_tree.tcl | 264.4, 265.5 ps |
| clk_core skew | 50 ps (plan, as scripts/clock_tree.tcl counts it) | 97.0 ps, missed | scripts/clock_tree.tcl | 95.5 ps |
| Outline | 1.5:1, 53%, die 19,800 to 20,200 um2 | 168.804 x 112.320 um core, 20,193 um2 die | signoff size, goals | same outline |
| Pin edges, layers, macro row, scan | plan, section 12 | floorplan check passes on the ECO's database | scripts/check_floorplan.py | passes |
| Routing | no violation | signoff: 0 opens, 0 shorts, 0 rule violations; the clock route ends at 0 router markers, the hold route at 1 (Recheck) | signoff routing, flow/eco_si reports | 0 |
| LVS | clean | passes, 0 opens and 0 shorts | signoff lvs | passes |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes in each of 36 draws, 181 of 216 windows (run 20) | signoff drc, --seed | 0 in 13 draws, 164 windows |
| Antennas | clean | N/A, ASAP7 has no antenna rules | signoff antenna | N/A |
| Static IR drop | 3% per rail | 2.679% VDD, 2.555% VSS | signoff ir | 2.676%, 2.553% |
| Vt mix | SLVT at most 35% | 6.3% | scripts/vt_mix.py | 6.3% |
| Idle power | 15% of full load | 9.2% (1.501 mW against 16.388 mW), TDD idle state | scripts/idle_power.sh | 9.2% |
| Power, workload at TT | estimate | 29.18 mW, 12.79 mW of it in the SRAMs; leakage 0.877 mW | signoff power | 29.19 mW; 0.877 mW |
| Wire length | none set | 251,650 um, 507,884 vias | signoff routing | 251,431 um, 506,425 vias |
| Crosstalk bound, hold at FF | 0 ps (release 1.3's own target) | +0.3 ps in func and shift, 0 endpoints under 0 | scripts/coupling_bound.tcl, make signoff | -21.3 ps, 87 endpoints (70 at SRAM pins) |
| Crosstalk bound, setup at SS | 0 ps | +24.2 ps | scripts/coupling_bound.tcl | +20.6 ps |
| Clock movement, factor 0 to 2 at SS | none set | 21.5 ps at an SRAM clock pin, 22.9 ps at a register | scripts/coupling_bound.tcl | 54.4 ps, 32.1 ps |
| ECO against release 1.2 | [frozen], goals | ports, pins, outline, logic, clock tree and placement kept; 114 cells added (goal 174), 32 resized, 0 moved or removed, 366 nets rerouted (goal 2,343); 34 clock nets under SI_CLK | signoff frozen, goals | - |
| Hold buffers | none set | 4,419 of the flow's repair and 114 of the ECO | scripts/eco_cells.tcl | 4,419 |

Power and drop rest on the SRAMs' typical views and the SRAM powers that
the specification states, so they are estimates, as are the paths through
the SRAMs. The crosstalk figures are a bound with every neighbour
switching against (late) or with (early) its victim at once, not a
signal-integrity analysis.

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

Closed in run 17: one `make signoff` from an empty build folder on a
clean clone ends SIGNOFF PASS with the committed views rebuilt bit for
bit; the ECO route keeps the clock rule from M3 up (23 segments of its
wires at the LEF's spacing beside clock wires in run 16, 1 in run 17);
the cause of the false markers, which is that the router writes the
tapered clock shapes near each pin without the rule and a later session
reads them back under it (record 17); a Miller-factor bound on crosstalk.

Closed in run 18 (release 1.3): hold at FF at 0 ps or more under the
crosstalk bound, in func and shift, as an ECO on release 1.2's final
database: the cause of each endpoint's loss split and recorded, 34 clock
nets routed again under a double-spacing rule, 114 hold buffers and 32 Vt
swaps; the bound is an own check of `make signoff` that passes on release
1.3 and fails on release 1.2; SIGNOFF PASS on both releases' configurations
in one `make signoff`, and `--release` on release 1.3's (record 18).

Closed in run 20: release 1.3 rebuilt from an empty build folder in one
`make signoff` on a clean clone of ccca1fc (3 h 13 min): both releases'
databases, views equal to the committed ones, SIGNOFF PASS on both
configurations, every own check passing, and `--release` on release 1.3's
configuration passing with nothing open (record 20). Run 19, an earlier
try, was stopped before its sign-off stage (record 19).

Done in run 21 (release 1.4, not yet a release): the ECO stage's hold
repair by slower Vt variants first and its padded legalization (45 cells
added in place of 541, 0 router markers in place of 52); the cause of release
1.3's hold buffers by endpoint class and of its clock power by tree part
(`scripts/hold_cause.tcl`, `scripts/clock_power.py`); the plan's scan
and clock tree sections changed and reviewed (design review, section 5);
the flow's scan order along the tree, larger leaves, the SRAM clock lead
and the late ungated branch, judged at the tree and global routing stages
(four attempts); the outline check against release 1.3's LEF; own checks
and goals for the release's bars in `make signoff` (record 21).

Open:

- clk_core skew at most 50 ps as `scripts/clock_tree.tcl` counts it (late
  maximum less early minimum, so the 5% derate alone gives about 30 ps).
  Three structures were tried (record 10); run 18 has 97.0 ps (release
  1.2: 95.5 ps), and `signoff`'s own skew figure is 53.7 ps (52.5 ps).
  Release 1.4 has 71.5 ps on its flow database (run 21, second pass).
- Crosstalk is bounded, not analysed. Release 1.3 meets the bound with
  +0.3 ps of hold at FF; the bound knows no switching windows, and no
  signal-integrity timer is on this machine. Under the bound a clock pin's
  arrival still moves by up to 22.9 ps at SS, at FIR registers whose leaf
  nets couple less than the 2.4 fF threshold, since the rule halves the
  coupling of a net rather than removing it.
- The DRC deck has run on 181 of the 216 windows of release 1.3's GDS over
  36 draws (record 20); 35 windows have not been drawn, 23 of them more
  than half covered by an SRAM macro and 9 clear of the macros.
- The dynamic drop at the clk_core edge is estimated at 82 to 126 mV with
  the decap (plan, section 13.2), above 5% of the supply; it is not
  measured.
- R21: the test enable of a statistics gate stuck at 1 survives, since the
  bench may not reach into the design.
- Power, static drop and the paths through the SRAMs rest on typical-only
  SRAM views, so they are estimates. Decap capacitance is an estimate from
  an ngspice analysis of the cells.

Flat timing across levels does not apply, because the macro is flat.

## Releases

Release 1.4 has no commit yet (above). Releases 1.3 and earlier are built
and judged at their own commits: a clone checked out at ccca1fc builds
release 1.2's database and release 1.3's ECO on it, and judges both, with
one `make signoff` (3 h 13 min from an empty build folder, record 20).
From release 1.4 on, `make signoff` builds and judges only the commit's
own release.

Release 1.3 is commit ccca1fc, with the hand-off views of run 18 in
handoff/ (committed at 80d16d3) and release 1.2's in handoff/release_1_2.
A clone of commit 42c92c0 with an empty build folder built release 1.2's
database with `make final` in one go (1 h 33 min). Brought to the ECO's
commits, `make eco_si` ran the ECO (1 h 21 min: 25 min for the clock
route, 45 for the hold step, whose route ran twice, 6 for the Vt step and
the setup check, 6 for the final report and stream). At 80d16d3, `make
signoff RECORD=--record` (29 min) redid no stage of release 1.2, rebuilt
the views of both releases equal to the committed ones (6 of 6 each),
and ended with SIGNOFF PASS on signoff/santolina_si.toml (30 passed) and on
signoff/santolina.toml (30 passed, record 21 of 21), every own check
passing, the crosstalk bound passing on release 1.3 and failing on
release 1.2. At ccca1fc, which adds only the record of figures and the
report excerpts, `signoff run signoff/santolina_si.toml --release` with an
output folder of its own gave SIGNOFF PASS, 31 passed, record 21 of 21,
nothing open (11 min, record 18).

A clean clone of ccca1fc with an empty build folder then ran one `make
signoff` (3 h 13 min): release 1.2's stages (1 h 23 min), the ECO (1 h 19
min), the views of both releases, equal to the committed ones with the
netlist, GDS and SPEF named in each MANIFEST, and SIGNOFF PASS on both
configurations with every own check passing. On that build, `signoff run
signoff/santolina_si.toml --release` with an output folder of its own gave
SIGNOFF PASS, 31 passed, nothing open (18 min, record 20).

To rebuild release 1.2, check out its commit (b38113d) and run `make
final views`, or at release 1.3 `make final views-1.2`, which builds the
same database. To rebuild release 1.3, run `make eco_si views` at its
commit; `make signoff` does both and judges both.

Release 1.2 is commit b38113d, with the hand-off views of run 17 in handoff/
(committed at 527ed54). A clone of 527ed54 with an empty build folder ran
`make signoff` in one go (1 h 38 min), and its rebuilt check found every
committed view equal to the one built afresh. Brought to b38113d, which
adds only the record of figures and a fix to an analysis script, the same
build gave SIGNOFF PASS under `signoff run signoff/santolina.toml
--release` with an output folder of its own (11 min), record 17.

Release 1.1 is commit b4423cd, with the hand-off views of run 16 in
handoff/. A clone with an empty build folder ran `make final` from
synthesis; it was brought forward as the ECO and Vt stages were fixed,
and `make` redid only the stages whose inputs changed. At 991ba22 `make
views` and `make handoff` gave the committed views; at b4423cd `make
signoff RECORD=--record` (31 min) and then `signoff run
signoff/santolina.toml --release` with an output folder of its own
(18 min) both ended SIGNOFF PASS, with the figures of run 16 in the
table above (record 16).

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
clone of commit 925d887 with an empty HOME it passed in 10 minutes.

`make signoff` builds the flow's database to GDS, through its ECO and Vt
stages, then the signal-integrity ECO on it (`make eco_si`), which is the
release, builds the release's hand-off views, and runs `signoff` on the
release (signoff/santolina_si.toml) and on the flow's database
(signoff/santolina.toml) and the own checks on the release side by side:
scan flush, reset simulation, Vt mix, clock tree (skew at most 97.0 ps),
hold buffers (at most 2,250), idle power (at most 15% and 1.501 mW), the
floorplan, the views and the outline against release 1.3's LEF. Then come
the crosstalk bound on both databases and the report excerpts. At release
1.3's commit the same target built and judged releases 1.2 and 1.3 (3 h
13 min, record 20). `RECORD=--record` writes both configurations' figures
to runs/signoff.csv, and `RECORD=--release` applies the release bars. The stages can
be run one at a time: `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `eco`, `eco_vt`, `final` and `eco_si`, each redone only when the
content of its inputs changes; `make coupling-bound` runs the crosstalk
bound as a check.

`make views` writes the hand-off views to build/views from the final
database (LEF, Liberty at SS and FF, SDC of func and shift, netlist,
SPEF, GDS), `make check-views` and `make four-path-trial` check them, and
`make handoff` copies the LEF, Liberty and SDC into handoff/ with a
manifest that lists every view's size and SHA-256. The netlist, SPEF and
GDS are never committed: `make eco_si views` rebuilds them from the
committed files, and the manifest gives the SHA-256 that they must have.
handoff/ holds the views of run 18 (release 1.3) until release 1.4's are
committed, and handoff/release_1_2 those of run 17 (release 1.2), which no
check of this commit reads. `make check-outline` compares the outline,
pins and M8 and M9 straps of the built LEF with release 1.3's committed
LEF, and `make check-outline-damaged` shows it failing on six damaged
copies. `make check-floorplan` checks the floorplan and scan targets.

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
