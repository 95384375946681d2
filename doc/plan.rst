=====================================
Santolina-QEC Design Specification
=====================================

1. Design
=========

Santolina-QEC corrects the quadrature error of one receive path of a
wideband direct-conversion transceiver. Samples from the decimator pass
through a widely-linear polyphase FIR and leave with a constant latency of
six cycles. In the background, blocks of corrected samples are captured, the
image correlation is measured in up to 32 sub-band pairs, per-band image
coefficients are solved, and a tap correction is applied to the FIR. The
chip places four copies, one for each receive path.

The block is one flat ASAP7 hard macro, top module and sign-off level
``santolina``, at 1.0 GHz (clk_core) with a 500 MHz configuration clock
(clk_cfg). It holds about 50,000 standard cells (estimate) and six SRAM
macros. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also
at FF.

The tap count N is the parameter ``TAPS`` in ``rtl/qec_pkg.sv``. It was
planned at 3 and may lie within 2 to 4. The first synthesis gave 43,078
cells at N = 3 and 47,819 at N = 4, so N is set to 4, the value nearest
50,000 (runs, record of the tap-count trial). Every figure below that
depends on N is given for N = 4.

The targets are listed below. They hold on the routed design at SS,
0.63 V, 100 C with 5% OCV, and hold also at FF.

.. table:: Targets

   ==============================  ==============================================
   Item                            Target
   ==============================  ==============================================
   clk_core                        1.0 GHz
   clk_cfg                         500 MHz, synchronous with clk_core
   Scan shift                      100 MHz on both clock ports
   Uncertainty                     30 ps setup, 8 ps hold
   Sample input delay              400 ps (decimator at the west edge)
   Sample output delay             450 ps (channelizer to the east)
   AXI4-Lite input and output      1,000 ps
   Throughput                      2 samples a clock
   Latency                         8 cycles or fewer, constant (6 by design)
   Sweep and tap update            256 x bands + 800 cycles
   Outline                         rectangle 1.5:1, 53% starting utilization
   Layers                          signals M1 to M7, power M8 and M9
   Static IR drop                  3% per rail
   Vt mix                          LVT unrestricted, SLVT at most 35% of cells
   Idle power                      standard-cell power at most 15% of full load
   ==============================  ==============================================

Idle means receive disabled during the TDD transmit slots, with the engine
parked and clk_cfg running.

2. Units
========

The units below are instantiated once in the top. Memories, clock gates and
synchronizers sit behind wrappers of their own.

.. table:: Units

   ============  ===========  =====================  ==================================================
   Unit          Instance     Clock                  Function
   ============  ===========  =====================  ==================================================
   FIR           u_fir        clk_core, FIR gate     Delay line, N active and N shadow taps, products,
                                                     rounding and saturation, output word index
   Capture       u_capture    clk_core, sweep gate   Ping-pong block writes into two capture buffers
   Engine        u_engine     clk_core, sweep gate   Update control, twiddle table, rotators, bin
                                                     integrators, product unit, statistics sets
   Solver        u_solver     clk_core, solve gate   Reciprocal, coefficients, matrix multiply,
                                                     tap update, matrix and coefficient memories
   Registers     u_regs       clk_cfg and clk_core   AXI4-Lite slave, register file, transfers to
                                                     the core domain
   Clocking      u_clocking   both                   Unit and SRAM clock gates, reset synchronizers,
                                                     always-on enable logic
   ============  ===========  =====================  ==================================================

3. Number Formats
=================

3.1 Samples
-----------

A sample word on sample_in_data and sample_out_data carries two complex
samples. Sample 0 is the earlier one. Every field is 12-bit two's complement.

.. table:: Sample word

   =======  =====
   Bits     Field
   =======  =====
   11:0     I0
   23:12    Q0
   35:24    I1
   47:36    Q1
   =======  =====

The stream index counts samples, so word m carries x[2m] and x[2m+1], with
x = I + jQ.

3.2 Taps
--------

Tap w_k (k < N) is complex with 10-bit two's-complement parts W_k.re and
W_k.im, and stands for w_k = W_k / 1024, a range of -0.5 to +0.499.

3.3 Other formats
-----------------

The formats below are fixed by the reference model (``model/qec_model.py``)
and by the sections that follow.

.. table:: Internal formats

   =====================  =============================  ==========================
   Quantity               Width                          Scale
   =====================  =============================  ==========================
   Twiddle part           12-bit signed                  1024 = 1.0
   Rotated sample part    15-bit signed                  sample x twiddle / 512
   Bin integrator         22-bit signed, saturating      sum of rotated samples
   Statistics entry       64-bit signed                  integer products
   Coefficient part       32-bit signed                  2^30 = 1.0
   Matrix entry           16-bit signed                  2^14 = 1.0
   Tap part               10-bit signed                  2^10 = 1.0
   =====================  =============================  ==========================

4. FIR
======

4.1 Function
------------

For every sample n the FIR computes

   y[n] = x[n] + sum over k < N of w_k conj(x[n - k])

for both samples of a word in the same clock. With W = Wr + jWi and
x = xr + jxi, the sums are formed exactly in integers:

   Sr = sum over k of (Wr_k xr[n-k] + Wi_k xi[n-k])

   Si = sum over k of (Wi_k xr[n-k] - Wr_k xi[n-k])

and the outputs are rounded half up and saturated to 12 bits:

   yr = sat12((1024 xr[n] + Sr + 512) >> 10)

   yi = sat12((1024 xi[n] + Si + 512) >> 10)

where >> is an arithmetic shift (floor) and sat12 clamps to -2048 and +2047.
Earlier samples are those of earlier valid words. A word with
sample_in_valid low is not a sample and does not move the delay line.

The delay line is cleared by a core reset and while receive is disabled, so
the first word after either sees zeros as its earlier samples.

4.2 Pipeline and latency
------------------------

The pipeline has six register stages, and every stage moves each clock,
so the latency is constant at 6 cycles. A word sampled at the input pins on
rising edge t is presented on the output pins after rising edge t + 5 and is
sampled by the channelizer on edge t + 6. The requirement allows 8 cycles,
and the two spare cycles are kept for wire transport to the east edge.

.. table:: FIR pipeline

   =====  ===============================================================
   Stage  Work
   =====  ===============================================================
   0      Input register at the west pins (valid forced low while
          receive is disabled or the core is in reset)
   1      Booth partial products of the current and earlier samples with
          the recoded active taps, each product reduced to a carry-save
          pair in three full-adder levels
   2      Carry-save reduction of the 2N product pairs of each output
          part with the aligned 1024 x[n] and the rounding constant
   3      Final carry-propagate add
   4      Saturation to 12 bits
   5      Output register at the east pins
   =====  ===============================================================

Each output part takes N products for each of its two terms, so the FIR
forms 2 x 2 x 2N = 32 real 12 x 10 products a clock at N = 4.

4.3 Taps and commit
-------------------

The FIR holds N active and N shadow taps. The active taps are kept in
recoded (radix-4 Booth) form beside their plain value. The solver, or
software through the TAP registers, writes the shadow taps one at a time.
A commit copies all shadow taps to the active taps in one clock, recoded
form included. Every word that enters stage 1 after the commit edge uses the
new taps in both phases, and every word before it uses the old taps in both
phases, so no output word mixes two tap sets.

4.4 Output word index
---------------------

The FIR counts valid output words from 0 after each core reset and passes
the low six bits of the count with each word to the capture. The count is
the output word index used in section 5.

