=====================================================
Run 21: Hold Buffers and Clock Power, Release 1.4
=====================================================

Release 1.3 (ccca1fc) signs off, but 4,543 of its 52,386 cells are hold
buffers and its clock network draws 5.85 of its 16.39 mW of standard-cell
power at TT on the workload. Release 1.4 builds the same RTL with the same
pins and outline again, with the flow changed from the clock tree on at
the causes below (plan, sections 10.5, 14, 15 and 16.6). Slacks are worst
slacks with 5% OCV, in ps.

Cause
=====

``scripts/hold_cause.tcl`` follows every hold buffer of release 1.3's
final database to the endpoints it serves and back to the cell that
launches the path, and times each endpoint's worst hold path at FF on
sign-off's extraction. Net skew is the capture clock latency less the
launch clock arrival, less the reconvergence credit, plus the hold
uncertainty, so it is what the data path must cover besides the hold time.
Func and shift give the same split, but for the hop after the lockup
latch, which shift times half a period away.

.. table:: Hold buffers of release 1.3 by endpoint class, FF, func

   ===============================  =======  =========  =======  ========
   Endpoint class                   Buffers  Endpoints  Per end  Net skew
   ===============================  =======  =========  =======  ========
   Scan hop, different leaves         2,514      1,881     1.34      20.8
   Scan hop, one leaf                    55         61     0.90       8.6
   Hop after the lockup latch            10          1    10.00      99.8
   scan_in to the first SI               57         16     3.56      37.4
   SRAM input                         1,018        382     2.66      42.6
   Between clk_cfg and clk_core         431        215     2.00      90.3
   Register data pin, u_fir             200         94     2.13      26.2
   Register data pin, u_engine          136        271     0.50      24.1
   Register data pin, other units       122        347     0.35      18.9
   All                                4,543      3,275     1.39         -
   ===============================  =======  =========  =======  ========

Of the 4,475 scan hops without a buffer, 3,190 stay on one leaf. A hop
between two leaves carries the clock derate of every cell below the point
where their paths part, about 12 ps more than a hop on one leaf, and the
serpentine order of release 1.3 changed leaf 3,166 times in 6,418 hops.
The SRAM clock pins were balanced to the latest registers, so the SRAM
inputs saw about 10 ps more skew than a register input.

``scripts/clock_power.py`` splits signoff's power of each instance
(release 1.3, TT, workload) over the clock network. Its parts add up to
signoff's clock_power_mw (the cells whose outputs all lie on a clock
network), which the script checks to 1%.

.. table:: Clock power of release 1.3 by part, TT, workload

   ===================================  =====  =====  ======
   Part                                 Cells  mW     Share
   ===================================  =====  =====  ======
   Leaf buffers, u_fir                    154  1.932  33.0%
   Leaf buffers, u_engine                 199  1.473  25.2%
   Leaf buffers, other units              235  0.664  11.4%
   Unit gates and their branches          110  0.960  16.4%
   Latency buffers, clk_core root          34  0.382   6.5%
   Root and trunk, both clocks             15  0.191   3.3%
   Dummy loads                            499  0.186   3.2%
   Register-bank gates and branches        80  0.052   0.9%
   clk_cfg balancing chain                  7  0.010   0.2%
   All                                  1,333  5.849   100%
   ===================================  =====  =====  ======

The leaf buffers drove 11 or 12 registers each (2 to 19), all BUFx12 or
BUFx16f. The seven BUFx4 of the clk_cfg chain, which toggle in idle as
well, draw 10 uW, under 1% of the idle power.

Attempts
========

Each attempt ran the flow from the clock tree through global routing on a
copy of the same placement, four threads, and was judged there: hold
buffers from the repair after global routing (the shift pass and the ten
lockup buffers included), the clock tree by ``scripts/clock_tree.tcl``
with wires estimated from placement, and power at TT by
``scripts/power_estimate.tcl`` (placement estimates and the workload's pin
activity of release 1.3's netlist; the clock cells of a new tree take the
activity that the timer propagates). Release 1.3 is its own flow's
database at the same stages.

