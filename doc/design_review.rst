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

4. Review of the Signed-off Design
==================================

A review of the signed-off design and its records (runs, record 09) gave
the cases below. R16 to R22 were tested against the RTL of that run, and
R23 was found by reading the RTL and then tested. R16, R19 and R23 failed
and were fixed, R17 and R18 held, and R20 to R22 concern the testbench and
its coverage.

.. list-table:: Findings on the signed-off design
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - CMD is written with COMMIT and START together. The update started
       one clock after the software commit, so a block that began within
       4 clocks of it held up to 4 words filtered with the earlier taps.
     - high
     - The START is held in the register block until the first word that
       the capture can take entered FIR stage 0 on the commit edge, as
       after the solver's commit (plan, section 7).
     - Bench run loop_commit, case commit_start (the combined write timed
       to switch the taps 1 to 4 words after a block boundary, compared
       with the reference model). It failed on the earlier RTL.
   * - R17
     - A START written in the 3 clocks after a solve ends is dropped while
       STATUS already reads idle.
     - medium
     - STATUS.UPDATE now stays set through those clocks, so software that
       reads idle can always start (interface, sections 4.3 and 4.4).
       Software that reads STATUS first could not reach the window before,
       because a START needs about 12 clocks to cross.
     - Bench run axi_errors (START on the first idle STATUS read and
       blind after COMMIT, swept one clk_cfg cycle at a time over the end
       of a solve; each accepted START gives one update). It passed on both
       RTLs.
   * - R18
     - In loop mode the next start may come arbitrarily late and the bench
       did not notice.
     - low
     - None needed in the design.
     - Bench run loop_commit checks that the first block starts at the
       first 64-word boundary at or after the first word with the new
       taps, at most 69 clk_core cycles after the commit.
   * - R19
     - STATUS, UPDATE_COUNT and SET_COUNT are read during a core reset. The
       interface specification answered every core access in a core reset
       with SLVERR, while the RTL answered these three with OKAY, and in the
       first clock of the reset STATUS read 0xC with the old SET_VALID.
     - medium
     - The three are cfg registers, read with OKAY at any time. During a
       core reset STATUS reads 0x4 and the counts read 0 (interface,
       sections 3.1 and 4.4).
     - Bench run reset_core (reads in the reset, at its first edge and in
       the first cycle after it). It failed on the earlier RTL.
   * - R20
     - The coverage exclusion for the register block matched three lines,
       one of them the live default that carries matrix and coefficient
       accesses to CORE_MEMORY_WAIT.
     - low
     - The two state-machine defaults are excluded by their own text; their
       codes come only from a scan load or an upset and return to idle. The
       live default stays counted.
     - Coverage in signoff (the live default is reached by memories,
       axi_errors and rx_toggle).
   * - R21
     - The test enable of a statistics set's clock gate stuck at 1 survives
       every bench run.
     - low
     - None in the design. The gate's output clock runs while the SRAM is
       not selected, which changes power only. The sign-off's design check
       refuses a bench that reaches into the design's hierarchy, so an
       assertion on the gate's output cannot stand in the bench.
     - Open. Argued in runs, record 10.
   * - R22
     - Bit 50 of a statistics write stuck at 0 survives every bench run.
     - low
     - None needed. With 12-bit samples the accumulated value stays below
       2^49.7, so bit 50 is never set.
     - The reference model checks the range of every accumulated value in
       its statistics step.
   * - R23
     - With CTRL.LOOP set, a COMMIT written alone that reached the core in
       the one idle clock between two loop updates was answered OKAY. The
       next loop update then took its first block from the 64-word boundary
       before the first new-tap word, which held up to 6 words filtered with
       the earlier taps.
     - low
     - TAP and CMD.COMMIT writes are also refused with SLVERR in the clock
       in which the engine starts an update (interface, section 4.3). The
       engine's running flag now covers that clock, so in loop mode a
       COMMIT written alone never reaches an idle engine. Software clears
       LOOP and waits for an idle STATUS before it commits.
     - Bench run loop_commit, case commit_window. A COMMIT alone is swept
       one clk_cfg cycle at a time, in both clk_cfg phases of the stream,
       over the end of a loop update as UPDATE_COUNT shows it, less the
       write delay, with 4 cycles of margin on each side. In the sign-off
       bench run that is 324 to 341 clk_core cycles after the last word of
       the update. Every COMMIT must be answered SLVERR and leave the taps
       unchanged. It failed on the earlier RTL, where the COMMIT at 335
       cycles was answered OKAY. Repeated with the boundary 1 to 6 words
       before the first new-tap word, the next update then matched the
       reference model's result for a first block at that boundary.
       A second sweep writes a new TAP_0 value at the same offsets and
       requires SLVERR and unchanged shadow taps (read back through a commit
       after the loop update), which the earlier RTL failed with an OKAY at
       335 cycles. Each of the other TAP registers is written under the
       same checks at 334 to 337 cycles, the offset taken on the earlier RTL
       and its neighbours in both phases, and each was answered OKAY at 335
       on the earlier RTL.

