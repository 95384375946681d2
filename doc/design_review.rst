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
