=================================================
Run 24: Release 1.5 From an Empty Build Folder
=================================================

Run 24 is the one-go rebuild of release 1.5 that record 23 left open: a
clean clone of commit 50c5128 with an empty build folder, one ``make
signoff`` (no RECORD), started at 07:22 UTC. Commit 50c5128 differs from
release 1.5 (f6221a1) in the README, the run record and section 3 of the
interface specification only, so it builds the same design. The run built
release 1.4's database from synthesis, the signal-integrity ECO on it
(release 1.5), the hand-off views, and ran ``signoff`` on both
configurations, the project's own checks, the idle power, the crosstalk
bound and the report excerpts. It ended at 10:37 with exit code 0 and
every verdict passing. ``signoff`` was version 1.6d. Times are the
modification times of the flow's results and reports.

.. table:: Stages of run 24 (end times, UTC; elapsed from 07:22)

   ==================================  ======  =======
   Stage                               End     Elapsed
   ==================================  ======  =======
   synthesis                           07:24   0:02
   floorplan                           07:26   0:04
   placement                           07:32   0:10
   clock tree                          07:39   0:17
   global route                        07:49   0:27
   detailed route                      08:18   0:56
   ECO (``make eco``) and Vt stage     08:48   1:26
   final (release 1.4's database)      08:52   1:30
   ECO rule step (clock route)         09:32   2:10
   ECO budget step                     09:33   2:11
   ECO hold step                       10:04   2:42
   ECO Vt step and check               10:07   2:45
   ECO final report and GDS            10:12   2:50
   views of release 1.5                10:15   2:53
   ``signoff``, both configurations    10:34   3:12
   crosstalk bound and excerpts        10:37   3:15
   ==================================  ======  =======

Verdicts
========

``make signoff``'s list of verdicts (build/signoff/verdicts.txt), in the
order written::

   pass  views
   pass  scan flush
   pass  reset simulation
   pass  SET_COUNT wrap run
   pass  Vt mix
   pass  clock tree
   pass  hold buffers
   pass  idle power run
   pass  floorplan
   pass  views check
   pass  views check on damaged views
   pass  four-path trial
   pass  outline against release 1.3
   pass  outline check on damaged LEFs
   pass  signoff of release 1.4
   pass  signoff
   pass  idle power
   pass  report excerpts
   pass  coupling bound
   pass  coupling bound fails on release 1.4

- Release 1.5 (signoff/santolina_si.toml): SIGNOFF PASS santolina_si, 30
  passed (rebuilt 6 of 6, frozen 7 of 7, goals 10 of 10, record 22 of
  22); not applicable: lock, antenna, levels, faults. The clone lay in a
  folder with no locked limits beside it, so ``signoff`` compared no lock
  in this run (its lock line says so).
- Release 1.4 (signoff/santolina.toml): SIGNOFF PASS santolina, 28
  passed; not applicable: lock (as above), frozen, antenna, rebuilt,
  levels, faults.
- ``signoff``'s rebuilt check found the five views and the MANIFEST built
  in this run equal to the committed ones in handoff/ (6 of 6). The
  MANIFEST holds the SHA-256 of the netlist, the GDS and the SPEF, so
  these equal release 1.5's too.

Release
=======

On the same build folder, ``signoff run signoff/santolina_si.toml
--release`` ran twice, each with an output folder of its own, side by
side (10:42 to 10:56):

- from the clone of run 24: SIGNOFF PASS santolina_si, 30 passed; not
  applicable: lock (no locked limits beside the clone), antenna, levels,
  faults;
- from a second clean clone of 50c5128, in a folder beside the locked
  limits, with its build folder linked to run 24's: SIGNOFF PASS
  santolina_si, 31 passed (lock 2 of 2, rebuilt 6 of 6, frozen 7 of 7,
  goals 10 of 10, record 22 of 22); not applicable: antenna, levels,
  faults; nothing open (14 min).

Figures
=======

The run's figures equal run 23's. Every figure in the report.json of both
configurations equals run 23's except the RTL simulation's time
(rtl_simulation_s). The databases are byte for byte run 23's: the SHA-256
of release 1.4's final database, of the ECO's rule-step and hold-step
databases and of release 1.5's final database equal those of run 23's
build. The report excerpts of both configurations and the path excerpts
of release 1.5 differ from the committed runs/23_signoff_1_5.txt and
runs/23_paths_1_5.txt only in their header line and the build folder's
path, and release 1.4's excerpts differ from those of run 23's build
(not committed) only in paths. The crosstalk bound's log on release 1.5
differs from runs/23_coupling_1_5.txt only in its header line, paths and
session times (hold at FF +1.8 ps in the window, 0 endpoints under 0, in
func and shift); on release 1.4 it differs from run 23's only in paths
and session times (118 endpoints under 0 in func and shift, so the bound
fails there as required). So no excerpt of this run is committed.

The ECO's tool lines equal run 23's:

.. code-block:: text

   [INFO FLW-0970] eco_si: rule SI_CLK on 95 clock nets, 0 router markers
   [INFO FLW-0976] eco_si: 67 endpoints under 100 ps of setup at SS in the window
   [INFO FLW-0975] eco_si: delay cells: 209 cells at 209 endpoints in 5 rounds, 1 endpoints left short
   [INFO FLW-0971] eco_si: 209 cells added, 0 resized, 404 nets routed again, 0 router markers
   [INFO FLW-0972] eco_si: 21 Vt swaps in 3 passes

DRC draws
=========

``signoff`` runs the DRC deck on a sample of 44 of the die's 216 windows
of 10 um; ``--seed`` draws another sample. On run 23's build, whose GDS
equals release 1.5's and run 24's (SHA-256 in handoff/MANIFEST),
``signoff run signoff/santolina_si.toml --only drc --seed N -j 3`` drew
seeds 8 to 27, two at a time beside run 24 (about 9 to 10 min a draw).
Every draw passed with 0 markers beyond the stock classes (12,962 to
15,371 markers a draw in 15 to 18 stock rules, noted and not judged).
``scripts/drc_windows.py`` counted the windows with the default draw of
run 23's ``make signoff`` and seeds 1 to 7 of record 23::

   draw       windows  new  union        draw       windows  new  union
   default         44   44     44        seed 14         44    0    167
   seed 1          44   30     74        seed 15         44    1    168
   seed 2          44   20     94        seed 16         44    0    168
   seed 3          44   19    113        seed 17         44    2    170
   seed 4          44   12    125        seed 18         44    2    172
   seed 5          44   12    137        seed 19         44    1    173
   seed 6          44    4    141        seed 20         44    3    176
   seed 7          44    7    148        seed 21         44    1    177
   seed 8          44    9    157        seed 22         44    1    178
   seed 9          44    4    161        seed 23         44    0    178
   seed 10         44    0    161        seed 24         44    0    178
   seed 11         44    2    163        seed 25         44    0    178
   seed 12         44    1    164        seed 26         44    0    178
   seed 13         44    3    167        seed 27         44    0    178

178 of the 216 windows have been drawn over 28 draws. Of the 38 never
drawn, 33 lie in the top four rows of windows (the macro row) or in the
first or last column, four at the south edge east of x = 125 um and one
at column 7, row 7 (x 67.3 to 76.9 um, y 68.0 to 77.8 um);
``scripts/drc_windows.py --missing`` lists them. Seeds 23 to 27 drew no
new window, so further draws of the sample were not run.

Not done or not checked
=======================

Not drawn: 38 of release 1.5's 216 DRC windows. The one-go run and the
``--release`` runs ran on one machine; run 24 did not repeat them on
another. Run 24 changes no design file, so it changes no figure of
release 1.5.
