=========================================================
Run 13: Vt Stage at FF Alone, Hand-off Views, Clean Clone
=========================================================

Run 13 takes run 12's ECO database through the Vt stage of commit 7b0f03d,
which swaps with FF loaded alone and checks setup with SS alone, then the
final stage, the hand-off views and the sign-off. Slacks are worst slacks
with 5% OCV, in ps.

Vt stage
========

With FF alone the SDC takes the port budgets from the register that
``signoff`` uses, so the stage now sees the sample inputs that run 12's
sign-off had under the margin. ``make eco_vt`` gave::

   Worst hold slack (ps) at FF, extracted, before and after the swaps
     func         10.3       15.0
     shift        14.4       15.1

   cells swapped 23: the 21 registers of run 12, LVT to RVT, and the port
   buffers input260 and input247, LVT to RVT
     func  input260  BUFx2_ASAP7_75t_L  BUFx2_ASAP7_75t_R  14.1  16.1  u_fir.input_data[44]_reg/D
     func  input247  BUFx2_ASAP7_75t_L  BUFx2_ASAP7_75t_R  14.4  16.3  u_fir.input_data[32]_reg/D

   Worst setup slack (ps) at SS after the swaps, margin 0
     func        114.9
     shift       149.9

Each step ran in about 2 min.

Clean clone
===========

A clone of commit 3fd1553 with an empty build folder ran ``make route``:
synthesis to detailed routing. Its 4_cts.odb is equal byte for byte to
run 10's, and its detailed route went through the same marker counts as
run 10's (11,077, 1,094, 582, 10, 1, 0). The clone was then brought to
commit 7b0f03d, whose changes after 3fd1553 touch only the ECO and Vt
stages and the documents, and ran ``make final``: the ECO stage of commit
560afa2, the Vt stage and the final stage.

The clone took 2 h 36 min from synthesis to the routed database, 1 h 52
min in the ECO stage, 4 min in the Vt stage and 9 min in the final stage.
Its ECO stage reported the same as run 12's (789 nets changed,
two attempts, DRT-1231 on the same pin, 60 and 316 router markers) in
1 h 52 min, its Vt stage report is equal to the work tree's, and its
6_final.v and 6_final.def are equal byte for byte to the work tree's. Its
views equal the committed ones, the manifest included (GDS, SPEF and
netlist by SHA-256).

Sign-off
========

Work tree
---------

``make views`` and ``make handoff`` on the work tree's final database
gave the views committed in 6b53dbe. ``make signoff RECORD=--record``
then built the views again and ran ``signoff`` and the own checks. Every
check passed but rebuilt::

   FAIL  rebuilt      3 of 6 items passed
           fail handoff/santolina_func.sdc: differs from build/views/rebuilt/santolina_func.sdc
           fail handoff/santolina_shift.sdc: differs from build/views/rebuilt/santolina_shift.sdc
           fail handoff/MANIFEST: differs from build/views/rebuilt/MANIFEST
   SIGNOFF FAIL santolina (not signed off): 28 passed; failed: rebuilt

The two SDC files differ only in the order of the four pairs of
set_timing_derate lines on the SRAM cells, which write_sdc does not keep
from one session to the next; the manifest differs by their SHA-256. The
figures of this run went to runs/signoff.csv.

.. table:: Sign-off figures, run 13

   ==============================  =============================================
   Figure                          Value
   ==============================  =============================================
   Setup, func at SS               +114.9 ps
   Setup, shift at SS              +166.2 ps
   Hold at FF, func and shift      +15.0 ps (u_engine.accumulator_minus_im[5]_reg
                                   to u_engine.u_product_unit.operand_d[9]_reg/SI),
                                   +35.0 ps at SS, +23.0 ps at TT
   Port skew                       23.8 ps clk_core, 7.2 ps clk_cfg at SS
   Static IR drop                  2.877% VDD, 2.643% VSS
   Power, workload at TT           29.21 mW, of which 12.79 mW in the SRAMs
   Routing, LVS, DRC               as in run 12: 0 opens, 0 shorts, 0 rule
                                   violations; 0 DRC markers beyond the stock
                                   classes in 44 of 216 windows
   ==============================  =============================================

The own checks gave the figures of run 12 (scan flush, reset simulation,
Vt mix 9.0% SLVT, clock tree 268.7 and 271.5 ps with 93.9 ps of clk_core
skew, idle power 9.1%, floorplan, views, damaged views, four-path trial).

Clean clone
-----------

At commit 6b53dbe the clone ran ``make signoff RECORD=--release``: the
views, ``signoff`` with the release bars beside the own checks, and the
idle power. It ended in 42 min::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS santolina: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, with the figures of the work tree's run. The
release bars ran inside ``make signoff``; a separate ``signoff run
--release`` was not made.

Unchecked
=========

- write_sdc orders the SRAM derate lines differently in some sessions, so
  a rebuild of the SDC views can differ from the committed ones by line
  order alone. The views script does not sort them yet.
- The 60 router markers on the ECO's nets and the 315 that a fresh router
  session reads back from run 10's route stay unexplained; ``signoff``'s
  routing check and the GDS trace find none of them in the layout.
