=====================================
Run 03: Bench, Coverage and Mutants
=====================================

The function checks ran with ``make ci-function`` on commit 6c9762b, whose
RTL and testbench equal those of commit 41a9508. All passed.

.. table:: Function checks

   =========  ======  ===========================================================
   Check      Result  Figures
   =========  ======  ===========================================================
   lock       PASS    the limits equal the locked copy
   design     PASS    14 of 14 items
   bench      PASS    9 runs, 2.0 samples a clock, latency 6, update 8,815 cycles
   coverage   PASS    100% of lines, 100% of branches, 4 of 665 points excluded
   mutants    PASS    5 survivors of the drawn 50, 15 set aside by rule
   =========  ======  ===========================================================

The testbench at first took 27 minutes to build, because Verilator copies
a task with timing controls into every caller. Moving the test sequences
into a class brought the build to about 40 s, and the nine runs simulate
in 2.8 s together.

Coverage first failed at 82.4% of branches (commit faed267), because every
band bin is a multiple of four and three quarters of the twiddle table could
never be read. The table now keeps only the 33 points that are read
(commit f235711), which also removes logic that served nothing. The default
arms of the two transfer state machines and of the table are excluded, each
with its reason in the sign-off configuration.

Five mutants survive. Each was read against the RTL, and none changes a
port in any sequence that the specification allows, so no test can catch
it:

.. table:: Surviving mutants

   ==========================================  ===================================================
   Mutant                                      Why no port shows it
   ==========================================  ===================================================
   capture.sv:61, buffer select kept on abort  The engine reads whichever buffer capture reports
                                               for each block, so the order of buffers is unseen
   stats_memory.sv:14, bit 50 of a set 1       A normalized cross part keeps 31 bits, and bit 50
   write stuck at 0                            lies above them for every D below 2^53; the
                                               saturation case reaches D of 2^49 with negative
                                               cross parts and the result is unchanged
   solver.sv:522 and 523, real part also       The pair is written from the old real part on that
   loaded on the imaginary step                same edge, and the real part is reloaded before its
                                               next use
   engine.sv:246, reset value of the held      The held value is loaded at every update start
   COMMIT_EN inverted                          before the solver reads it
   ==========================================  ===================================================