5. Capture
==========

A capture block is 256 consecutive valid output words, 512 samples, written
into one capture buffer (fakeram_256x64) at addresses 0 to 255. A buffer
word holds the sample word in bits 47:0 and zero in bits 63:48.

An update captures B x 2^a blocks, where B is the band count and 2^a the
averaging factor (section 7). The first block starts at the first output
word whose index is a multiple of 64 and that reaches the capture after the
engine has taken the start. The later blocks follow without gaps in the
word index, so block j of the update holds words W0 + 256 j to
W0 + 256 j + 255. The alignment to 64 words lets a testbench predict W0
exactly, because the start reaches the engine at most 12 clk_core cycles
after the write of CMD.START is accepted (the later of the AW and W
handshakes), and costs at most 63 cycles of the update budget.

Blocks go to buffer 0 and buffer 1 in turn, starting with buffer 0 for each
update. The engine starts reading a full buffer on the clock after its last
word is written and reads one word a clock. Capture writes at most one word
a clock, so it returns to that buffer no earlier than 256 clocks later, one
clock after the engine's last read. The two never access one buffer in the
same clock. Gaps in sample_in_valid only slow the capture.

6. Correlation Engine
=====================

6.1 Twiddles
------------

The twiddle table holds a quarter wave

   Q[m] = floor(1024 sin(2 pi m / 512) + 0.5),   m = 0 to 128

and gives, for a phase index p from 0 to 511 with quadrant q = p >> 7 and
r = p & 127,

   S[p] = Q[r], Q[128 - r], -Q[r], -Q[128 - r] for q = 0, 1, 2, 3

   C[p] = S[(p + 128) mod 512]

6.2 Rotation and integration
----------------------------

Band k (k < B) uses block k of a sweep and the bin b = 8k + 4 of a 512-point
grid. For sample n of the block (n = 0 to 511, two a clock) the phase index
is p = (b n) mod 512 and the twiddle is t = tr + j ti with tr = C[p] and
ti = -S[p]. Four real products serve both directions:

   A = xr tr,  B = xi ti,  C = xr ti,  D = xi tr

and the rotated parts are

   plus bin (x t):         P.re = A - B,  P.im = C + D

   minus bin (x conj(t)):  M.re = A + B,  M.im = D - C

each rounded half up as rnd(v) = (v + 256) >> 9. The four bin integrators
(plus real and imaginary, minus real and imaginary) start at zero with each
block. On each clock every integrator adds the rounded parts of both samples
of the word and saturates once:

   acc = sat22(acc + rnd(v[2i]) + rnd(v[2i + 1]))

where sat22 clamps to -2^21 and 2^21 - 1. This add and saturation sit in one
clock and are not pipelined, because the next word needs the result. After
the block, X+ = a + jb is the plus integrator pair and X- = c + jd the minus
pair.

6.3 Products and statistics
---------------------------

One shared 22 x 22 multiplier forms eight products over eight clocks, and
the four statistics of the band are

   cross.re = a c - b d,   cross.im = a d + b c,   P+ = a^2 + b^2,
   P- = c^2 + d^2

They are written to the filling statistics set at addresses 4k, 4k + 1,
4k + 2 and 4k + 3, in that order, as 64-bit two's-complement values. The
first sweep of an update writes them, and each later sweep of the same
update reads the entry and writes the sum (read-modify-write). The sums stay
below 2^51 in magnitude, so no entry overflows.

The products and statistics writes of band k overlap the integration of
band k + 1, which starts on the next block.

6.4 Statistics sets and swap
----------------------------

Two statistics sets (fakeram7_128x64 each) are double-buffered. The engine
fills one while the solver reads the other. When the last band of the last
sweep of an update has been written, the sets swap and the solver starts on
the completed set. Updates run one at a time (section 7), so the solver is
always idle at the swap: the sets never swap while the solver is busy, and a
solve never restarts. A parked update (section 10.4) keeps its partial
statistics in the filling set and swaps only once its last band of its last
sweep is written.

7. Update Control
=================

An update is one group of 2^a sweeps of B bands each, followed by a solve
and, when enabled, a tap commit. B (1 to 32), a (0 to 7), the step s (0 to
15) and COMMIT_EN are taken from the registers when the update starts and
held until it ends, parked time included (section 10.4), so a register
write during an update takes effect with the next one.

An update runs from its start to its end: all 32 coefficient entries
written and, with COMMIT_EN, the new taps committed. The engine is busy for
that whole time (capture, integration, any parked time, swap and solve) and
for the settling clocks below. An update starts when CMD.START is written,
or at once when CTRL.LOOP is 1, in both cases only while receive is enabled
and the engine is idle. A start written while the engine is busy or receive
is disabled is dropped. This includes a start during the solve and a start
while the update is parked. In loop mode the next update starts only after
the previous one has ended.