.. table:: Attempts at the clock tree and global routing stages

   ===  ==============================  ======  =====  ============  =========  =======  ========
   #    Change                          Hold    Clock  Clock power,  Cells,     Skew,    Setup at
                                        bufs    cells  est. (mW)     est. (mW)  est.     SS
   ===  ==============================  ======  =====  ============  =========  =======  ========
   1.3  release 1.3's flow              4,009   1,333  5.98          16.59      99.1     +50.9
   A    scan order along the tree       2,089   1,333  5.98          16.52      99.1     +61.7
   B    A and leaves of up to 30        2,080     657  3.86          14.44      101.9    +48.0
   C    B and SRAM delay buffers out    1,771     652  3.81          14.34      101.9    +48.0
   D    C, SRAM gates moved up and the  1,626     649  3.78          14.30      102.6    +111.0
        late ungated branch brought
        back (the release)
   ===  ==============================  ======  =====  ============  =========  =======  ========

Release 1.3's estimated power is that of its final database (16.59 mW
against signoff's 16.39 mW), so the estimate reads about 1% high.

Attempt D is the release's flow (commit e9a1388 and later, the same
stages). Its tool lines after the tree:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 48
   [INFO FLW-0947] cts: 5 delay buffers out of the SRAM clock paths, 5 buffer steps
     up for SRAM gates, target 296.9 ps, SRAM clock arrivals 287.1, 291.4, 290.5,
     289.9, 295.4, 285.5, 289.1 ps
   [INFO FLW-0948] cts: 3 delay buffers out of late register branches, mean
     arrival clk_core 305.8 ps
   [INFO FLW-0941] cts: 7 delay stages on clk_cfg, mean arrival clk_core 305.8 ps,
     clk_cfg 295.3 ps
   [INFO FLW-0952] scan_reorder: 16 chains, leaf changes 2686 to 658, scan wire
     27048 um, 5 repair buffers removed
   [INFO FLW-0946] cts: 10 buffers after scan_lockup_6, hold slack 19.5 ps

The tree builder made 420 clock buffers, 48 delay buffers and 126 dummy
loads (release 1.3: 725, 46 and 499). In its serpentine order the new tree would have
changed leaf 2,686 times; the reorder leaves 658 changes. The scan wire
grows from 15.0 to 27.0 mm, and the longest hop, from the last flip-flop
of chain 15 to its scan_out buffer, is 226 um. Global routing ended with
no overflow and 337,869 um of wire (release 1.3: 326,189 um).

By class at global routing (placement estimates), the scan hops took 172
buffers (release 1.3 at its sign-off: 2,569), the SRAM inputs 551 (1,018)
with their net skew down from 42.6 to 17.2 ps, the transfers between the
clocks 446 (431) and the register data pins 430 (458).

First pass to the flow's final database
=======================================

The first pass through ``make final`` (the flow at commit e265c8c) routed
with 0 markers, and its ECO stage added 541 hold buffers on extracted
wires (release 1.3: 248) and routed 1,009 nets again. The route stopped
once in DRT-1231, as release 1.3's did, and its second attempt ended at 52
router markers on the nets that it routed: 44 shorts on M2, 3 spacing
markers on M3 and others, each between the output net of a new hold
buffer (BUFx2_ASAP7_75t_R) and a net of the cell that abuts it above or
below, often a flip-flop's clock leaf. A second version of the stage that
opened both nets of every marker and routed them again, twice, gave the
same 52 markers (commit a984bb8), and a third that routed the whole block
again (commit 5f044c3, 49,730 nets, 39 min) gave the same 52 once more,
at the same places. That was read then as markers fixed by where the new
buffers stand, not by the wires around them; all three routes ran in the
session in which the first route had stopped in DRT-1231, which the
second pass below reads differently. A fourth version moved each
new cell on a marker net two rows and routed its nets again (commit
8eddfd6); its route stopped in DRT-1231 on the scan enable pin of
u_engine.u_product_unit.pair3[31]_reg beside a moved buffer, and since
that route has no retry of its own the stage failed. The stage is back to
release 1.3's version, which ends at the 52 markers, so release 1.4 has
no routed database without markers yet. The first pass is kept here for
its figures, which signoff measured on its database with the 52 markers
in it.

.. table:: Hold buffers of the first pass's final database by endpoint class, FF, func, flow's extraction

   ===============================  =======  =========  =======  ========
   Endpoint class                   Buffers  Endpoints  Per end  Net skew
   ===============================  =======  =========  =======  ========
   Scan hop, different leaves           153        135     1.13      19.9
   Scan hop, one leaf                   358        368     0.97       8.9
   Hop after the lockup latch            10          1    10.00      89.9
   scan_in to the first SI               25          8     3.12      45.9
   SRAM input                           648        348     1.86      20.0
   Between clk_cfg and clk_core         476        203     2.34      85.9
   Register data pin                    495        634     0.78      21.4
   All                                2,165      1,704     1.27         -
   ===============================  =======  =========  =======  ========

