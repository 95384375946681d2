==============================================
Run 23: Delay Cells in the ECO and Release 1.5
==============================================

Release 1.4 (record 22) met every check but the crosstalk bound: hold at
FF in the window (coupling at 2 on late paths, 0 on early ones) was
-20.2 ps at 118 endpoints, and the signal-integrity ECO that mends it in
release 1.3 stopped at its setup check. This run finds why the ECO's hold
step failed, replaces it, and takes the ECO's database as release 1.5.
Slacks are worst slacks with 5% OCV, in ps. All runs were on this machine
in one build folder (not a clean clone), four threads a tool and eight in
detailed routing.

Why the hold step failed
========================

On the rule step's database with the window's parasitics at FF, the worst
endpoint, u_capture.u_buffer1.u_ram/wd_in[45], was at -20.0 before the
hold step and -19.5 after it. Its path (the timer's report on both
databases):

.. table:: Path to wd_in[45] at FF in the window, before and after the hold step

   ===================================  ==================  ==================
   Stage                                Before (ps, load)   After (ps, load)
   ===================================  ==================  ==================
   wdata[45]_reg CLK to QN              45.5 (7.5 fF)       30.1 (1.2 fF)
   si_hold_167 (BUFx2, added)           -                   20.7 (7.3 fF)
   hold5585 (BUFx2)                     23.8                19.1
   _57126_, place3129, wire             28.6                28.4
   Arrival; slack                       243.7; -20.0        244.3; -19.5
   ===================================  ==================  ==================

repair_timing put si_hold_167 right after the register, on a net with two
loads and 7.3 fF of wire. The buffer then drives the wire and the register
only a stub, so the register got 15.4 ps faster and the path gained 0.6
ps. The repair, with the extracted network still on the register's pin,
had counted the buffer's delay in full and taken the endpoint to +3.0 ps.
The same placement after a driver explains the two buffers on the
clk_cfg to clk_core net of u_regs.ctrl_rx_enable_reg (record 22), which
sit before the branch to the engine's setting registers and so cost
their setup.

The new hold step
=================

The hold step now puts a delay cell of its own in front of each endpoint
pin short of 3 ps above 0 in the window, placed at the pin, so that the
net keeps its wire and only the cell's short output net is new (plan,
section 16.3; ``flow/eco_si_hold.tcl``). A probe on the same database
showed it first: one BUFx2 in front of wd_in[45] gave +15.4 ps, and the
timer kept the net's extracted wire (place3129's load fell from 11.8 to
6.6 fF, the SRAM pin's 5.0 fF). The cells are the kit's hold buffers,
HB1xp67 to HB4xp67 in RVT, which the flow's DONT_USE_CELLS keeps out of
synthesis and repair: one HB1xp67 gives about 32 ps into an SRAM pin at FF,
where two BUFx2 would be needed. A budget step first lists the setup slack
at SS in the window of each endpoint pin under 100 ps (67 pins), and a
step is taken only while the delay gained at FF times 2.5 leaves 5 ps of
it.

A first run of the new step took 35 ps as a first cell's delay at every
pin, so the budget refused memory_address[5]_reg/D (-14.0 ps, setup at SS
64.7 ps) and memory_address[2]_reg/D (-6.9 ps, 81.9 ps); on its route's
extraction they were the only endpoints under 0 in the window (-13.3 and
-6.0 ps). That run was by hand in a scratch folder, from the same rule-step
database. The committed step takes 35 ps at an SRAM pin and 20 ps at a
register's, and 12 and 8 ps for a step to the next size; a second run
with 20 ps at registers but 12 ps for every size step left
memory_address[5]_reg/D at -0.7 ps after its route, its HB2 step refused
by 0.2 ps of budget. Both runs are not in the release.

