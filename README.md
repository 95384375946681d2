# Santolina-QEC

Santolina-QEC is a background quadrature-error corrector for one receive
path of a wideband direct-conversion transceiver. A widely-linear polyphase
FIR corrects two complex 12-bit samples every clock with a constant latency
of six cycles, while a correlation engine measures the image in 32 sub-band
pairs, a least-squares solver computes per-band image coefficients, and a
tap update is applied to the FIR in the background. It is one flat ASAP7
hard macro, `santolina`, at 1.0 GHz with about 50,000 cells and six SRAM
macros, configured over AXI4-Lite on a synchronous 500 MHz clock.

![Final layout of run 22](runs/22_final.png)

*Release 1.4's final database by unit (run 22), which release 1.5 keeps
cell for cell: the six macros stand in the north row in data-flow order,
the FIR array with decap over it fills the south half, the engine lies to
the east and the solver to the west.*

![Signal-integrity ECO of release 1.5](runs/23_eco.png)

*The ECO of release 1.5 over it (run 23): the 95 clock nets routed again
under the double-spacing rule SI_CLK in red, the clock tree's own 128
ruled nets in light blue, and the 209 delay cells, each ringed, in
columns at the SRAMs' input pins in the north row and at registers.*

## Status

**Release 1.5 is commit f6221a1: the signal-integrity ECO on release
1.4's final database, signed off (SIGNOFF PASS on release 1.5 and on
release 1.4) with every own check passing, the crosstalk bound
included.**

