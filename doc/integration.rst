====================================
Santolina-QEC Integration Notes
====================================

1. Macro
========

``santolina`` is a flat hard macro for one receive path. The chip places
four copies, one behind each decimator, with the sample input on the west
edge facing the decimator and the sample output on the east edge facing
the channelizer. The macro is never rotated, because its pin edges follow
the data flow, and it may be mirrored only together with its neighbours.

The views of the hand-off are listed below. ``make views`` writes them to
build/views from the final database, and ``make handoff`` copies the LEF,
the Liberty files and the SDC files into handoff/, each under a header that
names its generator and the commit it was built from. handoff/MANIFEST
lists every view with its size and SHA-256; the netlist, GDS and SPEF are
not committed and are rebuilt with ``make signoff`` (or ``make final
views``), and signoff's rebuilt check compares each committed view with the
one just built.

.. table:: Hand-off views

   ===============  ======================  ==================================
   View             File                    Content
   ===============  ======================  ==================================
   LEF              santolina.lef           Abstract with pins on the die
                                            edges, obstructions on M1 to M7
                                            over the whole die, VDD and VSS
                                            on the M9 straps
   Liberty          santolina_ss.lib,       Timing models at SS and FF, each
                    santolina_ff.lib        written in a session with one
                                            corner loaded and ideal input
                                            drivers
   SDC              santolina_func.sdc,     Constraints of each mode as the
                    santolina_shift.sdc     timing tools read them
   Netlist          santolina.v             Final Verilog netlist with scan
                                            (build/views)
   SPEF             santolina.spef          Parasitics of the final layout
                                            from the flow's extraction
                                            (build/views)
   GDS              santolina.gds           Layout with the six SRAM
                                            abstracts as placed (build/views)
   ===============  ======================  ==================================

2. Placement
============

The die is 173.124 x 116.640 um (plan, section 12.4), the LEF's size. The
pins stand on their edges on M4 and M5: the sample input on the west edge,
the sample output on the east edge, and clocks, resets, AXI and scan on the
south edge. The LEF obstructs M1 to M7 over the whole die, so the chip
routes no signal over the macro; M8 and M9 carry the macro's supply mesh,
which the chip's mesh continues.

The supply pins are the M9 straps, 1.6 um wide, at a pitch of 21.6 um: VDD
centred at x = 8.16 + 21.6 k um and VSS at x = 6.16 + 21.6 k um from the
macro's origin, k = 0 to 7. The chip's bumps stand in a square array at
43.2 um, VDD and VSS alternating like a checkerboard, each a 16 um pad over
one VDD and VSS strap pair. The static drop of the macro was analysed with
the bumps in one position against the macro (plan, section 13), so the
macro is placed with a VDD bump centred at (28.76, 15.12) um from its
origin. Its origin then lies at (14.44 + 43.2 i, 28.08 + 43.2 j) um from
a VDD bump centre, with i + j even, and its straps continue an M9 grid of
21.6 um whose VDD straps are centred 8.16 um east of the origin.

The four-path trial (runs, records 11 and 12) places the four copies in a column,
one per path, at a pitch of 129.6 um, three bump rows. Three rows would
swap VDD and VSS under every other copy, so the copies of paths 1 and 3
stand one bump pitch east of those of paths 0 and 2. That leaves 12.96 um
between the copies for the south-edge nets of the copy above, and the
decimator's and channelizer's cells west and east of each copy. The trial
checks that no copy overlaps another, that every supply point of the drop
analysis lies under a bump of its own net and every strap on the chip's
grid, and that every pin is reached from its edge.

The macro is placed in R0 only. MX would keep the sample edges but move
the clock, reset, AXI and scan pins to the north edge and mirror the
supply points in y, which the drop analysis and the trial have not seen.
MY and every rotation turn the sample edges away from the decimator and
the channelizer.

3. Clocks and Resets
====================

