==============================================================
Run 19: Release 1.3 From an Empty Build Folder, Not Completed
==============================================================

Run 19 is the one-go rebuild of release 1.3 that record 18 left open: a
clean clone of commit ccca1fc with an empty build folder, one ``make
signoff`` (no RECORD), started at 08:26 UTC. It was stopped before the
sign-off stage, so release 1.3 still has no SIGNOFF PASS from a single
``make signoff``. Run 20 repeated the rebuild to the end (record 20). Times are the modification times of the flow's results.

.. table:: Stages of run 19 (end times, UTC; elapsed from 08:26)

   ==================================  ======  =======
   Stage                               End     Elapsed
   ==================================  ======  =======
   synthesis                           08:30   0:04
   floorplan                           08:33   0:07
   placement                           08:43   0:17
   clock tree                          08:52   0:26
   global route                        09:26   1:00
   detailed route and fill             10:31   2:05
   ECO (``make eco``)                  11:16   2:50
   Vt stage                            11:21   2:55
   final (release 1.2's database)      11:22   2:56
   ECO clock route (``eco_si``)        12:21   3:55
   ECO hold step                       13:51   5:25
   ECO Vt step and check               13:58   5:32
   ECO final report and GDS            14:05   5:39
   views of release 1.3 (pass)         14:12   -
   ==================================  ======  =======

The flow took about 1.7 times run 18's time on this machine (release 1.2's
stages 2 h 56 min against 1 h 33 min; the ECO 2 h 43 min against
1 h 21 min). The cause was not looked into.

What the run gave before it was stopped:

- The ECO's tool lines equal run 18's: rule SI_CLK on 34 clock nets and
  0 router markers (FLW-0970); 114 hold buffers (RSZ-0032); the hold route
  stopped once in DRT-1231 on u_solver.coefficient[2]_reg/SE and the
  second attempt routed (FLW-0973); 114 cells added, 0 resized, 229 nets
  routed again, 1 router marker (FLW-0971); 32 Vt swaps in 3 passes
  (FLW-0972).
- ``make signoff``'s first verdict, views: pass. The six hand-off views
  of release 1.3 built from this run's ECO database equal the committed
  ones in handoff/ (handoff/MANIFEST, SHA-256 of each).

Not checked
===========

- The rest of ``make signoff``: the views of release 1.2, ``signoff`` on
  both configurations, the own checks, idle power, the crosstalk bound
  and the report excerpts; and ``signoff run --release``. The run was
  stopped in the views of release 1.2.
- No DRC draw ran on this build (the draws waited for the sign-off
  stage); the count stays at record 18's 165 of 216 windows.