5. Review of Release 1.4's Scan and Clock Tree
==============================================

Release 1.4's changes to the plan (sections 10.5, 14, 15 and 16.6) and to
the clock tree stage of the flow were reviewed against the requirements
and the architecture. The cases were tested on two trial builds up to
global routing and on release 1.3's databases, at SS or FF with placement
estimates unless stated. The first trial ran the clock tree script before
its SRAM branch moves and late-branch step were added, and the second ran
it as committed. The hold table of section 15 and the clock power table
of section 14 were reproduced exactly on release 1.3. R30 and R31 held,
and the rest failed or cannot yet be verified.

.. list-table:: Findings on release 1.4's scan and clock tree
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - A hop between leaves does not always capture on the earlier branch. The
       walk ends each branch on its earliest sub-branch and starts the next
       branch on its latest, so the hop at the junction can capture late. On
       the second trial 168 of the 658 hops between leaves capture later than
       they launch, by up to 23.4 ps at SS. At global routing the scan hops
       took 172 hold buffers (2,276 in release 1.3), 116 of them on hops
       between leaves.
     - medium
     - The plan (section 10.5) now states that the hop between two branches
       can capture later. A walk of the leaves by arrival alone, which would
       remove those hops, would lengthen the scan wire further and was not
       tried for release 1.4. Open.
     - ``scripts/hold_cause.tcl`` in ``make signoff`` counts the hold buffers
       of the scan hops (record 21). Nothing checks the order itself.
   * - R25
     - The clk_core segment after the lockup latch starts on the latest branch.
       Its first flip-flop arrives at 313.2 ps against a mean of 305.8 ps, so
       the hop after the latch captures late. The flow's loop stopped at its
       cap of 10 buffers with 19.5 ps of slack against its 35 ps aim, and
       nothing reports the shortfall. At global routing the hop has 0.9 ps of
       slack (9.6 ps in release 1.3 at the same stage, 23.9 ps at its
       sign-off), below the 15 ps margin, and the repair there added no buffer
       to it. No clk_core flip-flop can come before the latch. Chain 6 holds
       its 202 clk_cfg flip-flops, the latch and 201 clk_core flip-flops.
     - medium
     - The plan (section 14) now gives the cap and the slack at which both
       releases stopped. Starting the segment after the latch at its earliest
       leaf and a warning at the cap were not made for release 1.4, since its
       tree was already built. Open.
     - Sign-off hold at FF in func mode, and the plan's 15 ps margin in the
       run record. ``scripts/hold_cause.tcl`` reports the hop after the latch
       on its own row.
   * - R26
     - Nothing in CI sees the reordered chains. ``scripts/check_floorplan.py``
       reads the placed database, which is built before the clock tree, and CI
       stops at global placement. The reorder carries on silently when it finds
       no synchronizer first stages in the stitch report. On the trials every
       chain keeps its flip-flops (402 or 403), and both first stages keep
       their second stage behind them. ``scripts/scan_flush.py`` still takes
       the right lengths from the stitch report.
     - low
     - Open. The reorder should fail when the stitch report lists no first
       stages, and a check should hold the clock tree database to the stitch
       (chains, members, lengths, latch position, first stages).
     - The scan flush in ``make signoff`` covers lengths and shifting through
       every chain of the final netlist, and the floorplan check the 16
       stitched chains. Nothing covers the rest yet.
   * - R27
     - Each chain now starts and ends wherever the walk of the tree does. On
       the second trial the last flip-flop lies up to 226.2 um from its
       scan_out buffer (chain 15). The repair at global routing found 22 slew
       violations and added 52 buffers (2 and 4 in release 1.3). 39 of those
       buffers sit on the nets after the last flip-flops of 11 chains and after
       5 scan_in buffers.
     - low
     - The plan (section 10.5) now states the long port hops and their repair
       buffers. Ordering the ends by the ports was not tried.
     - Sign-off's slew and capacitance checks.
   * - R28
     - The SRAM clock pins do not lead the mean by 10 ps. On the first trial 5
       delay buffers came out, and four pins (both coefficient clocks, the
       matrix and capture buffer 1) still arrived 2.6 to 13.9 ps after the mean
       of 306.9 ps while three led by 17.6 to 20.6 ps. A buffer shared by
       several pins stays once its earliest pin is no more than 5 ps after the
       target. That test is made before a removal, so a pin can end one buffer
       (17 to 25 ps) under the target. On the second trial 5 moves up followed,
       two of them on the coefficient read clock where the plan says one
       buffer, and the leads are 10.4 to 20.3 ps.
     - medium
     - Done. The plan (section 14) gives the window that the flow allows
       (about 5 to 35 ps ahead at SS on the flow's estimate), the moves as the
       code makes them and the leads after the tree.
     - Log line FLW-0947 of the flow. Nothing checks the result (R29).
   * - R29
     - ``scripts/clock_tree.tcl`` cannot see the lead. On the second trial the
       registers span 261.8 to 364.3 ps, so any SRAM pin whose arrivals lie
       within 231.8 to 394.3 ps passes, from about 74 ps ahead of the mean to
       88 ps behind it. The lead is set once, on the flow's clock wire
       estimate. With the platform's estimate the first trial's pins shift by 8
       to 11 ps against the register mean, six earlier and one later. Routing
       and the SI_CLK reroute move them again (by up to 21.5 ps between
       coupling factors 0 and 2 in release 1.3). Nothing measures the lead
       afterwards.
     - medium
     - ``scripts/clock_tree.tcl`` now reports each SRAM pin's lead against the
       registers' mean late arrival, without a bar. On release 1.3's final
       database the leads are -38.4 to +9.1 ps. A check of the lead was not
       added, since sign-off's hold and setup at the SRAM pins judge what the
       lead is for.
     - ``scripts/clock_tree.tcl`` in ``make signoff`` on the release, with
       the flow's extraction (record 21).
   * - R30
     - The SRAM lead against the paths it shortens. On the second trial at
       global routing the worst register to SRAM setup slack is 402.1 ps at SS
       (388.2 ps in release 1.3) and the worst SRAM to register hold slack
       152.0 ps at FF (158.0 ps). The worst setup slack on an SRAM gate's
       enable is 328.3 ps, on the matrix gate that moved up (344.1 ps). The
       hold buffers at SRAM inputs fell from 884 to 551. It held.
     - none
     - None needed. The plan's "about 190 ps" (section 14) is 158 ps at release
       1.3's worst endpoint at global routing.
     - Sign-off setup and hold at every corner, and the clock gating checks.
   * - R31
     - Idle toggling. The committed steps were also run on the first trial's
       tree, which was not written back, and gave the second trial's SRAM
       arrivals and removals. They left the clock gates on the path of all
       6,441 clock sinks as they were. Each leaf lies below a single gate, so
       the larger leaves mix no gated sinks with free-running ones. The cells
       removed or moved lie above the SRAM gates, so idle power can only fall.
       Full load falls further. At release 1.3's 1.501 mW idle with about 2 mW
       less at full load, the ratio would rise from 9.2% to about 10.4% against
       the 15% limit. It held (no power run).
     - low
     - None needed.
     - ``scripts/idle_power.sh`` in ``make signoff``.
   * - R32
     - The longer leaves and scan wires add coupling that no run has measured.
       At global routing there are 180 leaves (447 in release 1.3) with 27.5
       sinks on average (11.8), and the mean half-perimeter of a leaf net is
       24.6 um (11.5 um). The 2.4 fF SI_CLK threshold comes from release 1.2's
       trunks, and in release 1.3, 28 clock nets crossed it. More leaves will
       cross it now. The scan wire, 80% longer at 27.0 mm with hops of up to
       226 um, lies on functional QN nets. In the window those hops lose their
       coupling as early paths.
     - medium
     - Derived again on release 1.4's flow database with the flow's
       extraction before the ECO: the ruled net that couples most to data is
       clknet_0_clk_fir at 2.37 fF, so the 2.4 fF threshold stands. The
       window leaves hold at FF at -32.4 ps at 122 endpoints, the worst on
       the long scan_in port hops (scan_chain_2_in, 20.8 fF), so the ECO is
       run again on it.
     - The crosstalk bound on the release in ``make signoff`` (record 21).
   * - R33
     - The plan (section 16.6) holds the ECO to "the same kind of change", but
       its goals (174 cells added, 2,343 nets routed again) come from release
       1.2's 87 endpoints and 1,961 coupled nets. ``make signoff`` also
       requires the crosstalk bound to fail on the flow's database before the
       ECO. With the SRAM lead (70 of release 1.2's 87 endpoints were SRAM
       inputs), release 1.4's database may pass, and that verdict would then
       fail.
     - medium
     - The flow's database fails the bound (R32), so ``make signoff`` keeps
       requiring that. The cells goal is derived again from release 1.4's
       118 endpoints (at most 236 cells), and the nets goal from its 95
       ruled clock nets and 6,671 coupled data nets (record 22).
     - signoff's goals check and the crosstalk bound on both databases in
       ``make signoff`` (record 21).
   * - R34
     - The clock tree script also removes delay buffers from late register
       branches (log line FLW-0948), which the plan (section 14) does not
       describe. Its bound is tested only before a removal. On the second trial
       it removed 3 buffers. Run on the first trial's tree (R31), it moved 413
       registers, the taps among them, one buffer earlier.
     - medium
     - The plan (section 14) now describes the step and how early a branch
       can end. Its effect on hold is in the hold buffers that the run counts.
     - ``scripts/hold_cause.tcl`` and ``scripts/clock_tree.tcl`` in ``make
       signoff`` (record 21).
