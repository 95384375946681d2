==============================================
Run 22: SET_VALID Mend and Release 1.4
==============================================

Release 1.3 (ccca1fc) took "a coefficient set exists" from the 16-bit
SET_COUNT. When set 65,536 completed, the count read 0 again, and for the
whole next update STATUS read 0x1 (SET_VALID clear) and COEF_RE_0 and
COEF_IM_0 read zero (interface specification, sections 4.4 and 4.7). The
RTL now keeps a set_valid flag in the solver, raised by the first set
after a core reset and cleared only by a core reset, and the register
block takes STATUS bit 3, the COEF_IM_j answer and the empty-window short
cut of a COEF_RE_j read from it (commit 39f93eb). The layout is a new run
of the flow, the flow of release 1.4 (record 21), on that RTL. Slacks are
worst slacks with 5% OCV, in ps. All runs were on this machine in one
build folder (not a clean clone), four threads a tool and eight in
detailed routing.

The wrap run
============

The bench's run ``set_wrap`` runs loop updates at one band, no averaging,
back to back on random traffic, from a reset until UPDATE_COUNT has
wrapped and reads 3, and from UPDATE_COUNT 65,530 on reads UPDATE_COUNT,
SET_COUNT, STATUS, COEF_RE_0 and COEF_IM_0 every 20 clk_core cycles. It
fails if a STATUS read lacks SET_VALID, if coefficient 0 reads zero, or if
it changes within one set. It takes about 42 million cycles, which the
signoff bench's 40-second budget for all runs leaves out, and the bench
may hold at most twelve runs, so ``scripts/set_wrap.sh`` builds the bench
in Verilator on the RTL of design.json, with the SRAM models of sim/sram
and a clock gate model of its own (sim/cells), and runs it; ``make
set-wrap``, ``make ci`` and the own checks of ``make signoff`` call it.

.. table:: scripts/set_wrap.sh

   ===================  ======================================  ========
   RTL                  Result                                  Time
   ===================  ======================================  ========
   Before the mend      FAIL: STATUS 0x00000001 and             6 min 11
   (4609dac)            coefficient 0 zero at SET_COUNT 0,
                        ten failures from UPDATE_COUNT 65,535
   With the mend        PASS: 79 rounds around the wrap, 8 of   6 min 17
   (39f93eb)            them at SET_COUNT 0
   ===================  ======================================  ========

``signoff run --only lock,design,bench,coverage,mutants`` on the mended
RTL and bench passed: bench 16 of 16, coverage and mutants with the same
four survivors as before.

Flow
====

``make final`` ran from synthesis in 1 h 35 min. The clock tree took the
SRAM lead and the late register branches as in record 21 (SRAM clock
arrivals 289.2 to 302.4 ps against a target of 298.9 ps), the scan
reorder cut the leaf changes along the chains from 2,737 to 654, the
repair after global routing added 1,521 hold buffers and one in the shift
pass, and the ECO stage swapped 416 cells to a slower Vt, added 19 hold
buffers, routed 38 nets again in one attempt and ended at 0 router
markers. The Vt stage swapped 26 cells more.

On its final database, against release 1.3 and record 21's second pass
(the same flow on the RTL before the mend):

.. table:: Flow's final database, run 22

   ======================================  ===========  ============  ===========
   Figure                                  Run 22       Run 21,       Release 1.3
                                                        second pass
   ======================================  ===========  ============  ===========
   Setup at SS, factor 1                   +146.8       +139.7        +75.2
   Hold at FF, factor 1                    +15.0        +14.8         +15.0
   Hold at SS, factor 1                    +34.0        -             -
   Hold buffers (scripts/hold_cause.tcl)   1,551        1,669         4,543
   Placed cells                            49,113       -             52,386
   clk_core insertion; skew                262.4; 83.9  264.9; 71.5   264.3; 97.0
   clk_cfg insertion; skew                 244.7; 41.1  267.7; 44.3   265.3; -
   Standard-cell power, TT, workload (mW)  14.343       14.147        16.388
   Clock network power (mW)                3.681        3.675         5.849
   Idle standard-cell power (mW)           1.421, 9.9%  1.324, 9.4%   1.501, 9.2%
   Static drop, VDD; VSS                   2.50%;       2.403%;       2.679%;
                                           2.19%        2.184%        2.555%
   ======================================  ===========  ============  ===========

The hold buffers by class (FF, func): scan hops 232 (127 between leaves),
the hop after the lockup latch 11, scan_in to the first SI 36, SRAM
inputs 499, transfers between the clocks 373, register data pins 400. The
5% derate alone gives about 30 ps of the clk_core skew as
``scripts/clock_tree.tcl`` counts it (late maximum less early minimum);
signoff's own clock_skew figure is 41.3 ps.

Signal-integrity ECO
====================

The crosstalk bound (``scripts/coupling_bound.tcl``) on the flow's final
database with the flow's extraction gives, in the window (coupling at 2 on
late paths and 0 on early ones), hold at FF -20.2 ps at 118 endpoints, 56
of them SRAM inputs, and setup at SS +12.8 ps in func. ``make eco_si`` then
ran on it.

Rule step. It gave the rule SI_CLK to 95 clock nets (the SRAM clock nets
and those that couple over 2.4 fF to data; one more had the tree's rule
already). From commit 7ba4f56 it also opens the 6,671 data nets that
couple to those 95 in the flow's extraction, and routes them with them:
in record 21 its route stopped in DRT-1231 in each of three runs on a
flip-flop pin of a net that it had not opened and that the router's
search and repair ripped up, and the flow's ECO stage had seen the same
on untouched nets. This time the route ran 41 min in one run and ended at
0 router markers with no DRT-1231.

