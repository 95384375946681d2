=====================
Run 01: Tap Count
=====================

The tap count N was planned at 3 and may lie within 2 to 4, set to the
value whose synthesized cell count comes nearest the planned 50,000 cells.
Two syntheses of the full design were run with the project's flow
(``make synth``, SS corner, inferred clock gates, Booth multipliers), on the
RTL of commit 41a9508 with ``TAPS`` set to 3 and to 4 in a copy.

.. table:: Synthesized size by tap count

   ====  ======  ============================  ====================
   N     Cells   Area with macros (um2)        Distance from 50,000
   ====  ======  ============================  ====================
   3     42,856  8,782.5                       7,144
   4     48,258  9,536.0                       1,742
   ====  ======  ============================  ====================

These lines come from the two reports (``synth_stat.txt``)::

   N = 3:   42856 8.78E+03 cells
   N = 4:   48258 9.54E+03 cells

N = 4 is nearest, so ``TAPS`` is 4. N = 2 was not synthesized, because it
removes a further share of the FIR and solver and lies further from 50,000
than N = 3. An earlier pair of syntheses of an uncommitted RTL snapshot gave
43,078 and 47,819 cells and the same choice. The update budget at N = 4 is
8,832 cycles against 8,992 (plan, section 9), and the testbench measured
8,815 (run 03).