The scan hops between leaves fell from 2,514 buffers to 153, and the SRAM
inputs from 1,018 to 648. The ECO stage's 541 buffers went largely to the
hops on one leaf (56 buffers at global routing, 358 after the ECO). Such a
hop has about 21 ps of hold slack on average against the 15 ps margin, so
the move from global routing's estimates to extracted wires puts several
hundred of them under it. The buffered hops on one leaf are about as short
as the others (median 1.1 against 1.4 um between the two flip-flops, 331
of 368 under 2 um), so the wire length alone does not single them out;
what moves them at the leaves was not split further.

Figures of the first pass, measured on its flow database before the
signal-integrity ECO (signoff's power run with ``--only power``, the idle
window of signoff/santolina_idle.toml, ``scripts/clock_tree.tcl`` and
``scripts/coupling_bound.tcl`` on the flow's extraction):

.. table:: First pass against release 1.3

   ==========================================  ===============  ===============
   Figure                                      Release 1.3      First pass,
                                                                flow database
   ==========================================  ===============  ===============
   Standard-cell power at TT, workload (mW)    16.388           14.185
   Clock network power (mW)                    5.849            3.678
   Sequential; combinational (mW)              5.862; 4.677     5.906; 4.601
   Idle standard-cell power (mW; of full)      1.501; 9.2%      1.328; 9.4%
   clk_core insertion; skew (ps)               264.3; 97.0      264.7; 71.4
   clk_cfg insertion (ps)                      265.3            267.6
   SRAM clock pin lead on the register mean    -38.4 to +9.1    +2.2 to +23.3
   Hold buffers (flow; ECO; lockup)            4,419; 114; 10   2,155; -; 10
   Setup at SS, factor 1, func                 +75.2            +140.8
   Hold at FF, factor 1, func (margin 15)      +15.0            +13.9
   Hold at FF in the window                    +0.3             -32.4 (122)
   ==========================================  ===============  ===============

Release 1.3's column is its released database, after its ECO; the first
pass's is its flow database, before any ECO, so its window figure is the
one that the ECO starts from. Its Vt stage stopped at +13.9 ps on one scan
hop (u_solver.reciprocal_zero_reg to memory_address[0]_reg/SI), under the
15 ps margin that the signal-integrity ECO's own Vt step must restore.

Second pass: slower Vt before buffers
=====================================

The first pass's cause table points at the ECO stage's 358 buffers on
hops between two flip-flops of one leaf, each a few ps under the margin
once the wires are extracted. Its Vt stage showed that an SDFHx1 going
from LVT to RVT launches about 8 ps later at FF (13.4 to 20.4 ps on
u_regs.coef_im_hold[28]_reg/D, for one). The ECO stage (commit accd0fc)
therefore takes slower Vt variants of the cells on each endpoint's worst
hold path first, launching register first, keeps a swap only where every
setup path through the cell keeps 30 ps at SS, and buffers what the swaps
leave (``flow/vt_swap.tcl``, shared since commit 0550292 with the flow's
Vt stage and the signal-integrity ECO's Vt step). New cells are legalized
with one free site on each side. On the same routed database (the flow's
stages up to the route unchanged, so they were not run again):

.. code-block:: text

   [INFO FLW-0954] eco: Vt pass 1, 456 swaps
   [INFO FLW-0954] eco: Vt pass 2, 70 swaps
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] eco: 45 added, 0 removed, 0 resized, 526 in a slower Vt, 87 nets
     changed, 87 routed again, router markers 0 on them and 0 elsewhere

The stage added 45 cells (43 hold buffers and 2 of slew repair) in place
of 541 and routed 87 nets in one attempt, with no DRT-1231, to 0 markers.
Its worst slacks on extracted wires, both corners loaded: setup at SS
+139.7 ps in func, hold at FF +13.4 ps in func and shift. The Vt stage
after it (FF alone) swapped 55 more cells and ended at +14.8 ps in func
and +15.0 ps in shift; setup at SS stayed at +139.7 ps. The two endpoints
under 15 ps at FF alone are input port paths whose cells are all RVT
already, so no slower variant is left on them:

.. code-block:: text

   s_axi_araddr[0] -> u_regs.read_address[0]_reg/D      14.97 ps
   scan_in[1] -> u_fir.product_rows[538]_reg/SI         14.76 ps

With both corners loaded, the SDC takes the port budgets from the
register nearest the mean clock arrival at each corner, and such a path
reads up to 1.3 ps better than at FF alone (record 12), so the ECO stage
saw both over its margin. A third run repaired 2 ps over the margin: it
swapped 1,403 cells and added 57, and its route stopped in DRT-1231 on
u_solver.entry_value[19]_reg/D in the second iteration, at 198 markers.
The stage opened that net and routed again in the same session, and that
route ended at 198 markers, 195 of them on nets that it had not opened
(128 Recheck, 26 shorts on M2 and M3, 24 end-of-line keep-outs, 14
spacing). That the second route ends at the count at which the first
stopped suggests that the router keeps the stopped route's state within
one session. The first pass's route had stopped in DRT-1231 as well
before its 52 markers, and its two later routes, run in the same session,
ended at the same 52, which fits the same reading; it was not tested
further. The stage stays at the plan's margin (commit 631197b), and the
signal-integrity ECO's steps below start from the second run's database.

A fifth attempt at global routing took the same Vt pass ahead of the
stage's own repair (a hook wrapping the flow's repair procedure, on a
copy of attempt D's tree): it swapped 809 and then 213 cells, and the
stage's repair then stopped in EST-0104 (inconsistent parasitics state),
with the estimates taken again after the swaps and with the swaps inside
an incremental global route alike. It was not judged and is not in the
flow.


Figures of the second pass's flow database
------------------------------------------

The flow's final database of the second pass (``make final`` with the
flow of commit 4ec04ba, which changes no stage before the ECO stage since
the first pass) signs off as the flow's database: ``signoff run
signoff/santolina.toml --record`` gave SIGNOFF PASS, 28 passed (not
applicable: frozen, antenna, rebuilt, levels, faults, record), with DRC,
LVS and routing passing. Its hold buffers by class, on the flow's
extraction (``scripts/hold_cause.tcl``, FF, func):