Hold step. At FF alone and in the window, repair_timing added 167 hold
buffers, which the session's own estimate took from -20.0 to +3.0 ps; the
route of their 334 nets ended at 0 markers. On the route's extraction the
window left hold at -19.5 ps at 6 endpoints in func (the capture buffer
SRAM's data inputs wd_in[45], [39], [16], [28] and [4], and
memory_wdata[12]_reg/D) and -3.3 ps at 1 in shift. The worst of them,
wd_in[45], was at -20.0 before the step: its path took a buffer
(si_hold_167) whose gain the route's extraction does not show, which was
not followed further.

Vt and check steps. The Vt step swapped 20 cells and brought hold at
factor 1 to +15.0 ps in func and +15.2 in shift. The setup check at SS then
stopped the stage: setup at factor 1 was +120.6 ps, but in the window
-38.7 ps at 8 endpoints (u_engine.step_q[0] to [3], commit_q and
average_q[0] to [2]), where the rule step's database had +19.1 ps. Their
path runs from u_regs.ctrl_rx_enable_reg (clk_cfg) to the engine's
registers of the update settings (clk_core), and the hold step put two of
its buffers on it (si_hold_112, si_hold_148, 49 ps each at SS). The step
repairs at FF alone, where its setup margin guards only FF's setup.

A second run of the hold step on the same rule-step database, with both
corners loaded (the committed flow/eco_si.tcl with CORNERS="slow fast" in
place of the Makefile's CORNERS=fast, started by hand), so that
repair_timing's setup margin holds at SS as well, found 262 endpoints
under the margin (SS included), added 222 buffers (session estimate +3.0
ps) and routed 444 nets to 0 markers; on its route's extraction hold in
the window was still -21.5 ps at 13 endpoints in func and -3.4 ps at 1 in
shift. Its Vt and setup check steps were not run. Both corners loaded
therefore do not mend the shortfall that the route leaves, and the step
was not changed.

The ECO therefore has no final database, and release 1.4 is the flow's
final database without it: its crosstalk bound is the listed miss of make
signoff (hold at FF in the window under 0). Not tried: a second repair on
the route's extraction for the endpoints that the route leaves short, and
a look at why the route's extraction does not show the gain of
si_hold_167.

As a fallback while the ECO ran, release 1.3's flow (the files of commit
ccca1fc) was built on the same RTL in a second build folder. Its ECO ran
to its end (43 ruled clock nets, 150 hold buffers, 21 Vt swaps, setup at
SS in the window +37.0 ps) but left hold at FF in the window at -7.6 ps at
18 endpoints in func on its hold route's extraction, so it would not
have met the bound either. It was not judged further, and nothing of it
is in the repository.

Sign-off
========

``make signoff RECORD=--record`` at commit 09f5c82 (the release's views
committed, the flow's stages unchanged since 39f93eb, so no stage ran
again) rebuilt the views equal to the committed ones and ended with
every verdict passing but the listed miss:

.. table:: make signoff, run 22

   ====================================  ====================================
   Check                                 Verdict
   ====================================  ====================================
   signoff run signoff/santolina.toml    SIGNOFF PASS (goals, rebuilt views,
                                         record and every other check)
   views, rebuilt check                  pass
   scan flush (16 chains, 402 to 403     pass
   flops, 6,435 scan flops)
   reset simulation of the netlist       pass
   SET_COUNT wrap run                    pass
   Vt mix, clock tree, hold buffers      pass
   idle power (1.421 mW, 9.9%)           pass
   floorplan, views check, damaged       pass
   views, four-path trial
   outline against release 1.3's LEF,    pass
   damaged LEFs
   report excerpts                       pass
   crosstalk bound                       miss: hold at FF -20.2 ps in the
                                         window, 118 endpoints (56 SRAM
                                         inputs), func and shift; setup at
                                         SS +12.8 ps
   ====================================  ====================================

Signoff's figures: setup at SS +146.8 ps (func) and +173.5 (shift), hold at
FF +15.0 and at SS +34.0 in both modes, 27.134 mW in all at TT on the
workload with 12.792 mW stated for the SRAMs, 0.913 mW of leakage, static
drop 2.50% on VDD and 2.19% on VSS, 0 DRC markers beyond the stock
classes, LVS and routing clean, 260,094 um of wire and 498,855 vias. The
excerpts are in ``22_signoff_1_4.txt``, the worst paths in
``22_paths_1_4.txt`` and the bound in ``22_coupling_1_4.txt``; the layout
is ``22_final.png``.

At commit 6a5bc7a, which adds only this record, the figures and the
documents, ``signoff run signoff/santolina.toml --release`` with an output
folder of its own on the same build ended SIGNOFF PASS, 30 passed, nothing
open, in 15 min. ``.ci/run`` on a clean clone of 6a5bc7a with an empty HOME
passed in 6 min 42 s.

Not done or not checked
=======================

Not met: the crosstalk bound (above), which release 1.3 met with its ECO.
Not run: the signal-integrity ECO past its setup check, so no ECO
database, and its mend (above); the one-go ``make signoff`` on a clean
clone; a DRC draw with another --seed. The
design review of the SET_VALID mend is this record and the bench run; no
other review was made. The wrap run covers coefficient 0 only; the
other 31 entries take the same flag in the RTL.