clk_cfg must be clk_core divided by two in the chip's clock controller,
with rising edges aligned at the macro pins. The macro times the two as
synchronous, with 50 ps of skew between the pins allowed on every transfer
between them, on top of the 30 ps setup and 8 ps hold uncertainty. The
chip's clock tree must keep the skew between the clk_core and clk_cfg pins
of each macro within 50 ps at every corner. The two clocks reach the pins
over separate routes, and the macro's Liberty model cannot show the
register-to-register transfers inside it, so this limit is the only place
where the chip's timing sees them. Inside the macro both clocks reach
their registers with about the same latency, because a chain at clk_cfg's
root makes up for its smaller tree (plan, section 14), so the chip can
drive the two pins from points of equal delay. In run 09, before the
chain, the insertion delay was 259.3 ps on clk_core and 89.9 ps on clk_cfg
at SS (runs, record 09). With the chain, the
routed tree of run 17 has a mean insertion delay of 264.4 ps on clk_core
and 265.5 ps on clk_cfg at SS (``scripts/clock_tree.tcl``, runs, record
17), that of release 1.3 264.3 and 265.3 ps (run 18), that of release
1.4 262.4 ps on clk_core and 244.7 ps on clk_cfg (run 22), and that of
release 1.5 261.8 and 242.7 ps (run 23). The Liberty models of release
1.5, committed in handoff/ (run 23), carry the latencies as clock tree
paths, minimum and maximum over rise and fall, as listed below with
release 1.4's (run 22).

.. table:: Clock pin latencies in the Liberty models (ps), releases 1.5 and 1.4

   ========  ======  =============  =============  =============  =============
   Clock     Corner  Minimum, 1.5   Maximum, 1.5   Minimum, 1.4   Maximum, 1.4
   ========  ======  =============  =============  =============  =============
   clk_core  SS      216.0          307.3          221.2          308.4
   clk_core  FF      153.2          201.6          153.7          202.3
   clk_cfg   SS      232.6          278.6          234.2          282.4
   clk_cfg   FF      141.3          157.5          142.0          160.1
   ========  ======  =============  =============  =============  =============

Crosstalk inside the macro is bounded, not analysed: with every
neighbour's coupling grounded at twice its value on late paths and at
none on early ones (``scripts/coupling_bound.tcl``), release 1.5 keeps
setup at SS at +8.2 ps and hold at FF at +1.8 ps (runs, record 23), as
release 1.3 kept both at 0 or above; release 1.4, without the
signal-integrity ECO, fell to -20.2 ps of hold at 118 endpoints. The bound takes every aggressor as
aligned with its victim, so it is pessimistic, but the chip's own
crosstalk analysis should cover the macro's clock nets as well as its
interface paths. Within the bound a clock pin's latency moves by up to
about 35 ps at SS in release 1.5 (47 ps in release 1.4, 23 ps in release
1.3).

The chip's clock tree should balance the macro's clock pins against the
registers that drive and take its samples, by these latencies. The chip
keeps the 50 ps limit between the two pins itself, since the models hold
no arc between them.

rst_core_n and rst_cfg_n are asynchronous, active low and synchronized
inside. Either may be asserted alone at any time with the outcomes of the
plan, section 10.3. The internal cfg reset ends 3 to 5 clk_cfg cycles
after the pin rises, and the core reset 4 to 6 clk_core cycles after it,
because each unit takes a registered copy. STATUS.CORE_RESET shows the
core side's state to software.

4. Port Budgets
===============

The budgets below count from the mean clock arrival at the macro's port
registers.

.. table:: Port budgets

   ==============================  ========  ==================================
   Ports                           Clock     Budget
   ==============================  ========  ==================================
   sample_in_valid, sample_in_*    clk_core  400 ps of input delay
   sample_out_valid, sample_out_*  clk_core  450 ps of output delay
   s_axi_* inputs and outputs      clk_cfg   1,000 ps of input and output delay
   scan_in, scan_out, scan_en      shift     100 MHz shift only
   ==============================  ========  ==================================

