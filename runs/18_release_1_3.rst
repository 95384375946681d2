===========================================================
Run 18: Signal-Integrity ECO on Release 1.2, Release 1.3
===========================================================

Release 1.2 signs off with its coupling capacitance grounded at factor 1,
but its crosstalk bound (``scripts/coupling_bound.tcl``: coupling at 2 on
late paths and 0 on early ones, the window) leaves hold at FF at -21.3 ps
at 87 endpoints (record 17). Run 18 removes that miss as an ECO on release
1.2's final database (``make eco_si``, ``flow/eco_si.tcl``, plan section
16). The stages up to ``make final`` are those of release 1.2 and build
its database unchanged. Slacks are worst slacks with 5% OCV, in ps; the
window figures are bounds with every neighbour switching at the worst
moment, not a signal-integrity analysis.

Cause
=====

``scripts/coupling_bound.tcl`` now splits the loss of each hold endpoint
under 0 in the window against factor 1 into the launch clock arriving
earlier, the data path being faster, the capture clock arriving later and
the rest, and names the nets of each part that couple most
(``flow/spef_coupling.py`` on the SPEF). On release 1.2's final database
(the flow's extraction, which gives the same figures as sign-off's to
0.1 ps), func and shift give the same 87 endpoints:

.. table:: Hold loss in the window at FF, release 1.2

   =============  ===========  =========  =======
   Part           Main cause   Mean loss  Largest
   =============  ===========  =========  =======
   Launch clock   0            4.0        10.4
   Data path      63           12.6       28.9
   Capture clock  24           8.4        15.0
   Rest           0            -1.0       4.7
   =============  ===========  =========  =======

.. table:: Endpoints under 0 by place and main cause, release 1.2

   ===============================  =========  =============
   Endpoints                        Data path  Capture clock
   ===============================  =========  =============
   coefficient register file        33         21
   first statistics RAM             12         0
   second statistics RAM            1          0
   first capture buffer             1          1
   second capture buffer            1          0
   AXI write data and strobe (D)    10         0
   scan inputs (SI)                 2          0
   other registers                  3          2
   ===============================  =========  =============

The worst endpoint, the coefficient register file's write enable, loses
36.6 ps: 4.7 on the launch clock, 22.6 on its data path (the net
coef_write_request couples 7.09 fF, most of it to net7370), 10.5 on the
capture clock (clk_coef_write) and -1.2 on the rest. The capture-clock
endpoints of the coefficient register file lose 10.5 ps (write port) and
13.3 ps (read port) on clk_coef_write and clk_coef_read, which couple 6.3
and 7.8 fF, largely to each other and to clk_matrix. The nets of each part
that couple most:

.. table:: Most coupled nets of each part, release 1.2 (fF at factor 1)

   =============  ===============================  ======  ================================
   Part           Net                              fF      Largest aggressor (fF)
   =============  ===============================  ======  ================================
   Launch clock   clknet_4_11_0_clk_solver_regs    8.07    u_solver.normal_full[20] (3.33)
   Launch clock   clknet_4_10_0_clk_solver_regs    6.60    u_solver.normal_full[26] (0.87)
   Data path      scan_chain_15_in                 8.77    net4343 (0.44)
   Data path      coef_write_request               7.09    net7370 (2.38)
   Data path      net187 (s_axi_wdata[12])         6.05    net212 (2.88)
   Capture clock  clk_coef_read                    7.84    clk_matrix (1.30)
   Capture clock  clk_coef_write                   6.32    clk_matrix (0.85)
   Capture clock  clk_buffer1                      6.23    _00001_ (0.46)
   =============  ===============================  ======  ================================

Attempts
========

.. table:: Steps of the ECO tried on a copy of release 1.2's final database

   ==  ===============================================  ==========  =========  ===========  =============
   #   Clock nets given the rule                        Nets        Window     Factor 1     Clock move at
                                                        routed      hold at    hold at FF   SS, largest
                                                        again       FF
   ==  ===============================================  ==========  =========  ===========  =============
   -   release 1.2                                      -           -21.3      +15.0        54.4
                                                                    (87)
   1   whole clock paths of the SRAMs (30 nets) and     52          -15.4      +4.4         22.2
       coupling over 2.4 fF                                         (52)
   2   nets on the SRAM clock pins (7) and coupling     34          -16.8      +3.2         22.9
       over 2.4 fF                                                  (60)
   ==  ===============================================  ==========  =========  ===========  =============