.. table:: Hold buffers of the second pass's flow database by endpoint class, FF, func

   ===============================  =======  =========  =======  ========
   Endpoint class                   Buffers  Endpoints  Per end  Net skew
   ===============================  =======  =========  =======  ========
   Scan hop, different leaves           117        105     1.11      20.3
   Scan hop, one leaf                    77         82     0.94       9.1
   Hop after the lockup latch            10          1    10.00      89.8
   scan_in to the first SI               19          5     3.80      49.4
   SRAM input                           555        318     1.75      19.9
   Between clk_cfg and clk_core         446        202     2.21      86.3
   Register data pin                    445        538     0.83      21.0
   All                                1,669      1,254     1.33         -
   ===============================  =======  =========  =======  ========

Of the 5,677 hops on one leaf that have no buffer, the worst has 15.0 ps
of hold slack; the one-leaf hops' buffers fell from 358 to 77. The other
figures, from signoff's full run on the flow database (``--record``), its
idle window (signoff/santolina_idle.toml with ``-D variant=base``,
``--only power``, and ``scripts/idle_power.sh``) and
``scripts/clock_tree.tcl`` on the flow's extraction:

.. table:: Second pass, flow database, against release 1.3

   ==========================================  ===============  ===============
   Figure                                      Release 1.3      Second pass,
                                                                flow database
   ==========================================  ===============  ===============
   Standard-cell power at TT, workload (mW)    16.388           14.147
   Clock network power (mW)                    5.849            3.675
   Leakage (mW)                                0.877            0.859
   Idle standard-cell power (mW; of full)      1.501; 9.2%      1.324; 9.4%
   clk_core insertion; skew (ps)               264.3; 97.0      264.9; 71.5
   clk_cfg insertion; skew (ps)                265.3; -         267.7; 44.3
   SRAM clock pin lead on the register mean    -38.4 to +9.1    +2.4 to +23.4
   Hold buffers in all                         4,543            1,669
   Setup at SS, factor 1, func (signoff)       +75.2            +139.7
   Hold at FF, factor 1, func (signoff)        +15.0            +14.8
   Static drop VDD; VSS                        2.679%; 2.555%   2.403%; 2.184%
   ==========================================  ===============  ===============

