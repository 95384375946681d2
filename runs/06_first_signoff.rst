==================================
Run 06: First Sign-off of the GDS
==================================

``signoff`` ran on the routed design of run 05 (commit 0bb675e's flow,
configuration of commit f1fe3b9), split into groups that ran side by side
with their own output folders, to finish in the time left. Each group is
named below with its result.

.. table:: Sign-off by check

   ===========  ======  ====================================================
   Check        Result  Figures and notes
   ===========  ======  ====================================================
   slack        PASS    36 of 36 items, func and shift at SS, TT and FF;
                        setup +63.0 ps, hold +2.9 ps
   clocks       PASS    16 of 16, built tree, clock slew and port skew
   sdc          PASS    21 of 21, budgets, derates, drivers and loads
   constrained  PASS    19 of 19
   exceptions   PASS    3 of 3
   electrical   PASS    13 of 13
   parasitics   PASS    3 of 3
   corners      PASS    11 of 11
   gatesim      PASS    18 of 18, synthesized and final netlists from random
                        and all-ones starts
   coverage     PASS    5 of 5
   equiv        PASS    6 of 6, final against synthesized netlist
   rtl          PASS    6 of 6, final netlist against the RTL
   size         PASS    48,252 synthesized cells
   structure    PASS    7 of 7, after the two constant response bits were
                        listed (first try failed on them)
   crossings    PASS    3 of 3, after the shift-mode reset entry that
                        matched nothing was dropped (first try failed)
   lvs          PASS    7 of 7
   placement    PASS    4 of 4
   grid         PASS    7 of 7
   macros       PASS    19 of 19
   power        PASS    4 of 4, workload on the final netlist
   routing      FAIL    1 marker, M4 spacing where the stacked statistics
                        sets abut (run 05)
   ir           PASS    2 of 2, worst drop 2.18% on VDD and 2.36% on VSS
                        at the workload's 28.36 mW with the stated SRAM
                        powers, fed at 18 bump points a rail
   antenna      N/A     ASAP7 has no antenna rules (signoff, layout)
   drc          FAIL    81 markers of M6.W.2 (640 nm maximum vertical M6
                        width) and 20 of V7.M7.EN.1 (V7 enclosure by M7),
                        at the power grid's via stacks; stock blocks have
                        none
   ===========  ======  ====================================================

The idle power run (``signoff/santolina_idle.toml``, window from
``idle_start_ns`` to ``idle_end_ns``) passed its power check, and
``scripts/idle_power.sh`` compared it with the main run's full-load window.
Its first call failed with 'lacks power_mw', because signoff gives each
figure as an entry with its value, where the script had been tried only on
bare numbers. After the fix it gave::

   Window      Total mW  Macros mW  Cells mW
   full load     28.359     12.922    15.437
   idle           9.471      8.373     1.098
   idle_power: PASS idle standard-cell power 1.098 mW is 7.1% of full load

The lock, design, bench and mutants checks were not repeated on this GDS;
they passed on the same RTL in run 03 and in CI. No run was recorded to
``runs/signoff.csv``.

The DRC markers lie at the via stacks that join the M8 mesh to the rails,
for example at (45.85, 38.56) and (142.86, 58.94) um. These lines come from
the run's log::

   fail rule/M6.W.2: 81 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least
        two opposite sides : 11nm'

The stacks land on M6 in shapes wider than the rule allows, so the grid's
via arrays between M6 and M8 need a narrower landing or a cut pitch of
their own in the next run.
