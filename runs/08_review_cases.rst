==================================
Run 08: Second Review Cases
==================================

The second review's cases (design review, R11 to R15) were first turned
into bench runs and checks and run on the RTL of commit b198497, then on
the RTL that parks an update and runs one update at a time (commit
924b26e) with the tests of commit 2dbf7c6. signoff ran lock, design, bench,
coverage and mutants on four threads.

.. table:: Bench runs on the two RTL versions

   ============  =====  ==========================================  ======  ======
   Run           Case   Checks                                      Before  After
   ============  =====  ==========================================  ======  ======
   rx_gap        R11    two receive gaps in averaged updates, bit   FAIL    PASS
                        exact against the model
   rx_toggle     R11    parking, START dropped while parked, cfg    FAIL    PASS
                        reset while parked, core reset ends it
   loop_commit   R12    loop updates with a full step, next block   FAIL    PASS
                        after the commit, bit exact
   memories      R12,   no capture beside a solve, START in a       FAIL    PASS
                 R14    solve dropped, matrix and coefficient
                        accesses in a solve and their waits
   config_hold   R15    CONFIG and COMMIT_EN writes during capture  PASS    PASS
                        and solve, cfg reset alone in a solve
   ============  =====  ==========================================  ======  ======

On the earlier RTL the bench printed, for example::

   BENCH FAIL update 0, receive disabled: STATUS 0x00000000, expected UPDATE alone (parked)
   BENCH FAIL loop mode: 18 STATUS reads show the next update capturing during a solve
   BENCH FAIL update 1: coefficients and taps match no first block at words 2176 to 3648
     filtered with the committed taps

The coefficient read in a solve first failed on the new RTL as well. The
RTL holds every matrix and coefficient access until the solve ends and
then returns the set that the solve completed, while the check expected
the previous set at once. The interface specification left the outcome
open. It now states the wait and the set returned (sections 3 and 5), and
the check follows it. The run measured 267 clk_core cycles for that read,
277 for a matrix write and 283 for a matrix read, against 7 to 9 when idle
and the 300 cycles allowed.

signoff limits a bench to 12 runs, so the matrix and coefficient checks in
a solve run inside memories after a reset of their own.

.. table:: Function checks on commit 94f6296

   =========  ======  ===========================================================
   Check      Result  Figures
   =========  ======  ===========================================================
   lock       PASS    the limits equal the locked copy
   design     PASS    14 of 14 items
   bench      PASS    12 runs, 2.0 samples a clock, latency 6, update 8,815 cycles
   coverage   PASS    100% of lines, 100% of branches, 4 of 677 points excluded
   mutants    PASS    28 of 30 drawn (93.3%), 18 of 20 control (90.0%), 15 set
                      aside by rule
   =========  ======  ===========================================================

Four mutants survive, and none changes a port in a sequence that the
specification allows.

.. table:: Surviving mutants

   ==========================================  ===================================================
   Mutant                                      Why no port shows it
   ==========================================  ===================================================
   clock_gate.sv:12, test enable of the        The gate passes every edge, and the set's enable
   statistics set 0 gate stuck at 1            pin still decides each access, so only power
                                               changes
   stats_memory.sv:14, bit 50 of a set 1       A normalized cross part keeps 31 bits, and bit 50
   write stuck at 0                            lies above them for every D below 2^53
   solver.sv:522 and 523, real part also       The pair is written from the old real part on that
   loaded on the imaginary step                same edge, and the real part is reloaded before its
                                               next use
   ==========================================  ===================================================

The two survivors of run 03 in lines that this RTL changed (the capture's
buffer select on abort and the reset value of the held COMMIT_EN) are no
longer drawn.