Release 1.4 (commit 6a5bc7a) is release 1.3's RTL with SET_VALID mended,
laid out again by release 1.4's flow. SET_VALID (STATUS bit 3) and the
coefficient window took "a set exists" from the 16-bit SET_COUNT, so for
one update after the count wrapped to 0 (every 65,536 sets, about 0.58 s
in loop mode at 32 bands) STATUS read no set and the window read zeros. A
flag that the first set after a core reset raises and only a core reset
clears now drives all three (interface specification, sections 4.4 and
4.7). The bench's run `set_wrap` (about 42 million cycles, `make
set-wrap`) failed on the RTL before the mend and passes on it (runs,
record 22). Release 1.4 signed off, but missed the crosstalk bound that
release 1.3 met: hold at FF -20.2 ps at 118 endpoints in the window, since
the signal-integrity ECO stopped at its setup check.

Release 1.5 runs that ECO on release 1.4's final database with a new hold
step (plan, section 16.3; record 23). The flow's `repair_timing -hold`
put its buffer after the driver of a net with several loads, where the
buffer drives the net's wire and the driver a stub; the repair counted the
buffer's delay in full while the route gained 0.6 ps, and two such
buffers cost 58 ps of setup at SS in the window. The step now puts a
delay cell (the kit's HB1xp67 to HB4xp67) in front of each endpoint pin
that the window leaves short, at the pin, so that the net keeps its wire,
and takes a step only within the pin's setup slack at SS in the window,
which a budget step measures first. 209 cells at 209 endpoints took hold
at FF in the window from -20.0 to +1.8 ps. The flow's stages, the RTL, the
pins and the outline are release 1.4's (the LEF's outline, 243 pins and
18 strap shapes equal release 1.3's).

The figures below come from run 23: `make signoff RECORD=--record` at
commit 59fa098 in a build folder of this machine (not a clean clone),
whose flow stages ran from synthesis on the RTL of commit 39f93eb (record
22) and whose ECO ran at commit 438c167 (record 23). At commit f6221a1,
which adds only the record, the figures and the documents, `signoff run
signoff/santolina_si.toml --release` with an output folder of its own on
the same build ended SIGNOFF PASS, 31 passed, nothing open (22 min).
Run 24 then rebuilt both releases on a clean clone of commit 50c5128
(which changes only documents after f6221a1) with an empty build folder:
one `make signoff` (3 h 15 min) built release 1.4's database from
synthesis, the ECO on it and release 1.5's views, equal to the committed
ones, with every verdict passing, and its databases are byte for byte run
23's, so every figure below is also run 24's; `signoff run
signoff/santolina_si.toml --release` on that build ended SIGNOFF PASS, 31
passed, nothing open (14 min, record 24).

| Target | Limit | Release 1.5 (run 23) | Source | Release 1.4 (run 22) |
|---|---|---|---|---|
| Throughput; latency | 2 samples a clock; 8 cycles or fewer | 2.0; 6, constant | signoff bench | 2.0; 6 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | signoff bench | 8,815 |
| RTL and netlists against the model | bit for bit | all runs match; gatesim and equiv pass | signoff bench, gatesim, equiv | same |
| SET_COUNT wrap | SET_VALID and the window kept | passes (fails before the mend) | scripts/set_wrap.sh | passes |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 | 100%, 100%; 93.3%, 90.0% | signoff coverage, mutants | same |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +116.0 ps | signoff slack | +146.8 ps |
| Hold at FF; at SS | 8 ps uncertainty, plan margin 15 ps | +15.0 ps, margin met; +39.8 ps | signoff slack | +15.0 ps; +34.0 ps |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift (shift setup +173.6 ps) | signoff slack | met (+173.5 ps) |
| Port skew | none set | 26.7 ps | signoff clocks | 27.4 ps |
| Clock insertion, clk_core; clk_cfg | under 300 ps (plan) | 261.8; 242.7 ps | scripts/clock_tree.tcl | 262.4; 244.7 ps |
| clk_core skew | 50 ps (plan); at most 97.0 ps (release 1.3's) | 87.6 ps: plan missed, bar met | scripts/clock_tree.tcl | 83.9 ps |
| Outline, pins, straps | release 1.3's LEF | equal | make check-outline | equal |
| Routing, LVS, DRC | clean | 0 router markers, LVS clean, 0 DRC markers beyond the stock classes in 28 draws, 178 of 216 windows (record 24) | signoff, --seed | 0 router markers, LVS clean, DRC default draw |
| Static IR drop, VDD; VSS | 3% per rail | 2.50%; 2.19% | signoff ir | 2.50%; 2.19% |
| Standard-cell power, TT, workload | release 1.4: at most 15.57 mW | 14.317 mW (27.109 mW with the SRAMs) | signoff power, goal | 14.343 mW |
| Clock network power | release 1.4: at most 5.849 mW | 3.650 mW | signoff power, goal | 3.681 mW |
| Idle standard-cell power | 15% of full load; at most 1.501 mW | 1.414 mW, 9.9% | scripts/idle_power.sh | 1.421 mW, 9.9% |
| Placed cells; hold buffers | at most 50,103; at most 2,250 | 49,322; 1,760 (209 of them the ECO's) | signoff goal; scripts/hold_cause.tcl | 49,113; 1,551 |
| ECO against release 1.4 | [frozen], goals | ports, pins, outline, logic, clock tree and placement kept; 209 cells added (goal 236), 21 resized, 0 moved or removed, 6,437 nets rerouted (goal 7,238) | signoff frozen, goals | - |
| Vt mix | SLVT at most 35% | passes | scripts/vt_mix.py | passes |
| Scan flush, reset simulation, floorplan | plan | pass | own scripts | pass |
| Crosstalk bound, hold at FF in the window | 0 ps (release 1.3's own target) | +1.8 ps, func and shift, 0 endpoints under 0 | scripts/coupling_bound.tcl | -20.2 ps at 118 endpoints: missed |
| Crosstalk bound, setup at SS in the window | 0 ps | +8.2 ps | scripts/coupling_bound.tcl | +12.8 ps |
| Clock movement, factor 0 to 2 at SS | none set | 35.3 ps at an SRAM clock pin, 26.1 ps at a register | scripts/coupling_bound.tcl | 47.4 ps, 38.1 ps |

Power and drop rest on the SRAMs' typical views and the SRAM powers that
the specification states, so they are estimates, as are the paths through
the SRAMs. The crosstalk figures are a bound with every neighbour
switching against (late) or with (early) its victim at once, not a
signal-integrity analysis. Setup at SS is 30.8 ps below release 1.4's: the
worst path ends at memory_address[5]_reg/D, whose delay cell the budget of
its setup slack in the window bounded.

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

Done in run 21 (release 1.4's flow, before the release): the ECO stage's hold
repair by slower Vt variants first and its padded legalization (45 cells
added in place of 541, 0 router markers in place of 52); the cause of release
1.3's hold buffers by endpoint class and of its clock power by tree part
(`scripts/hold_cause.tcl`, `scripts/clock_power.py`); the plan's scan
and clock tree sections changed and reviewed (design review, section 5);
the flow's scan order along the tree, larger leaves, the SRAM clock lead
and the late ungated branch, judged at the tree and global routing stages
(four attempts); the outline check against release 1.3's LEF; own checks
and goals for the release's bars in `make signoff` (record 21).

Closed in run 22 (release 1.4): SET_VALID and the coefficient window
across the wrap of SET_COUNT, with the bench's wrap run failing before the
mend and passing after it; the specification's transfer bounds, write
ordering, words lost at a receive disable, averaged budget and first
transfer after each reset, and the reference model's restart of a block
whose last words a disable loses (with the committed cases unchanged);
the signal-integrity ECO's rule step without DRT-1231; release 1.4's
goals of power, clock power, cells and hold buffers, and the plan's hold
margin of 15 ps at FF, on a signed-off layout (record 22).

Closed in run 23 (release 1.5): the crosstalk bound on the release
again (hold at FF +1.8 ps and setup at SS +8.2 ps in the window), by the
signal-integrity ECO on release 1.4's database with delay cells at the
short endpoint pins in place of the flow's hold repair, whose buffers
after a multi-load driver the route did not bear out; SIGNOFF PASS on
release 1.5 and release 1.4 and every own check in one `make signoff`
(record 23).

Closed in run 24: releases 1.4 and 1.5 rebuilt from an empty build folder
in one `make signoff` on a clean clone of 50c5128 (3 h 15 min): databases
byte for byte run 23's, views equal to the committed ones, SIGNOFF PASS on
both configurations, every own check passing, and `--release` on release
1.5's configuration passing with nothing open; 20 more DRC draws on
release 1.5's GDS (record 24).

Open:

- Crosstalk is bounded, not analysed: the bound knows no switching
  windows, and no signal-integrity timer is on this machine. Release 1.5
  meets it with +1.8 ps of hold at FF in the window, and keeps the plan's
  15 ps hold margin at factor 1 only.
- clk_core skew at most 50 ps as `scripts/clock_tree.tcl` counts it (late
  maximum less early minimum, so the 5% derate alone gives about 30 ps).
  Three structures were tried (record 10); release 1.5 has 87.6 ps
  (release 1.4: 83.9 ps, release 1.3: 97.0 ps), and `signoff`'s own skew
  figure is 41.0 ps.
- The DRC deck has run on 178 of the 216 windows of release 1.5's GDS over
  28 draws, with 0 markers beyond the stock classes (records 23 and 24);
  the last five draws added no window, and 33 of the 38 undrawn windows
  lie in the macro row or at the die's west and east edges. On release
  1.4's GDS it ran with the default draw only (44 windows, run 22), and on
  release 1.3's on 181 over 36 draws (record 20).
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

Release 1.5 is commit f6221a1, with the hand-off views of run 23 in
handoff/ (committed at 59fa098). `make signoff` builds release 1.4's
database from synthesis, the signal-integrity ECO on it (`make eco_si`),
release 1.5's views, and judges both databases (run 23 redid no stage:
the flow's stages were those of record 22 and the ECO ran at 438c167 with
the same inputs). The ECO's hold step is the delay-cell step of plan
section 16.3; release 1.3's ECO, whose hold step was the flow's
`repair_timing -hold`, runs at its own commit ccca1fc. A clean clone of
50c5128 (documents only after f6221a1) with an empty build folder ran one
`make signoff` in 3 h 15 min with every verdict passing; its databases
and views equal run 23's (record 24).

Release 1.4 is commit 6a5bc7a, with the hand-off views of run 22 in
handoff/ at that commit (committed at 09f5c82). At 6a5bc7a `make signoff`
builds its database from synthesis, its views, and judges it; the ECO's
scripts there stop at the setup check (record 22). At later commits
`make final` builds the same database, which `make signoff` judges as
release 1.4 beside release 1.5. Releases 1.3 and earlier are built and
judged at their own commits: a clone checked out at ccca1fc builds release
1.2's database and release 1.3's ECO on it, and judges both, with one
`make signoff` (3 h 13 min from an empty build folder, record 20).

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

It runs `signoff` on the bench, coverage and mutants, the bench's
SET_COUNT wrap run on the RTL (`make set-wrap`, scripts/set_wrap.sh, about
6 minutes on one thread), the flow through global placement with the scan
chains stitched, the floorplan and scan check, and `signoff --early` on
the globally placed database. On a clean clone of commit c54733f with an
empty HOME it passed in 11 min 34 s.

`make signoff` builds the flow's database to GDS, through its ECO and Vt
stages (release 1.4), then the signal-integrity ECO on it (release 1.5),
builds release 1.5's hand-off views, and runs `signoff` on release 1.5
(signoff/santolina_si.toml) and on release 1.4 (signoff/santolina.toml)
and the own checks on release 1.5 side by side: scan flush, reset
simulation, the SET_COUNT wrap run, Vt mix, clock tree (skew at most 97.0
ps), hold buffers (at most 2,250), idle power (at most 15% and 1.501 mW),
the floorplan, the views and the outline against release 1.3's LEF. Then
come the crosstalk bound, which release 1.5 must meet and release 1.4
must fail, and the report excerpts; any FAIL fails the target (verdicts in
build/signoff/verdicts.txt). `RECORD=--record` writes release 1.5's
figures to runs/signoff.csv, and `RECORD=--release` applies the release
bars. The stages can be run one at a time: `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `eco_vt`, `final` and `eco_si`,
each redone only when the content of its inputs changes; `make
coupling-bound` runs the crosstalk bound as a check.

`make views` writes the hand-off views to build/views from release 1.5's
database (LEF, Liberty at SS and FF, SDC of func and shift, netlist,
SPEF, GDS), `make check-views` and `make four-path-trial` check them, and
`make handoff` copies the LEF, Liberty and SDC into handoff/ with a
manifest that lists every view's size and SHA-256. The netlist, SPEF and
GDS are never committed: `make final views` rebuilds them from the
committed files, and the manifest gives the SHA-256 that they must have.
handoff/ holds the views of run 23 (release 1.5), and handoff/release_1_2
those of run 17 (release 1.2), which no check of this commit reads. `make check-outline` compares the outline,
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
