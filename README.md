# Santolina-QEC

Santolina-QEC is a background quadrature-error corrector for one receive
path of a wideband direct-conversion transceiver. A widely-linear polyphase
FIR corrects two complex 12-bit samples every clock with a constant latency
of six cycles, while a correlation engine measures the image in 32 sub-band
pairs, a least-squares solver computes per-band image coefficients, and a
tap update is applied to the FIR in the background. It is one flat ASAP7
hard macro, `santolina`, at 1.0 GHz with about 50,000 cells and six SRAM
macros, configured over AXI4-Lite on a synchronous 500 MHz clock.

![Routed layout](runs/santolina_routed.png)

*Routed design of run 09: the six macros stand in the north row in
data-flow order, with the FIR band below them and the M9 supply straps
over the macros.*

## Status

**SIGNOFF PASS on the GDS of run 09.** One `make signoff` on a clean clone of
commit 43a8121 rebuilt the design from synthesis to GDS and ran every check
of `signoff` in func and shift at SS, TT and FF, and the project's own
checks (run 09). Every timing, function, equivalence, LVS, DRC, routing,
power and drop check passed, and so did every own check (scan flush,
four-state reset simulation, Vt mix, clock tree, idle power, floorplan and
scan targets). That run's verdict was SIGNOFF FAIL only because signoff/pending
still held the routing and DRC rows, under which nothing failed any more,
and because runs/signoff.csv had not been recorded. With those rows removed
(commit b8c8e5d), a full run with `--record` on the same GDS gave SIGNOFF
PASS, 28 checks passed and the rest not applicable, and wrote
runs/signoff.csv (commit d50983b). A full run on commit d50983b, again
on the same GDS, gave SIGNOFF PASS with 29 checks passed, the record
among them. Those commits change no
design or flow input, so the figures below come from the design of commit
43a8121 and the runs named. A `make signoff` that gives SIGNOFF PASS in one
go from a clean clone of the current commit has not been run; it takes
about three hours.

The targets of the specification are listed below against the measured
figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | bench workload, run 09 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | bench workload, run 09 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | bench workload, run 09 |
| RTL against the reference model | bit for bit | all seven case runs match | bench, run 09 |
| Netlists against the model | bit for bit | gatesim passes on both netlists; equiv and rtl pass | run 09 |
| Coverage, lines and branches | 90% | 100%, 100% (4 of 677 points excluded with reasons) | run 09 |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 90.0%; 4 survivors, none visible at a port | runs 08 and 09 |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +37.3 ps | signoff slack, run 09 |
| Hold at FF | 8 ps uncertainty | +6.1 ps | signoff slack, run 09 |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift at every corner (shift setup +176.7 ps) | signoff slack, run 09 |
| Port budgets | 400, 450, 1,000 ps | met, port skew 10.5 ps | signoff sdc and clocks, run 09 |
| Clock insertion delay | under 300 ps (plan) | 259.3 ps, skew 90.0 ps (clk_core); 89.9 ps (clk_cfg) | scripts/clock_tree.tcl, run 09 |
| Outline | 1.5:1, 53% | 168.804 x 112.320 um core, 53.33% at the floorplan | run 09 |
| Pin edges, layers, macro row, scan | plan, section 12 | floorplan check passes on the final database | run 09 |
| Routing | no violation | 0 markers, 0 opens, 0 shorts | signoff routing, run 09 |
| LVS | clean | passes | run 09 |
| DRC | no class beyond a stock block's | 0 markers beyond the stock classes | signoff drc, run 09 |
| Antennas | clean | N/A, ASAP7 has no antenna rules | run 09 |
| Static IR drop | 3% per rail | 2.681% VDD, 2.628% VSS, at 18 bump points a rail | signoff ir, run 09 |
| Vt mix | SLVT at most 35% | 10.6% | scripts/vt_mix.py, run 09 |
| Idle power | 15% of full load | 8.6% (1.437 mW idle against 16.652 mW of standard-cell power) | scripts/idle_power.sh, run 09 |

Power and drop rest on the SRAMs' typical views and the SRAM powers that
the specification states, so they are estimates, as are the paths through
the SRAMs.

## Closed and open

Closed: the specification and both review tables, the reference model and
its cases, the RTL of every unit at full size with TAPS = 4, including the
parking of an update on a receive disable and one update at a time, the
testbench (twelve runs), coverage and mutants, constraints by mode with the
pin-skew allowance between the clocks, the floorplan, power grid,
placement with 16 scan chains stitched, clock tree, routing and GDS, the
project's own checks, and the hand-off views (`make views`: GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF, SDC).

Open: nothing in signoff/pending. The points below are known and listed
in the run records.

- The clk_cfg tree reaches its registers about 170 ps before the clk_core
  tree, so transfers between the clocks take hold buffers. Scan shift
  paths are timed at the functional clocks in the flow, which adds more
  hold buffers than shift needs.
- Read from the RTL, not shown by a test: a CMD write with COMMIT and
  START together starts the update one clock after the software commit, so
  a block that starts within four clocks of it can hold up to four words
  filtered with the earlier taps. The rule of one update at a time covers
  only the solver's commit.
- Power, static drop and the paths through the SRAMs rest on typical-only
  SRAM views and the SRAM powers of the specification, so they are
  estimates. The DRC deck runs on 44 of the die's 216 windows of 10 um.
- The hand-off views are built by `make views` and are not committed, so
  no [[rebuilt]] check holds them.

Flat timing across levels does not apply, because the macro is flat.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff` on the bench, coverage and mutants, the flow through
global placement with the scan chains stitched, the floorplan and scan
check, and `signoff --early` on the globally placed database. On a clean
clone of commit 0b319b3 with an empty HOME it passed in 19 minutes. `make signoff` rebuilds the design to GDS and runs the
sign-off and the own checks (3 h 2 min for run 09 on this machine), and
`make views` writes the hand-off views to build/views. Other targets are
`make synth`, `make floorplan`, `make place` and `make check-floorplan`.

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
- runs/: the table of runs and a record of each run that decided something.
