=====================================
Santolina-QEC Interface Specification
=====================================

1. Ports
========

The ports are grouped by interface below. Every sample, AXI and scan port
has a register next to the pin. Port budgets count from the mean clock
arrival at the registers.

.. table:: Ports

   ================  ===  =====  ========  ======  ===============================
   Port              Dir  Width  Clock     Edge    Function
   ================  ===  =====  ========  ======  ===============================
   clk_core          in   1                south   Datapath clock, 1.0 GHz
   clk_cfg           in   1                south   Register clock, clk_core / 2
   rst_core_n        in   1      async     south   Core reset, active low
   rst_cfg_n         in   1      async     south   Register reset, active low
   sample_in_valid   in   1      clk_core  west    Input word valid
   sample_in_data    in   48     clk_core  west    Input word (plan, section 3.1)
   sample_out_valid  out  1      clk_core  east    Output word valid
   sample_out_data   out  48     clk_core  east    Corrected word
   s_axi_awaddr      in   12     clk_cfg   south   Write address
   s_axi_awvalid     in   1      clk_cfg   south
   s_axi_awready     out  1      clk_cfg   south
   s_axi_wdata       in   32     clk_cfg   south   Write data
   s_axi_wstrb       in   4      clk_cfg   south   Byte strobes
   s_axi_wvalid      in   1      clk_cfg   south
   s_axi_wready      out  1      clk_cfg   south
   s_axi_bresp       out  2      clk_cfg   south   OKAY (0) or SLVERR (2)
   s_axi_bvalid      out  1      clk_cfg   south
   s_axi_bready      in   1      clk_cfg   south
   s_axi_araddr      in   12     clk_cfg   south   Read address
   s_axi_arvalid     in   1      clk_cfg   south
   s_axi_arready     out  1      clk_cfg   south
   s_axi_rdata       out  32     clk_cfg   south   Read data
   s_axi_rresp       out  2      clk_cfg   south   OKAY (0) or SLVERR (2)
   s_axi_rvalid      out  1      clk_cfg   south
   s_axi_rready      in   1      clk_cfg   south
   scan_en           in   1      shift     south   Scan shift enable, 0 in func
   scan_in           in   16     shift     south   Chain inputs
   scan_out          out  16     shift     south   Chain outputs, low until stitched
   ================  ===  =====  ========  ======  ===============================

2. Sample Interface
===================

sample_in_data is taken on every rising edge of clk_core with
sample_in_valid high while receive is enabled. There is no backpressure.
Each valid input word leaves on sample_out_data exactly 6 cycles later with
sample_out_valid high (plan, section 4.2). sample_out_data holds zero while
sample_out_valid is low.

3. AXI4-Lite Interface
======================

The slave takes one transaction at a time. A write needs both AW and W,
which may arrive in either order, and is answered on B. A read is answered
on R. From the second clock in which AWVALID or WVALID is high, no read is
taken until that write is answered (a read whose ARREADY rose on the edge
before is taken in the first), so a master must not hold back a write's
second half for a read.
The ready outputs are low during a cfg reset. Only addr[11:0] is decoded,
and s_axi_awprot and s_axi_arprot are not present.

A cfg register answers within 2 clk_cfg cycles of the request's last
handshake (AR, or the later of AW and W). An access to a core resource (CMD,
the TAP registers, MATRIX_i and COEF_RE_j) crosses to the core and back and
answers within 6 clk_cfg cycles, plus any wait for a solve. The solver has
priority on the matrix and coefficient memories for the whole solve, so a
matrix or coefficient access that arrives during a solve waits until the
solve ends, at most 300 clk_core cycles, and is then carried out. A
coefficient read that waited returns the set that the solve completed.

3.1 Responses
-------------

Every access completes with OKAY except in the cases below, which complete
with SLVERR. An SLVERR access has no effect, with one exception: a write
to a core resource that the core has already carried out when a core reset
starts, before its acknowledge has returned, keeps its effect.

.. table:: SLVERR cases

   ======================================================  ===========
   Case                                                    Access
   ======================================================  ===========
   addr[1:0] not zero                                      read, write
   Address not in the register map                         read, write
   Write to ID, STATUS, UPDATE_COUNT, SET_COUNT or the     write
   coefficient window
   Read of CMD                                             read
   wstrb not 4'b1111 on CMD, a TAP register or the         write
   matrix window
   Write to a TAP register or CMD.COMMIT while an update   write
   runs, that is while STATUS.UPDATE or STATUS.SOLVE is
   set (section 4.4), or in the clock in which the
   engine starts one (section 4.3)
   Access to a core resource during a core reset, or       read, write
   pending when one starts
   ======================================================  ===========