Both routes ended at 0 router markers. The rule took the capture clock
from main cause at 24 endpoints to 6 and 8 (attempts 1 and 2), and the largest clock
movement from 54.4 to about 22 ps, but the data path stays the cause at
the rest. Routing the SRAMs' clock nets again under the rule made their
clock arrive later at factor 1 (about 11 ps at the coefficient register
file's read port), which takes hold at factor 1 under the plan's 15 ps
margin there; the upstream nets of attempt 1 coupled under 1 fF each, so
attempt 2 leaves them alone.

ECO
===

``make eco_si`` runs attempt 2's rule step and three more steps on its
database (plan, section 16). The figures are those of the release run
below; a first pass of the same steps on a copy of release 1.2's database
gave the same reports, but for run times.

.. table:: Steps of ``make eco_si`` (reports 7_si_*.rpt of the flow)

   ======  ==========================================================  ==============================
   Step    What it did                                                 Result
   ======  ==========================================================  ==============================
   route   34 clock nets given SI_CLK (7 on SRAM clock pins, 28 over   0 router markers; 24 min of
           2.4 fF to data; clk_matrix is both) and routed again        detailed routing
   hold    FF alone, window parasitics: 97 endpoints under the 3 ps    window hold at FF +0.4 (func),
           margin, 114 buffers (si_hold_*), legalized with every       +3.0 (shift); 229 nets routed
           other cell held; only their nets routed again               again, 1 router marker left
   vt      32 cells to a slower Vt in 3 passes, FF alone, factor 1     factor 1 hold at FF 13.4 to
                                                                       15.0 (func), 14.6 to 15.0
                                                                       (shift); window +0.3, +3.0
   check   SS alone, setup at factor 1 and in the window               +75.2 and +24.2 (func)
   ======  ==========================================================  ==============================

The hold route stopped once in DRT-1231 on u_solver.coefficient[2]_reg/SE,
a scan enable pin beside a new buffer; the step opened that pin's net and
the second attempt routed. It ended with one router marker of the type
Recheck on net4407 (M2, a 12 by 18 nm box) after 60 stubborn-tile
iterations; sign-off's routing check and DRC judge the layout below.
Fillers are placed again after the buffers; 174,382 of the start
database's fillers stand again where they stood, under their names, and
1,008 around the new cells give way to new ones (SI_FILLER_*).

The buffers stand next to the pins that they serve: the median distance
from a buffer's output pin to the farthest pin that it drives is 1.5 um,
the largest 13.8 um (``scripts/eco_cells.tcl``). Release 1.2 holds 4,419
hold buffers of the flow's own repair; release 1.3 keeps them all and adds
the 114. The picture (``scripts/eco_picture.py``) shows the ECO over the
layout: the 34 ruled clock nets in red, the tree's own 128 ruled nets in
light blue, the 114 buffers ringed in dark blue.

.. image:: 18_eco.png

Before and after
================

Release 1.2 and release 1.3 as ``make signoff`` of run 18 judged them, the
crosstalk bound on sign-off's own extraction of each (``make
coupling-bound``; runs/18_coupling_1_3.txt and 18_coupling_1_2.txt).