Release 1.3's column is its released database, after its ECO; the second
pass's is its flow database, before the signal-integrity ECO, whose hold
buffers come on top. The worst hold path at FF is scan_in[1] to
u_fir.product_rows[538]_reg/SI at +14.8 ps, under the plan's 15 ps.

Views written from the flow database with ``make views`` (VIEW_ODB,
VIEW_SPEF and VIEW_GDS naming it, into a folder of the build, not
handoff/) give a LEF whose outline, 243 pins and 18 strap shapes equal
release 1.3's committed LEF (``make check-outline`` on them: PASS). Their
Liberty models carry these clock pin latencies, minimum and maximum over
rise and fall, against release 1.3's committed models; the
signal-integrity ECO moved release 1.3's by up to 2 ps, so the release's
own will differ a little:

.. table:: Clock pin latencies in the Liberty models (ps), flow database of the second pass and release 1.3

   ========  ======  ==============  ==============  =============  =============
   Clock     Corner  Minimum, flow   Maximum, flow   Minimum, 1.3   Maximum, 1.3
   ========  ======  ==============  ==============  =============  =============
   clk_core  SS      229.9           300.7           226.7          319.8
   clk_core  FF      155.2           198.1           153.2          207.7
   clk_cfg   SS      256.6           310.4           253.6          305.3
   clk_cfg   FF      155.6           174.5           154.5          173.0
   ========  ======  ==============  ==============  =============  =============

Signal-integrity ECO of the second pass
---------------------------------------

``make eco_si`` on the second pass's flow database did not get past its
rule step. The step gives the double-spacing rule SI_CLK to the clock
nets on SRAM clock pins and to those that couple over 2.4 fF to data
nets, and routes them again; the router's search and repair rips up nets
around them. Its route stopped in DRT-1231 (a pin without access point)
on the D or SE pin of a flip-flop that the step had not opened, in the
second or third iteration of each run. From commit 4ec04ba the step
records such pins and runs again in a fresh session with their nets
opened, at most three times:

.. table:: Rule step runs on the second pass's flow database

   ===  ===============================================  ============================
   Run  Pins opened up front                             Stop
   ===  ===============================================  ============================
   1    none                                             DRT-1231 on
                                                         u_solver.entry_value[19]_reg/D
   2    the one above                                    DRT-1231 on
                                                         u_solver.merge_rows[1026]_reg/SE
                                                         and set_count[8]_reg/D
   3    the three above                                  DRT-1231 on
                                                         u_engine.old_entry[34]_reg/SE,
                                                         at 70 markers in iteration 3
   ===  ===============================================  ============================

Each run found a new pin, so opening the named nets does not converge
here. A fresh session that ran the router's pin_access on the flow
database found a preferred access point on each of the first three pins
and no pin without one (173,992 standard-cell pins), so the stops are not
access points missing from the database; they arise during the route.
The step keeps SI_CLK's double spacing on M1 and M2, where the tree's own
rules drop to the LEF's spacing for the route. Commit a8c4136 lowers
SI_CLK on M1 and M2 for the rule route too, as the hold step does. Its
first run had fewer markers (3,111 after the first pass and 338 after the
first optimization iteration, against 5,276 and 1,299) and then stopped
in DRT-1231 on the same pin as before, u_solver.entry_value[19]_reg/D, in
the second iteration; its second run, with that net opened, stopped in
DRT-1231 on the same two pins as before (u_solver.merge_rows[1026]_reg/SE
and set_count[8]_reg/D), and its third run was stopped unfinished. The
rule's spacing on M1 and M2 therefore does not decide which pins stop the
route. Release 1.3's rule step, on its own tree, never stopped in
DRT-1231.

Not done or not checked
=======================

Not run on release 1.4: the signal-integrity ECO past its rule step
(above), so its hold buffers, hold under the crosstalk bound, the Vt
step and the release's database; signoff's full run on the release
configuration (signoff/santolina_si.toml, with its [frozen] check and
goals); the crosstalk bound on the release; the hand-off views and
Liberty latencies; the integration notes; scan flush and reset simulation
of the release netlist; the release's layout picture; and the one-go
``make signoff`` on a clean clone with ``--release``. The hold margin of
15 ps at factor 1 is missed by 0.2 ps on the flow database. That a
stopped route leaves its state in the session is a reading of two cases
(the first pass's 52 markers and the third run's 198), not a tested
fact; the flow's ECO stage still retries in its own session, and the
second pass did not need that retry.
