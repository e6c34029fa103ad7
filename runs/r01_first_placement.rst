r01: first synthesis and placement
==================================

The first synthesis of the whole RTL gave 60,099 cells, 11,982 flip-flops and 2,000 clock
gates, 9,002 um2 of standard cells against the 7,000 um2 that the plan had estimated. The
FFT engine is the largest unit (about 26,000 cells, three twiddle multipliers and 2,268
flip-flops of short delay lines), so the planned size was corrected to 60,000 rather than
the function. The outline was computed from this synthesis at 53% utilization: a die of
466.56 by 77.76 um.

After floorplan, scan swap, grid and timing-driven placement with repair:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after repair
     - 62,732
   * - cell area
     - 19,141 um2 with macros, 56.4% utilization
   * - setup WNS / TNS at SS, ideal clock
     - +13.45 ps / 0
   * - SLVT share
     - 5.4% (13.7% straight out of synthesis)
   * - early sign-off on the placed DEF
     - lock, placement taps, sdc, constrained and exceptions pass in both modes

Setup met with margin at placement, so no RTL change followed for timing. Not checked in
this run: clock tree, routing, hold, extracted parasitics. The scan chains were not yet
stitched.
