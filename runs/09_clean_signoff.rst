=====================================
Run 09: Sign-off from a Clean Clone
=====================================

``make signoff`` ran on a fresh clone of commit 43a8121 with an empty
build folder. It rebuilt the design from synthesis to GDS with the strap
ladder, the gap between the statistics sets, the SLVT clock tree and the
RTL that parks an update, then ran ``signoff`` on every check in func and
shift at SS, TT and FF and the project's own checks. The flow took 2 h 14
min on four threads and eight for detailed routing, 74 min of it in
detailed routing, and the whole target 3 h 2 min.

.. table:: Figures by stage

   =====================  ===============  =================  ==================================
   Stage                  Setup at SS      Hold at FF         Other figures
   =====================  ===============  =================  ==================================
   Synthesis              n/a              n/a                48,574 cells
   Clock tree and repair  -4.4 ps          -129.9 ps          clk_core insertion 298.8 ps
                                                              (placement parasitics)
   Global route, repair   +8.2 ps, TNS 0   +15.0 ps, TNS 0    overflow 0, 333,762 um
   Detailed route         n/a              n/a                0 markers after 5 iterations
                                                              (11,954, 1,100, 426, 9, 0)
   Final, extracted       +37.3 ps, TNS 0  +6.1 ps, TNS 0     7,888 um2 of cells, 56.3%
   =====================  ===============  =================  ==================================

The hold misses left after the tree were shift paths (QN to SI), which the
flow times at the functional clocks because scan_en is left free, and
transfers from clk_cfg to clk_core, whose tree is 170 ps later and which
now carry the 50 ps pin-skew allowance. The repair after global routing
took them up.

signoff gave 26 checks passed, and failed routing and drc only on their
pending rows, under which nothing failed any more::

   fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
     santolina:routing:rules/Metal_Spacing/M4: remove the row
   fail pending/rule/M6.W.2: nothing fails under the pending row
     santolina:drc:rule/M6.W.2: remove the row
   ERROR record: runs/signoff.csv has no row for santolina: run once with
     --record, and commit it

The DRC deck ran on 44 of the die's 216 windows, with no marker outside
the classes that stock blocks break (14,044 markers in 19 such rules).

With the three rows removed from signoff/pending (commit b8c8e5d), a full
run of ``signoff`` with ``--record`` on the same build gave SIGNOFF PASS
(28 passed, record not compared) and wrote runs/signoff.csv. A further
full run on commit d50983b, with the record committed, gave::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS santolina: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

.. table:: Sign-off figures

   ==============================  =============================================
   Figure                          Value
   ==============================  =============================================
   Setup, func at SS               +37.3 ps (core reset synchronizer to the
                                   engine's held averaging)
   Setup, shift at SS              +176.7 ps
   Hold, func and shift            +6.1 ps at FF, +32.7 ps at SS
   Port skew                       10.5 ps clk_core, 6.6 ps clk_cfg
   Clock slew                      30.2 ps at TT (limit 60 ps)
   Static IR drop                  2.681% VDD, 2.628% VSS (limit 3%)
   Power, workload at TT           29.57 mW, of which 12.92 mW in the SRAMs
   Router markers, DRC markers     0, 0 beyond the stock classes
   Wire                            251,620 um, 510,883 vias
   ==============================  =============================================

.. table:: Own checks on the final database and netlist

   ==============================  ======  ==================================================
   Check                           Result  Figure
   ==============================  ======  ==================================================
   Scan flush, 16 chains           PASS    chains of 401 to 402 flops, 6,424 scan flops
   Four-state reset simulation     PASS    0 unknown outputs in 366 checked cycles
   Vt mix                          PASS    SLVT 10.6% of 52,920 cells, LVT 16.4%
   Clock tree                      PASS    clk_core insertion 259.3 ps, skew 90.0 ps;
                                           clk_cfg 89.9 ps, skew 25.4 ps
   Idle power                      PASS    standard-cell power 1.437 mW idle against
                                           16.652 mW at full load, 8.6% (limit 15%)
   Floorplan and scan targets      PASS    16 chains, macro row, pin edges, layers on the
                                           final database
   ==============================  ======  ==================================================

The seven SRAM clock pins arrive between 238.4 and 304.2 ps, within the
registers' range of 221.7 to 311.7 ps. The routed insertion delay is 40 ps
below the estimate after the tree (298.8 ps).

The changes since runs 05 and 06 moved the figures as listed below.

.. table:: Before and after

   ==========================  ======================  ======================
   Figure                      Runs 05 and 06          Run 09
   ==========================  ======================  ======================
   Router markers              1                       0
   DRC markers, non-stock      101                     0
   clk_core insertion, skew    331.7 ps, 106.3 ps      259.3 ps, 90.0 ps
   Setup at SS                 +63.0 ps                +37.3 ps
   Hold at FF                  +2.9 ps                 +6.1 ps
   Static IR drop, worst rail  2.36%                   2.681%
   Idle power                  7.1% of full load       8.6% of full load
   Cells placed                52,346                  52,920
   ==========================  ======================  ======================

The worst setup path now runs from the core reset synchronizer to the
engine's held averaging register. It was not analysed further, since it
meets timing. The rise of the static drop from 2.36% to 2.68% was not
analysed either. Both stay within their limits.