A write counts as pending across a core reset only once both its AW and W
have been taken.

Writes to CTRL and CONFIG honour each byte strobe. The cfg registers,
STATUS, UPDATE_COUNT, SET_COUNT and COEF_IM_j included, answer reads with
OKAY during a core reset, with the values of section 4.4.

4. Register Map
===============

The registers are listed below. Offsets are in bytes. Reserved bits read as
zero and are ignored on write.

.. table:: Register map

   ============  ============  ======  ============  ======  ==========================
   Offset        Name          Access  Reset         Domain  Function
   ============  ============  ======  ============  ======  ==========================
   0x000         ID            RO      0x514543_0N   cfg     Bits 7:0 hold TAPS
   0x004         CTRL          RW      0x0000_0000   cfg     Enables
   0x008         CONFIG        RW      0x0000_001F   cfg     Bands, averaging, step
   0x00C         CMD           WO      n/a           core    Start and commit
   0x010         STATUS        RO      see 4.4       cfg     Activity
   0x014         UPDATE_COUNT  RO      0             cfg     Updates ended, bits 15:0
   0x018         SET_COUNT     RO      0             cfg     Coefficient sets, bits 15:0
   0x020 + 4k    TAP_k, k < N  RW      0             core    Read active, write shadow
   0x400 + 4i    MATRIX_i      RW      none (SRAM)   core    i = 0 to 255
   0x800 + 8j    COEF_RE_j     RO      0             core    j = 0 to 31
   0x804 + 8j    COEF_IM_j     RO      0             cfg     Holding register
   ============  ============  ======  ============  ======  ==========================

4.1 CTRL
--------

.. table:: CTRL fields

   ====  =========  =================================================
   Bit   Field      Function
   ====  =========  =================================================
   0     RX_EN      Receive enable (plan, section 10.4)
   1     LOOP       Start updates back to back while RX_EN is set
   2     COMMIT_EN  Updates commit their new taps
   ====  =========  =================================================

4.2 CONFIG
----------

.. table:: CONFIG fields

   =====  ========  ======  ==========================================
   Bits   Field     Reset   Function
   =====  ========  ======  ==========================================
   4:0    BANDS_M1  31      Band count B minus one
   10:8   AVG_LOG2  0       a, for 2^a sweeps an update
   19:16  STEP      0       Step s of the tap correction
   =====  ========  ======  ==========================================

CONFIG and CTRL.COMMIT_EN are taken when an update starts (plan, section 7).
A CTRL or CONFIG write acts on the core from the first clk_core edge after
its BVALID rises.

4.3 CMD
-------

Writing 1 to bit 0 (START) requests an update, and writing 1 to bit 1
(COMMIT) copies the shadow taps to the active taps. A CMD write is answered
once the core has acted on it. CMD reads as SLVERR because it is
write-only.

A START is taken if it reaches the engine while no update runs and
CTRL.RX_EN is set. Otherwise it is dropped, and the write is still answered
with OKAY. An update runs exactly while STATUS.UPDATE or STATUS.SOLVE reads
1 (section 4.4), parked and settling time included. Software can therefore
write START at any time after a STATUS read that returned both bits as 0,
and the START is taken if RX_EN is set and CTRL.LOOP has not started an
update in between. A START written after a read that showed UPDATE or
SOLVE is dropped if the update still runs when the START arrives. After the
answer to a START that was taken, STATUS reads UPDATE or SOLVE until the
update ends.

Both bits may be set in one write. The commit then comes first, and the
START reaches the engine 4 clk_core cycles after the commit edge, as the
earliest start after a solver commit does, so the first block of the
update holds only words filtered with the new taps (plan, section 7). The write is answered after the START. While an update
runs, a write with COMMIT gets SLVERR and has no effect, its START
included.