``make eco_si`` with the committed step: the rule step ran again, since
flow/eco_si.tcl changed (the budget step's entry), in 40 min, and wrote a
database equal byte for byte to record 22's; the budget step took 3 min,
the hold step 33 min (28 of them in the route), the Vt step 3 min, the
setup check 1 min and the final report and stream 5 min.

.. table:: Steps of the ECO on release 1.4's database, run 23

   =======================================  ===========================
   Step                                     Result
   =======================================  ===========================
   Rule: clock nets under SI_CLK            95 (7 on SRAM clock pins),
                                            6,671 coupled data nets
                                            opened, 0 router markers
   Budget: pins under 100 ps of setup at    67
   SS in the window
   Delay cells                              209 at 209 endpoints in 5
                                            rounds: 192 HB1xp67, 9
                                            HB2xp67, 5 HB3xp67, 3
                                            HB4xp67
   Left short of 3 ps before the route      u_engine.low_sum[0]_reg/SI
                                            at +1.5 ps (budget)
   Nets routed again; markers               404; 0, one attempt
   Hold at FF, window, func; shift          -20.0 to +1.8; -15.1 to
   (route's extraction)                     +3.8; 0 endpoints under 0
   Hold at FF, factor 1, after the Vt step  +15.0 func, +15.2 shift (21
                                            swaps in 3 passes)
   Setup at SS, factor 1; window (check)    +116.0; +8.2 func, +165.4;
                                            +158.6 shift
   =======================================  ===========================

The layout picture ``23_eco.png`` shows the 95 ruled clock nets in red,
the tree's own ruled nets in light blue and the 209 cells, ringed: the
columns at the SRAMs' input pins in the north row, and the rest at
registers.

Sign-off
========

The signoff configurations changed with the release: signoff/santolina_si.toml
judges release 1.5 (the ECO's database, [frozen] against release 1.4's,
the ECO's goals, release 1.4's goals of power, clock power and cells, and
the rebuilt views), and signoff/santolina.toml judges release 1.4 without
its views, which stay at its commit. ``make views`` and ``make handoff`` at
commit 438c167 wrote release 1.5's views (commit 59fa098); ``make check-outline``
found the outline, 243 pins and 18 strap shapes equal to release 1.3's LEF.

``make signoff RECORD=--record`` at commit 59fa098 (no flow or ECO stage
ran again) ended with every verdict passing, in 30 min:

.. table:: make signoff, run 23

   =========================================  ===============================
   Check                                      Verdict
   =========================================  ===============================
   signoff run signoff/santolina_si.toml      SIGNOFF PASS, 30 passed (goals,
   (release 1.5)                              frozen, rebuilt views, record
                                              written)
   signoff run signoff/santolina.toml         SIGNOFF PASS, 29 passed
   (release 1.4)
   views, rebuilt check                       pass
   scan flush, reset simulation, SET_COUNT    pass
   wrap run
   Vt mix                                     pass
   clock tree (clk_core 261.8 ps, skew 87.6;  pass
   clk_cfg 242.7 ps, skew 38.7)
   hold buffers: 1,760 (1,541 of the flow,    pass
   209 of the ECO, 10 at lockups)
   idle power (1.414 mW, 9.9%)                pass
   floorplan, views check, damaged views,     pass
   four-path trial
   outline against release 1.3's LEF,         pass
   damaged LEFs
   report excerpts                            pass
   crosstalk bound on release 1.5             pass: hold at FF +1.8 ps in the
                                              window, func and shift, 0
                                              endpoints under 0; setup at SS
                                              +8.2 ps
   crosstalk bound fails on release 1.4       pass (it fails: hold at FF
                                              -20.2 ps, 118 endpoints)
   =========================================  ===============================

.. table:: Release 1.5 against release 1.4 (signoff, own scripts)

   ======================================  ============  ============
   Figure                                  Release 1.5   Release 1.4
   ======================================  ============  ============
   Setup at SS, func; shift                +116.0;       +146.8;
                                           +173.6        +173.5
   Hold at FF; at SS                       +15.0; +39.8  +15.0; +34.0
   Crosstalk bound, hold at FF; setup at   +1.8; +8.2    -20.2; +12.8
   SS
   Clock movement, factor 0 to 2 at SS,    35.3; 26.1    47.4; 38.1
   SRAM pin; register
   Placed cells; cells added by the ECO    49,322; 209   49,113; -
   Hold buffers (scripts/hold_cause.tcl)   1,760         1,551
   Power at TT, workload (mW)              27.109        27.134
   Standard-cell; clock network (mW)       14.317; 3.650 14.343; 3.681
   Leakage (mW)                            0.913         0.913
   Idle standard-cell power (mW)           1.414, 9.9%   1.421, 9.9%
   Static drop, VDD; VSS                   2.50%; 2.19%  2.50%; 2.19%
   clk_core insertion; skew (ps)           261.8; 87.6   262.4; 83.9
   clk_cfg insertion; skew (ps)            242.7; 38.7   244.7; 41.1
   Port skew; signoff's clock skew (ps)    26.7; 41.0    27.4; 41.3
   Wire (um); vias                         260,114;      260,094;
                                           499,183       498,855
   ======================================  ============  ============

Setup at SS fell by 30.8 ps in func: the worst path now ends at
memory_address[5]_reg/D (from u_regs.request_toggle_reg, clk_cfg to
clk_core), whose endpoint took a delay cell for hold, within the budget of
its setup slack in the window. The release keeps the plan's 15 ps hold
margin at factor 1, not in the window, where the bound's target is 0 ps
(1,274 endpoints are under 15 ps there), as in release 1.3. The DRC deck
ran with the default draw, 44 of the die's 216 windows, with 0 markers
beyond the stock classes; LVS and routing are clean. The excerpts are in
``23_signoff_1_5.txt``, the worst paths in ``23_paths_1_5.txt`` and the
bound in ``23_coupling_1_5.txt``; the layout is ``23_eco.png``.

Release
=======

At commit f6221a1, which adds only this record, the figures and the
documents, ``signoff run signoff/santolina_si.toml --release`` with an
output folder of its own on the same build ended SIGNOFF PASS, 31 passed,
nothing open, in 22 min. ``.ci/run`` on a clean clone of f6221a1 with an
empty HOME passed in 9 min 47 s, beside the --release run.

``signoff run signoff/santolina_si.toml --only drc --seed N`` then drew
seeds 1 to 7 on the same build, three threads each, three or four at a
time (about 11 min a draw). Every draw passed with 0 markers beyond the
stock classes (12,022 to 15,920 markers a draw in 16 to 18 stock rules,
noted and not judged). ``scripts/drc_windows.py`` counted the windows with
the default draw of the ``make signoff`` run::

   draw       windows  new  union
   default         44   44     44
   seed 1          44   30     74
   seed 2          44   20     94
   seed 3          44   19    113
   seed 4          44   12    125
   seed 5          44   12    137
   seed 6          44    4    141
   seed 7          44    7    148

Not done or not checked
=======================

Not run: the one-go ``make signoff`` on a clean clone with an empty build
folder (release 1.5's ECO ran in this build folder on the database of
record 22); DRC draws past seed 7 on release 1.5's GDS (68 of the 216
windows not drawn). The
endpoint u_engine.low_sum[0]_reg/SI was left at +1.5 ps in the window
before the route, under the step's 3 ps aim, since its budget of setup at
SS was taken as the 100 ps default (the pin is not in the budget's list,
which holds pins under 100 ps); it is at 0 ps or more on the route's and
sign-off's extraction. The factor of 2.5 between a cell's delay at SS and
at FF is taken from the kit's tables, not measured per pin; the check
step's setup at SS in the window (+8.2 ps) is the measured result.