5. Test
=======

Scan uses 16 chains from scan_in[k] to scan_out[k] at 100 MHz with scan_en
held high and both clocks pulsed. The scan flip-flops have only an
inverting output, so each chain inverts once per flip-flop (plan, section
10.5). Every clock gate passes the clock while scan_en is high. In the
final netlist of release 1.5 (run 23) the chains hold 402 or 403 of the
6,435 scan flip-flops each, and the shift simulation of that netlist
(``scripts/scan_flush.py``) passes every chain.

For four copies, scan_en and the shift clocks are shared. The chip may
either give each copy its own 16 chains (64 in all, 16 pins of the tester
per copy) or join chain k of the four copies in series, scan_out[k] of one
copy to scan_in[k] of the next, for 16 chains of four times the length.
Each joined hop runs from a clk_core or clk_cfg flip-flop of one copy to a
flip-flop of the next behind the chip's tree, so the chip adds a lockup
latch on the capturing side of each hop, as the macro does inside where a
chain changes clock, or shows the hop's hold in its own timing. scan_out
is timed against 3,000 ps of output delay in shift and scan_in against
3,000 ps of input delay (santolina_shift.sdc). The Liberty models carry
func constraints only, so the trial does not time the scan hops.

6. Power
========

At full load (the workload at TT in func) release 1.5 draws 27.11 mW:
14.32 mW in the standard cells and 12.79 mW in the six SRAMs, whose power
is the specification's statement, not a model (``signoff`` power, run 23;
release 1.4, 27.13 mW; release 1.3, 29.18 mW). In the TDD idle state the
standard cells draw 1.414 mW, 9.9% of full load, and the macro 9.79 mW
with the SRAMs' stated power (``scripts/idle_power.sh``, run 23). All are
estimates at TT.

The static drop inside the macro is judged at the workload's power plus
1.5 mW for each capture buffer and statistics set and 0.8 mW for the matrix
and coefficient memories, fed at the 18 points a rail on the M9 straps that
model the chip's bumps (section 2). Release 1.5 gives 2.50% on VDD and
2.19% on VSS (run 23; release 1.4 the same, release 1.3 2.679% and
2.555%). The drop of the
chip's grid adds to it, so the chip's grid may add at most 0.50 points on
VDD and 0.81 points on VSS before the 3% limit. The macro holds about 34 pF of decap cells (plan, section 13.2); the
estimated dynamic drop at the clk_core edge exceeds 5% of the supply with
that decap alone, so the chip's own decap and the package must carry the
rest. In idle (TDD transmit slots, plan section 13.1) the sweep gate is
closed and the update parked, while both clock trees keep running.

7. Register Map of One Copy
===========================

Each copy decodes addr[11:0] of its AXI4-Lite port, so the chip's
interconnect gives each copy a window of 4 KB, aligned to 4 KB, and passes
the low 12 bits. The map is in the interface specification, section 4, and
summarised below.

.. table:: Register map of one copy

   ============  ============  ======  ==========================================
   Offset        Name          Access  Function
   ============  ============  ======  ==========================================
   0x000         ID            RO      Bits 7:0 hold TAPS
   0x004         CTRL          RW      Enables (RX_EN, LOOP, COMMIT_EN)
   0x008         CONFIG        RW      Bands, averaging, step
   0x00C         CMD           WO      Start and commit
   0x010         STATUS        RO      Activity
   0x014         UPDATE_COUNT  RO      Updates ended, bits 15:0
   0x018         SET_COUNT     RO      Coefficient sets, bits 15:0
   0x020 + 4k    TAP_k         RW      Read active, write shadow
   0x400 + 4i    MATRIX_i      RW      i = 0 to 255
   0x800 + 8j    COEF_RE_j     RO      j = 0 to 31
   0x804 + 8j    COEF_IM_j     RO      Holding register
   ============  ============  ======  ==========================================

An address outside the map gets SLVERR (interface specification, section
3.1).