.. table:: Release 1.2 against release 1.3

   ===========================================  ==================  ==================
   Figure                                       Release 1.2         Release 1.3
   ===========================================  ==================  ==================
   Hold at FF in the window, func and shift     -21.3 (87 under 0)  +0.3 (0 under 0)
   Setup at SS in the window, func              +20.6               +24.2
   Hold at FF, factor 1 (plan margin 15)        +15.0               +15.0
   Setup at SS, factor 1, func; shift           +74.3; +169.2       +75.2; +169.5
   Clock move 0 to 2 at SS, SRAM clock pin      54.4                21.5
   Clock move 0 to 2 at SS, register            32.1                22.9
   Clock move 0 to 2 at FF, SRAM; register      39.3; 22.4          13.5; 13.8
   Clock nets with a rule                       128 (tree's)        128 and 34 SI_CLK
   Hold buffers                                 4,419               4,419 and 114
   Cells added, resized, moved, removed         -                   114, 32, 0, 0
   Nets routed again (signoff frozen)           -                   366
   Power at TT, workload (mW)                   29.19               29.18
   Leakage at TT (mW)                           0.877               0.877
   Wire length (um); vias                       251,431; 506,425    251,650; 507,884
   Static drop VDD; VSS                         2.676%; 2.553%      2.679%; 2.555%
   Port skew clk_core; clk_cfg                  13.4; 4.7           13.7; 4.8
   clk_core insertion; skew (clock_tree.tcl)    264.4; 95.5         264.3; 97.0
   Clock slew at TT, worst pin                  41.8                48.2 (limit 60)
   Vt mix, SLVT                                 6.3%                6.3%
   Idle power, standard cells                   9.2%                9.2%
   ===========================================  ==================  ==================

Release 1.2's figures are run 18's sign-off of its database, which equals
run 17's (record 21 of 21 within 2%, and the same wire length to the um).
The window's hold margin of 0.3 ps is thin: the repair aimed at 3 ps, and
the Vt step's flop swaps, which lengthen a captured hold time, took 0.1 ps
of it. What limits the clock movement after the ECO: the largest moves are
at registers of the FIR array and at the first capture buffer's clock pin,
whose leaf nets couple less than the 2.4 fF threshold each but add up
along a path of about ten stages; the rule halves a net's coupling rather
than removing it.

Sign-off
========

The release run used a clone of commit 42c92c0 with an empty build
folder. ``make final`` built release 1.2's database in one go (1 h 33 min);
the clone was then brought to the ECO's commits and ran ``make eco_si``
(1 h 21 min), and at 80d16d3, with the views of release 1.3 committed from
a first pass of the same steps, ``make signoff RECORD=--record`` (29 min).
Make redid no stage of release 1.2. Every verdict of that run passed:

.. code-block:: text

   pass  views                                (6 of 6 rebuilt equal)
   pass  views of release 1.2                 (6 of 6 rebuilt equal)
   pass  scan flush, reset simulation, Vt mix, clock tree, idle power run,
         floorplan, views check, views check on damaged views, four-path trial
   pass  signoff              SIGNOFF PASS santolina_si: 30 passed; not applicable:
                              antenna, levels, faults, record (19 figures written)
   pass  signoff of release 1.2
                              SIGNOFF PASS santolina: 30 passed; not applicable:
                              frozen, antenna, levels, faults (record 21 of 21)
   pass  idle power           1.501 mW is 9.2% of full load 16.388 mW
   pass  report excerpts
   pass  coupling bound       PASS hold at FF and setup at SS at least 0 ps in the
                              window, func and shift
   pass  coupling bound fails on release 1.2
                              FAIL in the window: hold at FF:func -21.3 ps (87
                              endpoints under 0); hold at FF:shift -21.3 ps (87)

signoff's [frozen] check on release 1.3 kept ports, pins, pin order,
outline, logic, clock tree and placement (0 changes each), with no
exception: a first run with the ECO's buffers excepted by name failed
because the exception matched no change. Its goals passed: cells added
114 (at most 174), nets rerouted 366 (at most 2,343).

The report excerpts of that run are in runs/18_signoff_1_3.txt and
18_signoff_1_2.txt (``scripts/signoff_excerpts.py``: timing per mode and
corner with WNS, TNS and the worst path of each of signoff's path groups,
power, drop per rail, DRC, LVS and routing) and runs/18_paths_1_3.txt
(``scripts/path_excerpts.tcl`` on release 1.3 with sign-off's SS
parasitics: the worst path of each group by unit, SRAM to register,
register to SRAM, sample inputs and outputs, AXI, clk_core to clk_cfg and
back, and scan shift).

At ccca1fc, which adds only the record of figures and these excerpts, the
same clone ran ``signoff run signoff/santolina_si.toml --release`` with an
output folder of its own: SIGNOFF PASS, 31 passed (frozen 7 of 7, goals 7
of 7, rebuilt 6 of 6, record 21 of 21), not applicable: antenna, levels,
faults; nothing open (11 min). ``.ci/run`` passed on a clean clone of
ccca1fc with an empty HOME in 9 min.

After the release run, ``signoff run signoff/santolina_si.toml --only drc
--seed N`` drew twelve more samples of 44 windows on the same build
(seeds 1 to 12, three threads each, four at a time). Every draw passed with
0 markers beyond the stock classes. ``scripts/drc_windows.py`` counted the
windows with the release run's default draw (the counts follow record
17's on release 1.2 within one window a draw; which windows the two
releases share was not compared)::

   draw       windows  new  union        draw       windows  new  union
   default         44   44     44        seed 7          44    6    148
   seed 1          44   31     75        seed 8          44    9    157
   seed 2          44   19     94        seed 9          44    3    160
   seed 3          44   19    113        seed 10         44    0    160
   seed 4          44   12    125        seed 11         44    3    163
   seed 5          44   12    137        seed 12         44    2    165
   seed 6          44    5    142

Checks of this release seen to fail on a bad input: the crosstalk bound
on release 1.2 (in the release run), the ECO's setup check with a margin of
100 ps (func at +75.2 ps), ``flow/spef_scale.py`` on a cut SPEF,
``flow/spef_coupling.py`` on a net that the SPEF lacks,
``scripts/signoff_excerpts.py`` on a folder without report.json,
``scripts/eco_picture.py`` on release 1.2's database (no net with SI_CLK)
and ``scripts/eco_cells.tcl`` on a missing database.

Tool lines
==========

.. code-block:: text

   [INFO FLW-0970] eco_si: rule SI_CLK on 34 clock nets, 0 router markers
   [INFO RSZ-0046] Found 97 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   [ERROR DRT-1231] Pin u_solver.coefficient\[2\]_reg/SE does not have access point
   [WARNING FLW-0973] eco_si: eco_si: hold1 routing stopped: DRT-1231
   [INFO FLW-0971] eco_si: 114 cells added, 0 resized, 229 nets routed again, 1 router markers
   [INFO FLW-0972] eco_si: 32 Vt swaps in 3 passes

Not checked
===========

- Release 1.3 was not built from an empty build folder in one go at its
  own commit; its clone's release 1.2 stages were built at 42c92c0, whose
  flow files equal the release's.
- The DRC deck ran on 165 of the 216 windows of release 1.3's GDS; 51 were
  not drawn.
- The crosstalk figures are the Miller bound, not a signal-integrity
  analysis; no switching windows or slew effects of aggressors are known
  to it.
- The router's one Recheck marker in the hold route was not looked at
  beyond sign-off's routing check and DRC, which both passed.
- The idle power and the four-path trial were run on release 1.3 only.
