==============================
Santolina-QEC Design Review
==============================

1. Scope
========

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
was shown with a failing case. The plan was then fixed as stated, and the
last column names the testbench run or implementation run that covers the
finding.

2. Findings
===========

The findings are listed below with their failing case, severity, fix and
cover.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset while receive is disabled reaches no FIR register,
       because the FIR gate is closed, so sample_out_valid is unknown after
       reset. Idle capture, engine and solver counters miss a reset the
       same way.
     - high
     - Every unit gate enable includes the internal core reset, which lasts
       at least four cycles (plan, sections 10.2 and 10.3).
     - Bench run reset_core (core reset with receive disabled) and the
       four-state reset simulation started with receive disabled.
   * - R2
     - Receive falls while samples arrive every clock. The FIR gate closes
       with six valid stages, so one word is held valid for the whole
       transmit slot and five stale words leave on re-enable.
     - high
     - Stage 0 forces valid low while receive is disabled, and the FIR
       gate stays open until the pipeline has drained (plan, section
       10.4).
     - Bench run rx_toggle (valid falls within the latency, no repeated
       word, constant latency after re-enable).
   * - R3
     - Receive falls during a solve. The shadow writes and the commit meet
       a stopped clock, while the solver reports the update done.
     - high
     - The taps have a gate of their own, opened by receive, a shadow
       write, the commit or reset. A solve already started completes and
       commits (plan, sections 10.2 and 10.4).
     - Bench run rx_toggle (disable during a solve, then read the taps).
   * - R4
     - A statistics set is written by the engine and read by the solver
       under different unit gates, so one of them sees a stopped clock.
       Matrix load and coefficient readback with the solver idle fail the
       same way.
     - high
     - Each SRAM has its own gate, opened by the chip enable of whichever
       user accesses it (plan, section 11).
     - Bench run memories (matrix load and readback with receive, sweep
       and solve idle).
   * - R5
     - After an odd number of transfers the request toggle and its core
       copy are both 1. A core reset alone clears the copy, so the core
       sees a phantom request and the next access is answered before it
       runs. A cfg reset alone after a start makes the core start an
       update nobody asked for.
     - high
     - Each internal reset reaches the other domain as a level. While
       either is asserted both ends of every toggle pair are cleared, and
       an access pending across a core reset completes with SLVERR (plan,
       section 10.3).
     - Bench runs reset_core and reset_cfg (each reset alone after an odd
       number of events, in mid-traffic, with an access in the first cycle
       after it ends).
   * - R6
     - The stock fakeram models OR new data into the old word, so block 2
       written over block 0 corrupts band 2 onward and X never clears.
     - high
     - Plain-overwrite models for all four macro types with the macros' pin
       names (sim/sram).
     - Bench run multiblock (blocks overwrite earlier blocks, two matrices)
       compared with the reference model.
   * - R7
     - A coefficient is read as two words, and a set can complete between
       them, so the pair mixes two sets.
     - medium
     - Reading COEF_RE latches the whole entry, COEF_IM returns the held
       half, and SET_COUNT lets software detect a flip during a full
       readback (interface, section 4.7).
     - Bench run memories (readback across set flips in loop mode).
   * - R8
     - With fewer than 32 bands the multiply reads coefficients that were
       never written.
     - medium
     - The solver writes zero for every band at or above the band count
       and takes the multiply only over written bands (plan, sections 8.2
       and 8.4).
     - Bench run bands1 (one band from reset and after a 32-band update).
   * - R9
     - Stacking both statistics sets and the matrix in the west column
       leaves about 16 um of a 102 um column for the input pins, the input
       register and the delay line.
     - medium
     - The six macros stand in one row along the north edge in data-flow
       order, with the FIR band below them (plan, section 12.2).
     - First placement run and the floorplan check in CI.
   * - R10
     - The first outline gives 51.4% utilization rather than 53%, and the
       scan swap moves it by 2.3 points more.
     - medium
     - The core is sized from the scan-replaced cell area plus the macros,
       over 0.53, on the row and site grid (plan, section 12.1).
     - Utilization of the first placement run and the floorplan check in
       CI.

3. Second Review
================

A second review of the plan gave the cases below. Each was tested on the
design as it then stood; the first two failed and were fixed, the third
was fixed in the constraints, and the last two held.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Receive is disabled in the sixth sweep of an update with averaging
       3 and 32 bands. The update was abandoned, so a = 7 needs 1.05 ms of
       unbroken reception, which 0.5 ms TDD receive slots never give, and
       the taps never update.
     - high
     - A disable parks the update. Completed blocks are still integrated
       and written, the block being captured is discarded, and on
       re-enable the update resumes at that band with a block from the next
       64-word boundary (plan, section 10.4).
     - Bench runs rx_gap (two receive gaps in averaged updates, compared
       with the reference model) and rx_toggle (parking, a dropped START,
       a cfg reset while parked, a core reset ending a parked update).
   * - R12
     - In loop mode the next update was captured while the solver still
       worked on the last one, so with a full step it measured the error
       that the pending commit removes and corrected it twice.
     - high
     - Updates run one at a time. The next start waits for the end of the
       update, and its first block holds only words filtered with the
       committed taps (plan, section 7).
     - Bench runs loop_commit (two loop updates with a full step, compared
       with the reference model) and memories (no capture beside a solve,
       START during a solve dropped).
   * - R13
     - The two clock pins are reached over separate routes on the chip, so
       a transfer between clk_cfg and clk_core that closes with zero hold
       slack inside the macro fails by the skew between the pins, which
       the macro's Liberty model cannot show.
     - medium
     - Every transfer between the clocks carries 50 ps of pin skew on top
       of the uncertainty, in setup and hold, and the integration notes give
       50 ps as the chip's limit (plan, section 10.1).
     - Timing sign-off in func and shift mode at every corner.
   * - R14
     - An AXI read of the matrix or the coefficients arrives in the middle
       of the solver's multiply, with no rule for who gets the memory.
     - medium
     - Already in the design. The solver has priority for the whole solve
       and the access waits for its end, at most 300 clk_core cycles. The
       interface specification now states the wait and the coefficient
       read's outcome (interface, sections 3 and 5).
     - Bench run solve_access (matrix write, matrix read and coefficient
       read in a solve, with their waits).
   * - R15
     - The band count or the step is written between a measurement and its
       solve, or a cfg reset arrives during the multiply, so the solve mixes
       old and new settings.
     - medium
     - Already in the design. B, a, s and COMMIT_EN are taken when an
       update starts and held to its end (plan, section 7).
     - Bench run config_hold (CONFIG and COMMIT_EN writes during the
       capture and the solve, and a cfg reset alone during a solve,
       compared with the reference model).
