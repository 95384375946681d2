# Santolina-QEC

Santolina-QEC is a background quadrature-error corrector for one receive
path of a wideband direct-conversion transceiver. A widely-linear polyphase
FIR corrects two complex 12-bit samples every clock with a constant latency
of six cycles, while a correlation engine measures the image in 32 sub-band
pairs, a least-squares solver computes per-band image coefficients, and a
tap update is applied to the FIR in the background. It is one flat ASAP7
hard macro, `santolina`, at 1.0 GHz with about 50,000 cells and six SRAM
macros, configured over AXI4-Lite on a synchronous 500 MHz clock.

![Placed layout](runs/santolina_placed.png)

*Placed design of run 02: the six macros stand in the north row in
data-flow order, with the FIR band below them.*

## Status

**Not signed off.** The RTL, testbench, constraints and the flow through
global routing are complete and meet timing there; detailed routing, the
GDS and the full sign-off run are open. Figures below come from the runs
named in the table, on commits 41a9508 (function), 6c9762b (placement) and
281c478 (clock tree and global route).

The targets of the specification are listed below against the measured
figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | bench workload, run 03 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | bench workload, run 03 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | bench workload, run 03 |
| RTL against the reference model | bit for bit | all four case runs match | bench, run 03 |
| Netlists against the model | bit for bit | not yet run (gatesim needs the final netlist) | open |
| Coverage, lines and branches | 90% | 100%, 100% (4 points excluded with reasons) | run 03 |
| Mutants | 26 of 30, 14 of 20 | passed, 5 survivors, none visible at a port | run 03 |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +2.7 ps at global route with the tree | run 04 |
| Hold at FF | 8 ps uncertainty | +15.0 ps at global route | run 04 |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met at global route in func; shift not yet timed | run 04 |
| Port budgets | 400, 450, 1,000 ps | constrained; signoff's early check passes | CI |
| Clock insertion delay | under 300 ps | 369.6 ps (clk_core, placement estimates) | run 04, missed |
| Outline | 1.5:1, 53% | 168.804 x 112.320 um core, 53.16% | run 02 |
| Pin edges, layers, macro row | plan, section 12 | floorplan check passes | run 02 |
| Static IR drop | 3% per rail | not yet measured | open |
| Vt mix | SLVT at most 35% | 9.6% at global route | run 04 |
| Idle power | 15% of full load | not yet measured | open |

## Closed and open

Closed: the specification and review table, the reference model and its
cases, the RTL of every unit at full size with TAPS = 4, the testbench
(nine runs, every review finding covered), coverage and mutants, the
constraints by mode, the floorplan, power grid and placement with 16 scan
chains stitched, the clock tree and global routing with setup and hold met,
and the project's own checks (reset simulation, Vt mix, scan flush,
floorplan check; clock tree and idle power are written, and the clock tree
check has run on the tree).

Open:

- Detailed routing. The first run stalled on the pins of the coefficient
  memory, which sat off the M4 tracks; the floorplan is fixed (run 04) and
  the flow has not yet been rerun to the end on it.
- Clock insertion delay, 369.6 ps against 300 ps (run 04).
- The GDS, and every check judged on the routed design: extracted timing
  in both modes at every corner, gate-level simulation, equivalence,
  crossings, power, static drop, DRC, LVS, idle power and the scan flush
  of the final netlist.
- Hand-off views: LEF abstract and Liberty models.

Flat timing across levels does not apply, because the macro is flat.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff` on the bench, coverage and mutants, the flow through
global placement with the scan chains stitched, the floorplan and scan
check, and `signoff --early` on the globally placed database. On a clean
clone of commit 0bb675e it passed in about 20 minutes. Other
targets are `make synth`, `make floorplan`, `make place` and
`make check-floorplan`.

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