The same holds in the clock in which the engine starts an update, before
STATUS can show it. With CTRL.LOOP and RX_EN set, the engine starts the
next update in the clock after the previous one ends, so a COMMIT or TAP
write never reaches an idle engine and is always answered with SLVERR. To
commit taps by software in loop mode, clear CTRL.LOOP, wait until STATUS
bits 1:0 read 0, and write the COMMIT, alone or with START, before setting
LOOP again.

4.4 STATUS
----------

.. table:: STATUS fields

   ====  ==========  ================================================
   Bit   Field       Function
   ====  ==========  ================================================
   0     UPDATE      An update runs and the solver does not: capture,
                     integration, parked time (plan, section 10.4)
                     and the 3 clocks after SOLVE clears
   1     SOLVE       The solver is running
   2     CORE_RESET  The internal core reset is asserted
   3     SET_VALID   At least one coefficient set is complete
   ====  ==========  ================================================

UPDATE and SOLVE are never set together. One of them is set from the clock
after an update is started until the clock in which it ends, so bits 1:0
read 0 exactly while the engine is idle and would take a START.

STATUS, UPDATE_COUNT and SET_COUNT are registers of the cfg domain that
show levels of the core, and every read of them is answered with OKAY.
While the core reset is asserted, from its first clock on, STATUS reads
0x0000_0004 (CORE_RESET alone), and UPDATE_COUNT, SET_COUNT and every
COEF_IM_j read zero. CORE_RESET falls in the clock in which the core
resources accept accesses again, so an access that follows a STATUS read
with CORE_RESET clear is carried out. From then on SET_COUNT and
UPDATE_COUNT count again from zero, and SET_VALID reads 0 until the first
set after the reset is complete. UPDATE and SOLVE read 0 until an update
starts, which happens at once if CTRL.LOOP and CTRL.RX_EN were set, because
a core reset keeps CTRL.

4.5 TAP registers
-----------------

A read returns the active tap k with W.re sign-extended in bits 15:0 and
W.im sign-extended in bits 31:16. A write sets shadow tap k from bits 9:0
(W.re) and bits 25:16 (W.im), and CMD.COMMIT makes it active.

4.6 Matrix window
-----------------

MATRIX_i is word i of the fitting matrix memory, in the layout of the plan,
section 8.3. Reads and writes go straight to the SRAM.

4.7 Coefficient window
----------------------

Reading COEF_RE_j latches entry j of the last complete set (plan, section
8.2), both halves, into the holding register and returns c_j.re. Reading any
COEF_IM_j returns c.im from the holding register, so software reads COEF_RE_j
and then COEF_IM_j for a consistent pair. Until the first set after a core
reset is complete, the window returns zero. Software that reads a whole
set compares SET_COUNT before and after, and reads again if it moved.

5. Requests that Meet
=====================

The outcomes where two requests can meet on one address or resource are
listed below.

.. table:: Meeting requests

   ==================================  ============================================
   Requests                            Outcome
   ==================================  ============================================
   AXI and solver on the matrix        The AXI access waits until the solve ends,
                                       so a solve sees one matrix throughout
   AXI and solver on the coefficients  A read during a solve waits for its end and
                                       returns the set that the solve completed.
                                       Readback never sees a set being written
   Engine and solver on the            The engine fills one set and the solver
   statistics sets                     reads the other. Updates run one at a
                                       time, so they swap only while the solver
                                       is idle and a solve never restarts
   Capture and engine on the capture   Never in the same clock (plan, section 5)
   buffers
   Tap commit and samples in flight    Each word uses one tap set in both phases
                                       (plan, section 4.3)
   Tap commit and the next update      The next update's first block holds only
                                       words filtered with the committed taps,
                                       also when START and COMMIT are written
                                       together (plan, section 7)
   Register write and running update   CONFIG and COMMIT_EN apply from the next
                                       update. Clearing RX_EN parks the update
                                       unless it is solving, and setting RX_EN
                                       again resumes it (plan, section 10.4).
                                       TAP and CMD.COMMIT writes get SLVERR,
                                       also in the clock in which an update
                                       starts (section 4.3)
   AXI write and read at once          The write is taken first
   START while an update runs          Dropped and answered OKAY, also while it is
                                       parked, solving or settling. STATUS shows
                                       UPDATE or SOLVE throughout (section 4.4)
   Register read and core reset        STATUS, the counts and COEF_IM_j answer
                                       OKAY with the values of section 4.4. The
                                       core resources answer SLVERR
   ==================================  ============================================