The first block of the next update holds only output words that were
filtered with the committed taps. The solve ends with the later of its
commit edge (the edge on which the FIR's active taps take the new values)
and its last coefficient write. solve_active falls one clock after that
edge, and the engine stays busy for three clocks more, so it is idle again
no earlier than 4 clocks after the commit edge (exactly 4 at 32 bands). A
start in the next clock reaches the capture 5 clocks after the commit edge,
and the first word the capture can take is captured 6 clocks (the FIR
latency) after it. That word entered FIR stage 0 on the commit edge, so it
enters stage 1 after the commit and uses the new taps (section 4.3). The
64-word alignment of section 5 then applies. With COMMIT_EN clear the same
clocks follow the last coefficient write. The three settling clocks read as
STATUS.UPDATE, so STATUS shows an update for as long as the engine is busy.

A commit by software (CMD.COMMIT) follows the same rule. A START written
in the same CMD write is held in the register block, so that it reaches the
capture 5 clocks after the commit edge, as the earliest start after a
solver commit does, and its first captured word also entered FIR stage 0
on the commit edge. The hold makes that START reach the engine 4 clocks
later than the bound of section 5, and the write is answered after it. A
START in a later write reaches the capture at least 10 clocks after the
commit edge because of the AXI round trip, so it needs no hold. A COMMIT
is refused while an update runs and in the clock in which the engine
starts one (interface, section 4.3), since the taps would then switch one
clock after the capture is armed. In loop mode that clock follows every
update, so software clears CTRL.LOOP before it commits taps.

A loop update that captured its next group while the solver still worked on
the last one would measure the error that the pending commit is about to
remove, and with a full step the loop would overcorrect (e, then -e).

8. Solver
=========

8.1 Coefficients
----------------

For each band k < B the solver reads cross.re, cross.im, P+ and P- from the
completed set and forms D = P+ + P-, an unsigned value below 2^53. For
D = 0 the coefficient is c_k = 0. Otherwise the shared reciprocal works as
follows, all in unsigned integers:

#. e is the index of the most significant one of D, so 2^e <= D < 2^(e+1).
#. The mantissa is m = D >> (e - 15) for e >= 15, else D << (15 - e), so
   2^15 <= m < 2^16.
#. The seed is r0 = SEED[(m >> 9) & 63], with
   SEED[i] = floor(2^31 / (2^15 + 512 i + 256)).
#. One Newton-Raphson step gives t = 2^32 - m r0 and r1 = (r0 t) >> 31.

Each cross part v is normalized to n(v) = v << (30 - e) for e <= 30, else
v >> (e - 30) (arithmetic), and the coefficient part, in units of 2^-30, is

   c = (-(n(v) r1) + 2^15) >> 16

which approximates -cross / D. Its magnitude stays below 2^31 because
the magnitude of cross is at most D / 2. For every band k from B to 31 the solver sets c_k = 0.

8.2 Coefficient memory
----------------------

The coefficient memory (fakeregfile_64x64) holds two sets of 32 entries.
Set s occupies addresses 32 s to 32 s + 31, and entry k holds c_k.re in bits
31:0 and c_k.im in bits 63:32. Updates write the sets alternately, starting
with set 0 after a core reset. Every update writes all 32 entries, zeros
included, so no later read sees an unwritten entry. SET_COUNT increments
when the last entry of a set is written, and readback uses set
(SET_COUNT - 1) mod 2.

8.3 Tap correction
------------------

The fitting matrix (fakeram7_256x32) holds 2N rows of 64 signed 16-bit
entries, two a word. Row r lies at words 32 r to 32 r + 31, and word 32 r + j
holds M[r][2j] in bits 15:0 and M[r][2j + 1] in bits 31:16. With
c_2k = c_k.re and c_2k+1 = c_k.im, the solver forms for each tap part
r < 2N

   acc_r = sum over j < 64 of M[r][j] c_j

exactly, then scales it by the step s with round half up,

   delta_r = (acc_r + 2^(33 + s)) >> (34 + s)

and adds it to the active tap with saturation to 10 bits. Part r = 2k is
W_k.re and r = 2k + 1 is W_k.im. The new taps are written to the shadow
taps and committed in one clock (section 4.3). With COMMIT_EN clear the
update ends after the coefficients and leaves the taps unchanged.
UPDATE_COUNT increments when an update ends.

8.4 Solver schedule
-------------------

The solver takes one band every 2N clocks. In that time it reads the four statistics of band k and the 2N matrix words
32 r + k, and its pipeline forms c_k and adds M[r][2k] c_k.re +
M[r][2k + 1] c_k.im to the 2N accumulators. Bands from B to 31 take one
clock each, for the zero write.

9. Update Budget
================

The sweep and tap update must take at most 256 B + 800 clk_core cycles,
8,992 at 32 bands. An update with averaging a takes at most
256 B 2^a + 800 cycles. The schedule below is derived for N = 4, B = 32 and
a = 0, from the START write to the commit. The testbench measures it.

.. table:: Update budget at 32 bands

   ===============================================  ======
   Step                                             Cycles
   ===============================================  ======
   START through the clock-domain transfer          12
   Wait for the 64-word boundary, worst case        63
   First block captured                             256
   32 bands, one block each, capture overlapped     8,192
   Last band's products and statistics writes       23
   Solver, 32 bands at 8 clocks, plus latency       276
   Tap update, shadow writes and commit             10
   Total, against 8,992                             8,832
   ===============================================  ======

Updates run one at a time (section 7), so the swap never waits for the
solver and the budget is unchanged. In loop mode at 32 bands the next
update is taken 5 cycles after the commit, without the clock-domain
transfer, and its first word is captured 6 to 69 cycles after the commit
(the wait for the 64-word boundary, with a valid word every clock). The loop
period is the update time from the capture of its first word to the commit
plus that wait.

The budget holds for an update with receive enabled throughout. Time parked
with receive disabled (section 10.4) adds to the time from START to commit,
and the resumed block waits again for a 64-word boundary.

The budget is specified for a START written alone. A START written together
with COMMIT is held for 4 clocks after the commit (section 7), and those
cycles add to the first step of the table, which gives 16 cycles there and
8,836 in all.

10. Clocks, Resets and Modes
============================

10.1 Clocks
-----------

The two clocks are listed below. clk_cfg is clk_core divided by two in the
chip's clock controller, with rising edges aligned at the pins, and the two
are timed as synchronous.

.. table:: Clocks

   ========  ========  =======  =======  =====================
   Clock     Port      func     shift    Domain
   ========  ========  =======  =======  =====================
   clk_core  clk_core  1.0 ns   10 ns    datapath, memories
   clk_cfg   clk_cfg   2.0 ns   10 ns    registers, AXI4-Lite
   ========  ========  =======  =======  =====================

Every transfer between the domains is a timed single-cycle path. The
chip routes the two clocks to the pins separately, so each transfer carries
50 ps of skew between the pins on top of the uncertainty, in both setup
and hold, and the integration notes give the same figure as the chip's
limit. Levels are held for at least two core cycles. Events cross as
toggles in both directions, so that neither side counts an event twice or
misses one.

10.2 Clock gates
----------------

Each unit branch has one clock gate (ICG cell behind ``qec_clock_gate``)
near the trunk. Every enable includes the core reset, through the gates'
own copy of it (section 10.3), so each register sees its reset. The enables
are listed below.

.. table:: Clock gate enables

   ===============  ====================================================
   Gate             Enable (each ORed with the core reset)
   ===============  ====================================================
   FIR              receive enabled in this or the last clock, or a
                    valid bit in the pipeline
   Taps             receive enabled, a shadow write or a commit
   Capture, engine  update running and not parked, a start, LOOP with
                    receive enabled, or a parked update with receive
                    enabled (sweep gate)
   Solver           solve active
   Capture buffers  capture writing or engine reading that buffer
   Statistics sets  engine or solver accessing that set
   Matrix           solver active or a pending register access
   Coefficients     read clock: a pending register access; write clock:
                    solver active
   ===============  ====================================================

The sweep gate stays open through the solve, because the engine is busy
until the update ends (section 7). A parked update (section 10.4) closes it,
and only the always-on enable logic watches RX_EN to open it again.

Register banks with a load enable get clock gates inferred in synthesis.
The test enable of every clock gate is scan_en. In idle (receive disabled,
engine parked, clk_cfg running) only the clock trunk, the always-on enable
logic and the clk_cfg domain toggle.

10.3 Resets
-----------

rst_core_n and rst_cfg_n are active low and may assert at any time. Each is
synchronized by two flip-flops on its own clock and stretched, so the
internal reset lasts at least four cycles of its clock. The cfg reset ends
between 3 and 5 cycles after the first edge that samples the pin high. The
core reset reaches the units through registered copies, which add one
clk_core cycle at both ends, so it ends between 4 and 6 cycles after that
edge. The first sample word taken is the one on the clk_core edge after the
core reset ends, and an AXI request that waits when the cfg reset ends is
taken on the second clk_cfg edge after it. Every flip-flop uses its
domain's internal reset synchronously. Each domain's internal reset
reaches the other domain as a timed level.

The core reset is distributed from one copy for each unit. A copy is a
flip-flop on clk_core that takes the output of the synchronizer (its second
stage, stretched), so every unit's reset starts from a register of its own
and no single net carries the reset across the macro. Before the copies,
one net reached every core flip-flop, through its own logic or through the
unit clock gates, and the worst setup path of the signed-off layout started
at the synchronizer (runs, record 09). The copies are listed below with the
flip-flops whose reset, data or enable logic each one reaches, counted on a
flat Yosys synthesis of the RTL (read_slang, synth -flatten, dfflibmap).

.. table:: Core reset copies

   =============  ================================================  =====
   Copy           Loads                                             Flops
   =============  ================================================  =====
   gate_reset     enables of the FIR, taps, sweep and solver        1
                  gates, always-on enable logic
   fir_reset      FIR pipeline, delay line and word index           180
   taps_reset     FIR shadow, active and recoded taps               232
   capture_reset  capture                                           28
   engine_reset   engine and product unit                           114
   solver_reset   solver, reciprocal and counts                     196
   regs_reset     register block, core side and the cfg side's      258
                  use of the core reset
   =============  ================================================  =====

Synthesized the same way without the copies, the synchronizer's output
drove 659 pins, which reached 1,006 flip-flops through their own logic and
5,326 more through the unit clock gates. It now drives the seven copies
only.
Both ends of the register block's toggle pairs and STATUS.CORE_RESET take
the same copy, so they see the reset in the same clocks. The SRAM wrappers
take no reset and need no copy. The copies carry a keep attribute, because
flat synthesis merges registers with equal inputs, and without it the seven
became one. The two synchronizer flip-flops on each reset pin are unchanged.
The copies are ordinary DFFHQN flip-flops, which the scan replacement and
stitching treat like any other, and the four-state reset simulation
(``scripts/reset_sim.sh``) passes on the netlist of the same synthesis.

The cfg reset keeps its single net. In the same synthesis it drives 225
pins, for the 202 clk_cfg flip-flops and the gating of the control levels,
about as many as the largest core copy.

A core reset alone returns every core register to its reset value: the FIR
pipeline (sample_out_valid low), delay line and taps (all zero), the
capture, engine and solver (idle), UPDATE_COUNT and SET_COUNT (zero) and the
output word index. SRAM contents are kept, and coefficient readback returns
zero until the next set is complete. The cfg registers keep their values.

A cfg reset alone returns CTRL, CONFIG and the readback holding register to
their reset values, so receive is disabled (section 10.4). The core keeps
its taps, counts and memories, and a solve already started completes.

While either internal reset is asserted, both ends of every toggle pair are
cleared and events in flight are dropped. No port accepts a transfer while
the logic behind it is in reset. Samples are dropped with sample_out_valid
low during a core reset. The AXI ready outputs stay low during a cfg reset.
An AXI access to a core resource during a core reset, or pending across
one, completes with SLVERR.

10.4 Receive disable and enable
-------------------------------

Clearing CTRL.RX_EN stops the FIR. Stage 0 forces valid low from the first
clk_core edge after the write's BVALID rises, so sample_out_valid falls
within 6 cycles and no word is repeated, and the FIR gate closes once the
pipeline is empty. The delay line is
cleared. The output word index is not reset by a receive disable. It counts
from 0 after each core reset only (section 4.4). Setting RX_EN again
restarts the FIR with the same latency.

An update in its capture or integration phase is parked, not abandoned:

#. With D the first edge on which stage 0 forces valid low, words sampled
   at the input pins up to edge D - 6 are captured, and the at most five
   sampled on edges D - 5 to D - 1 leave the FIR but are not captured.
   The block whose capture was in progress is discarded. Every block that
   was already completely captured is still integrated and its four
   statistics are written. The engine's clock stays enabled until the last
   statistics write of that block is done.
#. Then the capture and the engine park with the sweep gate closed, so idle
   power is unaffected. Sweep number, band number, capture buffer order, the
   partial statistics set and the update's B, a, s and COMMIT_EN are kept.
   STATUS.UPDATE stays 1.
#. When RX_EN is set again, the always-on enable logic opens the sweep gate
   and the update resumes. The discarded block is captured again, starting
   at the first output word whose index is a multiple of 64 and that reaches
   the capture after receive is enabled again (the same 64-word alignment as
   at a start). The capture waits until RX_EN has been high on five
   consecutive clocks, so a word received before the disable never starts
   it. The block goes to the capture buffer the discarded one used, and the
   later blocks follow without gaps in the word index. No band is counted
   twice and none is skipped, so the statistics equal those of an unbroken
   update whose blocks are those words.
#. If RX_EN is set again before the update has parked, the capture resumes
   in the same way while the engine finishes the completed blocks.
#. If the last block of the update was completely captured before the
   disable, nothing is parked, and the update integrates, swaps, solves and
   commits. A solve already started completes and commits whatever RX_EN
   does.
#. START while an update is parked is dropped, because the update is
   running. A core reset ends a parked update. A cfg reset clears CTRL.RX_EN
   and therefore parks the update like any disable.

With abandonment, an update of 2^a x B blocks would need 256 x B x 2^a
cycles of unbroken reception (1.05 ms at a = 7, B = 32), which 0.5 ms TDD
receive slots never give, so the taps would never update.

10.5 Modes
----------

The two modes are func (scan_en held at 0) and shift (scan_en held at 1,
100 MHz on both clock ports). Full scan uses 16 chains, from scan_in[k] to
scan_out[k]. The chains are filled by location after global placement
(``flow/scan_stitch.tcl``) and reordered along the clock tree once it is
built (``flow/scan_reorder.tcl``). Their lengths differ by one flip-flop
at most, and the 6,434 scan flip-flops give chains of 402 and 403. The
chains are listed below.

.. table:: Scan chains

   =======================  =====  ===========================  ============
   Chains                   Flops  Clock                        Lockup latch
   =======================  =====  ===========================  ============
   Clock bands, 14 chains   402    clk_core                     none
   Clock bands, 1 chain     403    clk_core                     none
   Mixed, 1 chain           403    clk_cfg (202), clk_core      one DLLx1
   =======================  =====  ===========================  ============

The clk_cfg flip-flops are too few for a chain of their own. They lead one
chain, and the clk_core flip-flops nearest to them complete it. A lockup
latch on the clk_cfg leaf, open while clk_cfg is low, sits where the clock
changes and adds no shift cycle. The other chains take horizontal bands of
equal count, numbered from south to north. The first stage of each reset
synchronizer is followed in its chain by its second stage, so no chain
ends on a first stage.

The scan flip-flop checks hold on SI whatever scan_en holds, so every hop
from one flip-flop's QN to the next SI is a hold path at FF in func as
well as in shift. A hop between two leaves of the tree carries the clock
derate of every cell below their common branch point, and in release 1.3,
whose chains ran in a serpentine across each band, such hops took 2,514 of
the 4,543 hold buffers (runs, record 21). The reorder therefore keeps each
chain's flip-flops, ports and lockup latch, and walks each clock segment
of the chain down the tree branch by branch, the branch with the later
mean clock arrival first, with the flip-flops of one leaf in nearest
neighbour order. Most hops then stay on one leaf, where the derate cancels.
A hop between two leaves of one branch captures on the earlier leaf, but
the hop from the end of one branch to the start of the next can capture
later, by up to about 23 ps at SS (168 of 658 such hops in release 1.4,
design review R24). The latch moves next to the last clk_cfg flip-flop of
its chain. Each chain now starts and ends wherever its walk of the tree
does, up to about 230 um from its scan ports, and the repair buffers those
port hops. The scan wire grows from 15 mm to about 27 mm, which the 10 ns
shift period absorbs.

The scan flip-flops have only a QN output, so a chain inverts once per
flip-flop, and scan_out[k] shows the bit shifted in L cycles earlier,
inverted when the chain length L is odd. A shift simulation of the final
netlist (``scripts/scan_flush.py``) checks every chain.

11. Unit Interfaces
===================

The signals between units are listed below. All are in the clk_core domain
except the register file's levels, which are clk_cfg registers read by the
core as timed single-cycle paths. rst is the internal core reset, active
high and synchronous.

.. table:: Signals between units

   =====================  ======  =======  ==========  ==========================================
   Signal                 Width   From     To          Meaning
   =====================  ======  =======  ==========  ==========================================
   rx_enable              1       regs     all         CTRL.RX_EN as a core-side level
   loop_enable            1       regs     engine      CTRL.LOOP
   commit_enable          1       regs     engine      CTRL.COMMIT_EN
   bands_m1               5       regs     engine      CONFIG.BANDS_M1
   average_log2           3       regs     engine      CONFIG.AVG_LOG2
   step                   4       regs     engine      CONFIG.STEP
   start                  1       regs     engine      CMD.START pulse, one clock
   word_valid             1       fir      capture     Output register valid
   word_data              48      fir      capture     Output register data
   word_index             6       fir      capture     Low bits of the output word index
   active_taps            20N     fir      solver,     {W.im, W.re} per tap, tap 0 lowest
                                           regs
   tap_write              1       solver   fir         Shadow tap write (ORed with regs' own)
   tap_index              2       solver   fir         Shadow tap number
   tap_value              20      solver   fir         {W.im, W.re}
   tap_commit             1       solver   fir         Commit pulse (ORed with regs' own)
   fir_busy               1       fir      clocking    A valid bit in the pipeline
   capture_start          1       engine   capture     Arm at the next 64-word boundary
   capture_blocks         12      engine   capture     Blocks to capture, B x 2^a
   capture_halt           1       engine   capture     Take no word, discard the block in progress
   block_done             1       capture  engine      Last word of a block written
   block_buffer           1       capture  engine      Buffer holding that block
   buffer_read            1       engine   capture     Capture buffer read enable
   buffer_select          1       engine   capture     Buffer to read
   buffer_address         8       engine   capture     Word to read
   buffer_data            64      capture  engine      Read data, one clock after the read
   update_active          1       engine   regs        STATUS.UPDATE
   update_running         1       engine   regs        Update from start to end, solve included
   update_parked          1       engine   clocking    Update parked (section 10.4)
   sweep_active           1       engine   clocking    Sweep gate enable
   solve_start            1       engine   solver      Completed set ready, one clock
   update_bands_m1        5       engine   solver      B - 1 of this update
   update_step            4       engine   solver      s of this update
   update_commit          1       engine   solver      COMMIT_EN of this update
   stats_read             1       solver   engine      Statistics read enable
   stats_address          7       solver   engine      Entry to read, completed set
   stats_data             64      engine   solver      Read data, one clock after the read
   solve_active           1       solver   clocking,   Solve gate enable, solve running
                                           engine
   set_count              16      solver   regs        SET_COUNT
   update_count           16      solver   regs        UPDATE_COUNT
   memory_request         1       regs     solver      Matrix or coefficient access, one clock
   memory_write           1       regs     solver      Write (matrix only)
   memory_coefficient     1       regs     solver      1 for the coefficient memory
   memory_address         8       regs     solver      Matrix word, or coefficient entry (5:0)
   memory_wdata           32      regs     solver      Write data
   matrix_rdata           32      solver   regs        Matrix SRAM output, clock after request
   coefficient_rdata      64      solver   regs        Coefficient SRAM output, clock after request
   =====================  ======  =======  ==========  ==========================================

The register side presents memory_request only in a clock in which
solve_active is low, and the SRAM takes it at the end of that clock. The
solver makes its first memory access in the clock after solve_start, when
solve_active is already high, so the two never meet. The solver routes the
request to the macro pins combinationally, because its own clock is gated
while it is idle.

Every unit has the input ``clk`` (its gated clock) and ``rst``. The SRAM
clocks and the request bits that open their gates are listed below. A
request bit is the macro's chip enable for that clock, formed from
registers, so the gate opens for exactly the edge that takes the access.

.. table:: SRAM clocks and gate requests

   ========  ====================  ===================  ============================
   Unit      Clock inputs          Request outputs      Macro instance
   ========  ====================  ===================  ============================
   capture   clk_buffer0           buffer0_request      u_capture.u_buffer0.u_ram
             clk_buffer1           buffer1_request      u_capture.u_buffer1.u_ram
   engine    clk_stats0            stats0_request       u_engine.u_stats0.u_ram
             clk_stats1            stats1_request       u_engine.u_stats1.u_ram
   solver    clk_matrix            matrix_request       u_solver.u_matrix.u_ram
             clk_coef_read         coef_read_request    u_solver.u_coef.u_ram (rclk)
             clk_coef_write        coef_write_request   u_solver.u_coef.u_ram (wclk)
   fir       clk_taps              (tap_write or
                                   tap_commit)
   ========  ====================  ===================  ============================

The unit gates open on the enables of section 10.2. The sweep gate also
opens on start and on LOOP with RX_EN, and the solver gate on solve_start,
so that an idle unit sees the event that wakes it.

12. Floorplan
=============

12.1 Outline
------------

The core is sized from the scan-replaced standard-cell area of the first
synthesis plus the 2,712 um2 of macros, over the 53% starting utilization,
with a width 1.5 times the height, snapped to the 0.27 um rows and 0.054 um
sites. The figures of the first synthesis and the resulting outline are
recorded in section 12.4.

.. table:: Macro areas

   ====================  =====  =================  ========
   Macro                 Count  Size (um)          Area um2
   ====================  =====  =================  ========
   fakeram_256x64        2      16.72 x 42.00      1,404.5
   fakeram7_128x64       2      16.72 x 21.60      722.3
   fakeregfile_64x64     1      8.36 x 28.00       234.1
   fakeram7_256x32       1      8.36 x 42.00       351.1
   Total                 6                         2,712.0
   ====================  =====  =================  ========

12.2 Placement of units and macros
----------------------------------

Samples flow west to east through the FIR band in the south half of the
core. The background loop runs along the north edge in the opposite
direction, so the six macros stand in one row there in data-flow order,
from west to east: matrix, solver logic, coefficients, both statistics
sets stacked, engine logic, capture buffer 0, capture logic, capture
buffer 1. The capture buffers face each other across the capture logic
above the output end of the FIR, so the capture bus never crosses the
multiplier array. Only the tap broadcast and the low-rate register traffic
cross the FIR band. The registers and the always-on logic sit along the
south edge next to the AXI pins.

Macros are never turned by 90 degrees. They are placed flush with the north
core edge and at least 14 um from one another, so that no short row loses
its taps, and carry a halo for pin access and hold buffers. Their pins lie
on one side edge on M4. A macro whose height is no multiple of the 48 nm M4
track pitch is lowered by less than one pitch, so that its pins lie on the
M4 tracks. This applies to the coefficient memory (28.0 um tall), whose
pins sat 32 nm off the tracks when flush and could not be reached by the
detailed router (runs, record 04). The two statistics sets are stacked one
halo (1.08 um) apart, because abutted, a wire on a top pin of the lower set
came closer to the upper set than M4 spacing allows (runs, record 05).

12.3 Pins
---------

The pins are placed by edge as listed below.

.. table:: Pin edges

   ==================================================  =====
   Ports                                               Edge
   ==================================================  =====
   sample_in_valid, sample_in_data                     west
   sample_out_valid, sample_out_data                   east
   s_axi_*, clk_core, clk_cfg, rst_core_n, rst_cfg_n,  south
   scan_en, scan_in, scan_out
   ==================================================  =====

12.4 Figures of the first synthesis
-----------------------------------

The outline was derived from the synthesis of the full design at N = 4
(``flow/outline.tcl``, written by ``flow/make_outline.tcl``), as listed
below.

.. table:: Outline derivation

   ==================================  ==================================
   Item                                Value
   ==================================  ==================================
   Standard cells                      47,953 cells, 6,868.8 um2
   Flip-flops                          6,414
   Scan swap (SDFH over DFFHQN)        467.6 um2
   Scan-replaced cell area             7,336.3 um2
   Macros                              2,712.0 um2
   Core at 53%, 1.5:1, on the grid     168.804 x 112.320 um (18,960 um2)
   Core box                            2.160 2.160 170.964 114.480
   Die                                 173.124 x 116.640 um
   ==================================  ==================================

The placed floorplan reads 53.16% utilization, cells and macros over the
core, before taps and tie cells.

13. Power Grid
==============

The grid uses the cell rails on M1 and M2 and a mesh on M8 (horizontal) and
M9 (vertical), with the supply pins on M9. Below M8 the rails reach the
mesh through a ladder of sparse straps, so that M3 to M7 stay mostly for
signals. The ladder is listed below.

.. table:: Power grid straps

   =====  ==========  ========  ========  =====================================
   Layer  Direction   Width     Pitch     Use
   =====  ==========  ========  ========  =====================================
   M1     horizontal  0.018 um  0.54 um   cell rails
   M2     horizontal  0.018 um  0.54 um   cell rails, doubled
   M5     vertical    0.12 um   10.8 um   taps from the rails
   M6     horizontal  0.288 um  10.8 um   ladder
   M7     vertical    0.544 um  21.6 um   ladder
   M8     horizontal  1.6 um    10.8 um   mesh
   M9     vertical    1.6 um    21.6 um   mesh and supply pins
   =====  ==========  ========  ========  =====================================

Each layer of the ladder has straps of its own because a via stack straight
from M5 to M8 lands on M6 pads 1.6 um tall, and M6 allows at most 0.64 um
across its direction (runs, record 07). The via arrays from M5 to M8 use a
cut pitch of 78 nm and those from M8 to M9 114 nm, because the default
arrays break the cut spacing rules. The SRAMs' M4 supply pins are crossed
by macro grid straps on M5, which join the M6 straps. Static drop is
judged at the workload's power plus 1.5 mW for each capture buffer and
statistics set and 0.8 mW for the matrix and the coefficient memory, with
a limit of 3% per rail.

The drop is fed at points that model the chip's supply bumps rather than
over every top strap, which would hide the drop of the M9 mesh itself. The
bumps stand in a square array at 43.2 um, twice the M9 strap pitch, with
VDD and VSS alternating, so that each bump lands on one VDD and VSS strap
pair of the macro. Each bump is a 16 um pad, fed at three points 6 um apart
on its own net's M9 strap under the pad, which gives six bumps and 18
points for each rail over the macro. The chip's own grid adds its drop to
the macro's, so the 3% limit is shared between the two levels.

13.1 Idle State
---------------

Idle is the state of the TDD transmit slots. Receive is disabled while
loop updates stay enabled, so an update that was capturing is parked
(section 10.4) with the sweep gate closed, and the decimator keeps driving
new words with sample_in_valid low. The idle power target of section 1 is
judged on the workload run of the testbench, over its idle segment
(idle_start_ns to idle_end_ns) against its full load (traffic_start_ns to
idle_start_ns). RX_EN is cleared while a loop update captures, and the
segment starts 320 clk_core cycles later, the time the engine needs to
finish a block that was already captured, once STATUS reads the update
parked. It lasts 3,000 clk_core cycles. The state in the segment is listed
below.

.. table:: Idle state

   ======================  ================================================
   Item                    State
   ======================  ================================================
   CTRL                    LOOP and COMMIT_EN set, RX_EN clear
   STATUS                  UPDATE and SET_VALID, the update parked
   sample_in_valid         low
   sample_in_data          a new random word every clk_core cycle
   clk_core, clk_cfg       running at 1.0 GHz and 500 MHz
   rst_core_n, rst_cfg_n   high
   AXI4-Lite               no transaction
   scan_en                 low
   ======================  ================================================

13.2 Decoupling Capacitance
---------------------------

Decap cells go into free sites after detailed placement and ahead of
detailed routing, so that the router sees their M1 shapes; placed after
routing they broke M1 spacing to the wires. They are LOCKED, so that later
legalization and the ECO stage leave them where they are. The clock cells
and the FIR array take the first 30% each of the target, and the drop map
of the grid places the rest.

The target is the capacitance that the standard cells switch in one
clk_core cycle at full load, P / (V^2 f): 16.652 mW of standard-cell power
at 0.7 V and 1 GHz gives 34 pF. The decap cells have no capacitance in
Liberty, so 0.40 fF for each DECAPx1 step comes from an AC analysis of the
kit's cell netlists in ngspice at TT (15% less at SS), an estimate. A
droop budget of 5% of the supply at the clk_core edge would ask for several
hundred pF, which the free area does not hold: with the 34 pF in place, a
charge-sharing estimate of the drop at the clock edge is 82 to 126 mV
(runs, record 10). That figure is an estimate, not a measurement; the chip's
own decap and package must carry the rest.

14. Clock Tree
==============

The clock root is the clk_core pin on the south edge. The trunk runs north,
the unit and SRAM gates hang on it, and each SRAM clock pin is balanced
with the register tree rather than left on a macro tree of its own.
Insertion delay is planned under 300 ps. The tree uses SLVT BUFx12 buffers
under a BUFx16f root, and the clock gates are SLVT as well, because the LVT
tree gave about 357 ps after the tree (runs, record 07).

Each leaf buffer drives up to 30 registers within 50 um. Left to itself
the tree builder clustered 11 or 12 registers on each leaf, and release
1.3's clock network took 5.85 of its 16.39 mW of standard-cell power at TT
on the workload. The split below comes from signoff's power of each
instance (``scripts/clock_power.py``, runs, record 21).

.. table:: Clock power of release 1.3 by part, TT, workload

   ==============================  =====  =====
   Part                            Cells  mW
   ==============================  =====  =====
   Leaf buffers                      588  4.07
   Unit gates and their branches     110  0.96
   Root, trunk, latency buffers       49  0.57
   Register-bank gates                80  0.05
   Dummy loads                       499  0.19
   clk_cfg balancing chain             7  0.01
   ==============================  =====  =====

The leaves carry most of it, so larger clusters cut the leaf buffers and
the levels above them by about half. The dummy loads that balance the
lighter leaves fall with them.

The tree builder balances each SRAM clock pin to the latest registers, 15
to 35 ps after their mean arrival, and the SRAM inputs took 1,018 of
release 1.3's hold buffers. The SRAM clock pins therefore aim 10 ps ahead
of the mean register arrival at SS, on the flow's clock wire estimate
after the tree. The flow takes out the balancing delay buffers that serve
SRAM clock pins alone, nearest to the pin first, while the earliest pin
below is more than 5 ps later than that target, and then moves the cell
that drives a pin still later than that one buffer up the tree at a time,
at most four times, unless a move brings a pin more than 25 ps under the
target. A pin can therefore end from about 35 ps to 5 ps ahead of the
mean. In release 1.4 the leads came out at 10 to 20 ps, with five delay
buffers out and five moves (record 21). Register to SRAM paths had about
390 ps of setup slack in release 1.3, and SRAM to register paths about
160 ps of hold slack, so both can give the lead.

The registers that no gate serves hang behind a chain of the tree
builder's delay buffers and arrived about 12 ps after the mean on the same
estimate, the late end of the skew. A delay buffer that serves registers
alone is therefore taken out while the mean arrival of its registers is
more than 8 ps after the register mean. In release 1.4 this took out three
buffers (record 21). The test is made before each removal, so a branch can
end up to one buffer (about 10 ps) ahead of the mean, and every register
below a removed buffer moves earlier by that buffer's delay.

clk_cfg is divided from clk_core's source in the chip and timed as
synchronous with it, so its registers must see clk_core's latency, within
30 ps of the mean. Its own tree of about 200 sinks is far shallower, so a
chain of BUFx4 cells at its root makes up the difference. The flow sizes
the chain after the tree from the mean register arrivals of both clocks,
and aims 20 ps below clk_core, because routing takes more off clk_core's
long wires than off the chain's cell delays. With equal latencies every
transfer between the clocks needs the 58 ps of hold uncertainty from its
data path, in both directions. The chain toggles in idle as well, but its
seven cells take 10 uW on the workload, under 1% of the idle power, so a
lighter chain is not worth a longer clk_cfg tree.

Each lockup latch in a scan chain opens on clk_cfg's falling edge, which in
func mode falls on a clk_core rising edge, so the hop from the latch to the
next scan input is timed for hold at that edge. The flow adds buffers after
each lockup latch, because the repair leaves latch outputs alone, until the
hop meets the hold margin with 20 ps to spare or ten buffers stand there.
Releases 1.3 and 1.4 both end at ten buffers, with 15.4 and 19.5 ps of
estimated slack after the tree (design review R25).

15. Timing Closure
==================

Hold is closed to 15 ps of slack at FF over the 8 ps uncertainty, in func
and shift. The margin covers flat timing at the chip level, where the
chip's own extraction and wires over the macro change the parasitics, and
the difference between the flow's extraction and the sign-off's. Setup is
closed to zero slack at SS with 5% OCV, since the 30 ps uncertainty already
holds the tree's share.

Hold buffers are paid for at the endpoints whose launch and capture clocks
share little of the tree. The table below splits release 1.3's 4,543 hold
buffers by the endpoints that they serve (``scripts/hold_cause.tcl`` at FF
on sign-off's extraction, runs, record 21). Net skew is the capture clock
latency less the launch clock arrival, less the reconvergence credit, plus
the hold uncertainty.

.. table:: Hold buffers of release 1.3 by endpoint class, FF, func

   ===============================  =======  =========  ========
   Endpoint class                   Buffers  Endpoints  Net skew
   ===============================  =======  =========  ========
   Scan hop, different leaves         2,514      1,881   20.8 ps
   Scan hop, one leaf                    55         61    8.6 ps
   Hop after the lockup latch            10          1   99.8 ps
   scan_in to the first SI               57         16   37.4 ps
   SRAM input                         1,018        382   42.6 ps
   Between clk_cfg and clk_core         431        215   90.3 ps
   Register data pin                    458        712   21.9 ps
   ===============================  =======  =========  ========

The scan order (section 10.5) and the SRAM clock lead (section 14) follow
from the first and fifth rows. The transfers between the clocks carry the
50 ps of pin skew that the chip allows on top of the uncertainty, so their
buffers stay.

The repair after global routing works on estimated wires and reaches the
margin there, and extraction of the routed design takes about 14 ps off
the worst hold endpoint at FF (15.0 to 1.4 ps in run 10). The ECO stage
therefore repairs once more on extracted wires, in three steps.

Most endpoints that extraction puts under the margin are hops between two
flip-flops on one leaf, a few ps short: release 1.4's first pass buffered
368 of them with 358 of the stage's 541 buffers (runs, record 21). An
SDFHx1 that goes from LVT to RVT launches about 8 ps later at FF, so the
repair step tries slower Vt variants before any buffer, and buffers only
what they leave. The first pass's new buffers also left 52 router
markers, M2 shorts where another net's wire crossed a new buffer's output
pin, and routing again from the same guides did not move them; new cells
are therefore legalized with one free site on each side, so that none
stands against another cell's pins. With both changes the stage added 45
cells and ended at 0 markers; which of the two cleared the markers was not
separated.

.. table:: ECO steps

   ====================  ======================================================
   Step                  Action
   ====================  ======================================================
   Repair                Extraction in a session of its own, then slew,
                         capacitance and setup by sizing; hold first by
                         slower Vt variants of the cells on each endpoint's
                         worst path (kept only where every setup path through
                         the cell keeps 30 ps at SS), then by buffers, to the
                         margin. New cells are legalized with one free site
                         on each side and every unchanged cell held in place.
   Routing               Only the changed nets are routed again. The clock
                         nets keep their wires, and their double-spacing rule
                         drops to the LEF's spacing on M1 and M2 for the
                         route and is put back after it. A pin that the
                         router finds without access point has its net
                         opened too, and the route is repeated.
   Vt                    Endpoints still under the margin after the route take
                         a slower Vt variant of the cells on their worst path,
                         launching register first. The variants differ only in
                         their implant layers, so no wire changes. A swapped
                         flop also captures with the slower variant's hold
                         time, so the step is repeated until it swaps nothing.
   ====================  ======================================================

The router reads a routed database in a session of its own with about 315
spacing markers on M1 and M2 that the routing session itself did not
report (runs, record 12). Each lies on a clock net with the tree's
double-spacing rule, between a shape near a cell pin and a rail, a pin or
another net, at the LEF's spacing or more (runs, record 14). The router
tapers such a net near its pins to the LEF's spacing and writes the
tapered shapes without the rule, but reads them back as shapes under the
rule, so a later session flags them (runs, record 17). With the rule in
force the ECO's router tried to mend those markers, ripped up untouched
nets around them and stopped in DRT-1231 on one of their pins. Lifting
the rule on every layer took the route to 0 markers in one attempt (runs,
record 16), but left 23 segments of new wires beside clock wires at the
LEF's spacing on M3 to M5. Since all but one of the markers lie on M1 or
M2, the rule now drops to the LEF's spacing on those two layers only. The
route again ends at 0 markers in one attempt, and one segment on M2 is
left (runs, record 17). The ECO stage reports its markers on the nets
that it routed apart from the rest, and the sign-off's routing check and
DRC judge the result.

16. Signal-Integrity ECO
========================

Release 1.2 is timed with its coupling capacitance grounded at factor 1.
``scripts/coupling_bound.tcl`` bounds crosstalk by grounding it at 2 on
late paths and 0 on early ones (the window), with every neighbour taken as
switching at the worst moment. On release 1.2 the window leaves hold at FF
at -21.3 ps, at 87 endpoints in func and the same 87 in shift (runs,
record 17). Release 1.3 removes that miss as an ECO on release 1.2's final
database (``make eco_si``, ``flow/eco_si.tcl``); the stages up to ``make
final`` are not changed.

16.1 Cause
----------

Each endpoint's loss in the window against factor 1 splits into the launch
clock arriving earlier, the data path being faster, the capture clock
arriving later and the rest (the hold time's and the common path's
change). The table gives the split on release 1.2 (runs, record 18).

.. table:: Hold loss in the window at FF, release 1.2, 87 endpoints under 0

   =============  ===========  =========  =======  ==============================
   Part           Main cause   Mean loss  Largest  Nets that couple most
   =============  ===========  =========  =======  ==============================
   Launch clock   0            4.0 ps     10.4 ps  clock leaves beside solver
                                                   data (8.1 fF)
   Data path      63           12.6 ps    28.9 ps  SRAM input wires beside their
                                                   neighbours on the same bus,
                                                   the scan-in and AXI write
                                                   data port nets (up to 8.8 fF)
   Capture clock  24           8.4 ps     15.0 ps  clk_coef_read (7.8 fF) and
                                                   clk_coef_write (6.3 fF),
                                                   beside clk_matrix
   Rest           0            -1.0 ps    4.7 ps   -
   =============  ===========  =========  =======  ==============================

70 of the 87 endpoints are SRAM inputs: 54 on the coefficient register file,
12 and 1 on the two statistics RAMs, and 2 and 1 on the two capture
buffers. The capture clock is the main cause at 21 of the coefficient
register file's endpoints, whose two clock nets carry no spacing rule, at
one of the first capture buffer's and at two solver registers. The data
path is the main cause everywhere else.

16.2 Clock rule
---------------

Where the capture clock is the cause, the clock net is fixed. The clock
nets on the SRAM clock pins, and every clock net whose coupling to data
nets exceeds 2.4 fF, take a rule of their own, SI_CLK: the LEF's width at
twice its spacing on every layer, as the tree's own rules have it on the
trunks. 2.4 fF is the most that any of the 128 nets with the tree's rule
couples to data nets (2.39 fF, clknet_0_clk_taps), so every clock net then
couples at most as much as the trunks that the rule already serves. The
chosen nets lose their wires and are routed again under the rule; the
router moves the data wires beside them as it needs. A net that has the
tree's rule already keeps it and its wires.

The nets further up the SRAMs' clock paths couple under 1 fF to data each.
A first route that gave them the rule too moved the SRAMs' clock arrival at
factor 1 by up to 11 ps and took hold at FF at factor 1 from 15.0 to 4.4 ps,
so only the nets on the SRAM clock pins take it for that reason (runs,
record 18).

16.3 Delay cells and Vt
-----------------------

With the rule routed, the data path is the main cause at the endpoints
left under 0 in the window. A budget step first times setup at SS alone in
the window and lists each endpoint pin with less than 100 ps of setup
slack. The hold step then loads FF alone with the window's parasitics and
puts a delay cell of its own in front of each endpoint pin that is short of
3 ps above 0, placed at the pin: the kit's HB1xp67 first, then the next
larger hold buffer (HB2xp67 to HB4xp67, all RVT) while the endpoint is
still short, and a second HB1xp67 once HB4xp67 is not enough. These cells
are in the flow's DONT_USE_CELLS, which keeps them out of synthesis and the
flow's repairs; the ECO names them itself. A step is taken only while the
delay that the pin has gained at FF, with the step's own, times 2.5 (the
kit's HB tables give 2.0 to 2.4 between SS and FF) leaves 5 ps of the pin's
setup slack at SS in the window. Each round times both modes again, since a
cell at one load takes that pin's capacitance off the net and speeds the
net's other loads.

A cell between a pin and its net leaves the net's wire with its driver, so
the figure that the timer gives before the route stands after it, give or
take the cell's short output net. The flow's ``repair_timing -hold`` puts
its buffer after the driver of a net that feeds several loads; the buffer
then drives the net's wire and the driver only a stub, which the repair,
with the extracted wire still on the driver, does not see: on release 1.4's
database one such buffer gained 0.6 ps on a path that the repair counted as
mended, and its buffers on a clk_cfg to clk_core net cost setup at SS in
the window 58 ps (runs, record 22).

The cells are legalized in the free sites with every other cell held, and
only the changed nets are routed again. A Vt step then brings every
endpoint back to the 15 ps margin at factor 1 by slower variants of the
cells on its path, as the flow's Vt stage does, and a check at SS holds
setup at 0 at factor 1 and in the window.

16.4 Goals
----------

The ECO's own sign-off configuration (signoff/santolina_si.toml) compares
the result with its start database under [frozen]: ports, pins, pin order,
outline, logic and clock tree stay, and no start cell moves or goes, the
ECO's cells excepted by name. Its goals follow from the cause: at most two
added cells for each endpoint under 0 in the start database's window (87
in release 1.2, 118 in release 1.4; the largest data-path loss, 28.9 ps in
release 1.2, is about two hold buffers' delay at FF), and at most the
chosen clock nets, every net that couples to one of them in the start
database's extraction, and the two nets of each added cell, routed again.

16.5 Result
-----------

In release 1.3 (runs, record 18) hold at FF is +0.3 ps in the window in
func and shift and +15.0 ps at factor 1, setup at SS +24.2 ps in the window
and +75.2 ps at factor 1, and a clock pin's arrival moves by up to 21.5 ps
(SRAM) and 22.9 ps (register) between factors 0 and 2 at SS, against 54.4
and 32.1 ps in release 1.2. The ECO added 114 buffers, swapped 32 cells to
a slower Vt, and routed 366 nets again, 34 of them clock nets under
SI_CLK.

The ECO's steps repeat parts of release 1.2's ECO and Vt stages
(snapshots of cells and nets, legalization with the other cells held, the
route's retry on DRT-1231 and the Vt swap loop) rather than share them,
because release 1.2's flow scripts stay unchanged so that ``make final``
still builds its database.

16.6 Release 1.4
----------------

Release 1.4 changes the stages from the clock tree on (sections 10.5 and
14), so it has a final database of its own, and ``make eco_si`` runs the
same ECO on it. The nets that take the rule and the paths that the window
leaves short are found from the coupling of the routed wires, which exists
only after routing, so the ECO runs after the flow rather than in it. Its
goals and the [frozen] check hold it to the same kind of change on release
1.4's final database as on release 1.2's. The rule step routes the data
nets that couple to each ruled clock net with it, since the router moves
them and a net that it rips up unopened stops it in DRT-1231.

Release 1.3's hold step was the flow's ``repair_timing -hold``. On release
1.4's database it left endpoints under 0 in the window after its route and
cost setup at SS in the window on a clk_cfg to clk_core path, so the ECO
stopped at its setup check, and release 1.4 is the flow's final database
without the ECO: hold at FF in the window is -20.2 ps at 118 endpoints
(runs, record 22). The delay cells of section 16.3 replace that repair.

16.7 Release 1.5
----------------

Release 1.5 is the ECO on release 1.4's final database, with the hold step
of section 16.3 (runs, record 23). The rule step gave SI_CLK to 95 clock
nets and routed the 6,671 data nets that couple to them with them; the
hold step put 209 delay cells at 209 endpoints (192 HB1xp67, 9 HB2xp67, 5
HB3xp67 and 3 HB4xp67) and routed 404 nets again; the Vt step swapped 21
cells. On sign-off's extraction, hold at FF in the window is +1.8 ps in
func and shift and +15.0 ps at factor 1, setup at SS in the window +8.2 ps
and +116.0 ps at factor 1, and a clock pin's arrival moves by up to 35.3
ps (SRAM) and 26.1 ps (register) between factors 0 and 2 at SS, against
47.4 and 38.1 ps in release 1.4. Setup at SS is 30.8 ps below release 1.4's,
at memory_address[5]_reg/D, whose delay cell the budget of its setup slack
in the window bounded.

