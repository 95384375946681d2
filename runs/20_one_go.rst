=================================================
Run 20: Release 1.3 From an Empty Build Folder
=================================================

Run 20 is the one-go rebuild of release 1.3 that records 18 and 19 left
open: a clean clone of commit ccca1fc (release 1.3) with an empty build
folder, one ``make signoff`` (no RECORD), started at 14:42 UTC. It built
release 1.2's stages, the signal-integrity ECO on their final database,
the hand-off views of both releases, and ran ``signoff`` on both
configurations, the project's own checks, the idle power, the crosstalk
bound and the report excerpts. It ended at 17:55 with exit code 0 and
every verdict passing. ``signoff`` was version 1.6d. Times are the
modification times of the flow's results and reports.

.. table:: Stages of run 20 (end times, UTC; elapsed from 14:42)

   ==================================  ======  =======
   Stage                               End     Elapsed
   ==================================  ======  =======
   synthesis                           14:44   0:02
   floorplan                           14:45   0:03
   placement                           14:50   0:08
   clock tree                          14:54   0:12
   global route                        15:09   0:27
   detailed route and fill             15:37   0:55
   ECO (``make eco``)                  15:58   1:16
   Vt stage                            16:01   1:19
   final (release 1.2's database)      16:05   1:23
   ECO clock route (``eco_si``)        16:30   1:48
   ECO hold step                       17:15   2:33
   ECO Vt step and check               17:19   2:37
   ECO final report and GDS            17:24   2:42
   views of release 1.3                17:28   2:46
   views of release 1.2                17:31   2:49
   ``signoff``, both configurations    17:52   3:10
   crosstalk bound and excerpts        17:55   3:13
   ==================================  ======  =======

Release 1.2's stages took 1 h 23 min (run 18: 1 h 33 min; run 19: 2 h 56
min) and the ECO 1 h 19 min (run 18: 1 h 21 min; run 19: 2 h 43 min), so
run 19's slower times were not repeated on this machine; their cause was
not looked into.

Verdicts
========

``make signoff``'s list of verdicts (build/signoff/verdicts.txt), in the
order written::

   pass  views
   pass  views of release 1.2
   pass  scan flush
   pass  reset simulation
   pass  Vt mix
   pass  clock tree
   pass  idle power run
   pass  floorplan
   pass  views check
   pass  views check on damaged views
   pass  four-path trial
   pass  signoff of release 1.2
   pass  signoff
   pass  idle power
   pass  report excerpts
   pass  coupling bound
   pass  coupling bound fails on release 1.2

- Release 1.3 (signoff/santolina_si.toml): SIGNOFF PASS santolina_si, 31
  passed (frozen 7 of 7, goals 7 of 7, rebuilt 6 of 6, record 21 of 21);
  not applicable: antenna, levels, faults.
- Release 1.2 (signoff/santolina.toml): SIGNOFF PASS santolina, 30
  passed (rebuilt 6 of 6, record 21 of 21); not applicable: frozen,
  antenna, levels, faults.
- ``signoff``'s rebuilt check found the five views and the MANIFEST of
  each release built in this run equal to the committed ones in handoff/
  and handoff/release_1_2/ (6 of 6 in each configuration). The MANIFEST
  holds the SHA-256 of the netlist, the GDS (streamed again without time
  stamps) and the SPEF (without its date), so these equal release 1.3's
  and release 1.2's too.
- Then, on the same build, ``signoff run signoff/santolina_si.toml
  --release`` with an output folder of its own: SIGNOFF PASS santolina_si,
  31 passed (frozen 7 of 7, goals 7 of 7, rebuilt 6 of 6, record 21 of
  21), not applicable: antenna, levels, faults; nothing open (18 min, with
  three DRC draws beside it).

The run's figures equal run 18's. The report excerpts of both
configurations and the path excerpts of release 1.3 differ from the
committed runs/18_signoff_1_3.txt, runs/18_signoff_1_2.txt and
runs/18_paths_1_3.txt only in their header line and the build folder's
path; the crosstalk bound's logs differ from runs/18_coupling_1_3.txt and
runs/18_coupling_1_2.txt only in paths and session times (hold at FF
+0.3 ps in the window on release 1.3, -21.3 ps at 87 endpoints on release
1.2). Each of the 19 santolina_si rows of runs/signoff.csv equals the
figure in this run's report.json to the rounding of the file. So no
excerpt of this run is committed.

Tool lines
==========

The ECO's tool lines equal runs 18's and 19's; the flow's hold repair
before it gave the same counts as in run 18.

.. code-block:: text

   [INFO FLW-0970] eco_si: rule SI_CLK on 34 clock nets, 0 router markers
   [INFO RSZ-0046] Found 97 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   [ERROR DRT-1231] Pin u_solver.coefficient\[2\]_reg/SE does not have access point
   [WARNING FLW-0973] eco_si: eco_si: hold1 routing stopped: DRT-1231
   [INFO FLW-0971] eco_si: 114 cells added, 0 resized, 229 nets routed again, 1 router markers
   [INFO FLW-0972] eco_si: 32 Vt swaps in 3 passes

DRC draws
=========

``signoff`` runs the DRC deck on a sample of 44 of the die's 216 windows
of 10 um; ``--seed`` draws another sample. On this build, whose GDS equals
release 1.3's (SHA-256 in handoff/MANIFEST), ``signoff run
signoff/santolina_si.toml --only drc --seed N`` drew seeds 1 to 35, three
threads each, three or four at a time (about 9 min a draw). Every draw passed with
0 markers beyond the stock classes (12,395 to 15,972 markers a draw in
15 to 19 stock rules, noted and not judged). ``scripts/drc_windows.py`` counted the
windows with the default draw of the ``make signoff`` run (the
``--release`` run drew the same 44 windows)::

   draw       windows  new  union        draw       windows  new  union
   default         44   44     44        seed 12         44    2    165
   seed 1          44   31     75        seed 13         44    1    166
   seed 2          44   19     94        seed 14         44    2    168
   seed 3          44   19    113        seed 15         44    1    169
   seed 4          44   12    125        seed 16         44    0    169
   seed 5          44   12    137        seed 17         44    0    169
   seed 6          44    5    142        seed 18         44    2    171
   seed 7          44    6    148        seed 19         44    1    172
   seed 8          44    9    157        seed 20         44    3    175
   seed 9          44    3    160        seed 21         44    1    176
   seed 10         44    0    160        seed 22         44    1    177
   seed 11         44    3    163        seed 23         44    0    177

Seeds 24 to 35 then added 4 windows (one each from seeds 27, 31, 32 and
35): 181 of 216.

The default draw and seeds 1 to 12 give the same counts as in record 18.
Of the 35 windows that no draw holds (``drc_windows.py --missing``), 23
are more than half covered by an SRAM macro, whose inside the deck does
not check, 3 more touch one, and 9 touch none: columns 0, 13, 14 and 16
of row 0, columns 15 and 17 of row 1, column 2 of row 11 and column 14 of
rows 10 and 11 (columns and rows from the lower left, counting from 0).
How ``signoff`` chooses its windows was not looked into.

Not checked
===========

- The DRC deck has run on 181 of the 216 windows of release 1.3's GDS;
  35 have not been drawn.
- Equality with run 18 rests on the views and MANIFEST of each release,
  the report excerpts and the figures; the OpenROAD databases themselves
  were not compared.
