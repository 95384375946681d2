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

*Routed design of run 05: the six macros stand in the north row in
data-flow order, with the FIR band below them and the M9 supply straps
over the macros.*

## Status

**Not signed off.** The full design is routed to GDS (run 05). signoff
(run 06) passes every timing check in both modes at SS, TT and FF, gate
simulation of both netlists, equivalence, LVS, crossings, power and static
drop (2.36% on the worst rail). It fails routing on one marker and DRC on
101 markers at the power grid's via stacks, and antennas have no rule on
ASAP7. The project's
own checks pass on the routed design, idle power at 7.1% of full load
among them, except the clock insertion delay. Figures come from the runs named in the table:
function checks on commit 41a9508, the routed design on commit 0bb675e,
and sign-off with the configuration of commit f1fe3b9. Open items stand in
signoff/pending.

The targets of the specification are listed below against the measured
figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples a clock | 2.0 | bench workload, run 03 |
| Latency, pins to pins | 8 cycles or fewer | 6, constant on every word | bench workload, run 03 |
| Sweep and tap update, 32 bands | 8,992 cycles | 8,815 | bench workload, run 03 |
| RTL against the reference model | bit for bit | all four case runs match | bench, run 03 |
| Netlists against the model | bit for bit | gatesim passes on both netlists; equiv and rtl pass | run 06 |
| Coverage, lines and branches | 90% | 100%, 100% (4 points excluded with reasons) | run 03 |
| Mutants | 26 of 30, 14 of 20 | passed, 5 survivors, none visible at a port | run 03 |
| clk_core setup at SS, 5% OCV | 1.0 GHz | +63.0 ps | signoff slack, run 06 |
| Hold at FF | 8 ps uncertainty | +2.9 ps | signoff slack, run 06 |
| clk_cfg, scan shift | 500 MHz, 100 MHz | met in func and shift at every corner | signoff slack, run 06 |
| Port budgets | 400, 450, 1,000 ps | met, port skew within bounds | signoff sdc and clocks, run 06 |
| Clock insertion delay | under 300 ps | 331.7 ps, skew 106.3 ps (clk_core) | run 05, missed |
| Outline | 1.5:1, 53% | 168.804 x 112.320 um core, 53.16% | run 02 |
| Pin edges, layers, macro row, scan | plan, section 12 | floorplan check passes on the final database | run 05 |
| Routing | no violation | 1 marker (M4 spacing at the stacked statistics sets), pending | run 06 |
| LVS | clean | passes | run 06 |
| DRC | clean | 101 markers at the grid's M6 and M7 via stacks, pending | run 06 |
| Antennas | clean | N/A, ASAP7 has no antenna rules | run 06 |
| Static IR drop | 3% per rail | 2.18% VDD, 2.36% VSS, at 18 bump points a rail | signoff ir, run 06 |
| Vt mix | SLVT at most 35% | 9.6% | run 05 |
| Idle power | 15% of full load | 7.1% (1.098 mW idle against 15.437 mW) | scripts/idle_power.sh, run 06 |

## Closed and open

Closed: the specification and review table, the reference model and its
cases, the RTL of every unit at full size with TAPS = 4, the testbench
(nine runs, every review finding covered), coverage and mutants, the
constraints by mode, the floorplan, power grid, placement with 16 scan
chains stitched, clock tree, routing and GDS, and the project's own checks
on the routed design (scan flush, four-state reset simulation, Vt mix,
floorplan and scan targets).

Open:

- DRC: 81 markers of M6 maximum width and 20 of V7 enclosure at the
  power grid's via stacks (run 06).
- One router marker: the lowest read-data pin of the upper statistics set
  lies on the abutment with the lower set (run 05).
- Clock insertion delay, 331.7 ps against 300 ps (runs 04 and 05).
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
