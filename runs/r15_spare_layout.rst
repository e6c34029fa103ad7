r15: the first base layout with spare cells
===========================================

Release 1.3.0 takes ECO 1 into the RTL (commit 028c05e) and lays the block out again with
islands of spare cells (doc/plan.rst, section Spare cells). Each layout below is a full flow at
8 threads in the development build, from synthesis to GDS in 6 to 9 minutes; slack is the
flow's own (the layout tool on OpenRCX parasitics) unless the sign-off is named.

Steps
-----

.. list-table::
   :header-rows: 1

   * - layout
     - what changed
     - islands, cells
     - setup SS 800 ps, hold FF
     - what it showed
   * - release 1.2.0 (r14)
     - the start
     - none
     - +15.9 / +9.6 (flow), +22.4 / +8.9 (sign-off)
     -
   * - ECO 1 in the RTL, no spares
     - new synthesis (60,742 cells against 60,676)
     - none
     - +8.6 / +10.0
     - the RTL change alone costs the flow's figure 7 ps
   * - density cover
     - islands placed by a greedy cover of logic density, 27 and then 32 um reach
     - 34, 918 (1.4%)
     - placement only
     - the cover clusters where logic is dense and then needs small islands for the gaps;
       replaced by slabs
   * - slabs
     - two island rows where the rows span the core, one in the channel, an island of its own
       where a moved centre leaves row area out
     - 25, 675 (1.0%)
     - +14.7 / +9.9; sign-off slack +19.4 / +8.9 (800 ps), +128.4 (909 ps); electrical and
       clocks pass at both
     - the tie cells were named tiehigh and tielow (the census caught it); the sign-off's frozen
       check against release 1.2.0 failed on the pins (run r16); the independent review found
       the findings S1 to S13
   * - pins from release 1.2.0, the reference-change mix, even slabs
     - flow/pins.tcl; 4 XNOR2 and 2 AOI22 an island; each run of slabs spread evenly, covered
       islands dropped
     - 24, 696 (1.0%)
     - +14.7 / +9.0
     - the census found ``spare_24_sdfh_2`` upsized to SDFHx2: it ended chain 0 and placement
       repair sized it for scan_out
   * - spare flip-flops dont_touch
     - from stitching on, except while the port buffers and the tree are built (at stitching
       the router stopped with ODB-0370, at the port buffers with RSZ-3006, until the flip-flops
       were freed there)
     - 24, 696 (1.0%)
     - +18.0 / +8.9
     - the release candidate, commit 1b634ef: census passes on the placed and final layouts,
       abstract check passes (r16)

Census of the release candidate
-------------------------------

``make check-spares`` on the final DEF and netlist, with the placed DEF as reference:

.. code-block:: text

   spares: islands 1 to 24, each 4 inv 4 nand2 3 nor2 2 aoi21 2 oai21 2 aoi22 1 oai22 2 xor2 4 xnor2 1 buf 2 sdfh, one TIEHI and one TIELO: ok
   spares: 1368 inputs tied, 600 gate outputs open, tie cells within their islands: ok
   spares: 48 flip-flops on the clock, scan_en and the scan chains: ok
   spares: every spare within 5.0 um of its island's centre, the farthest 3.58 um: ok
   spares: 67658 logic cells within 35.0 um of an island centre, the worst _076713_ at (81.46, 52.78) um, 34.16 um from island 3: ok
   spares: the reference change (...) within 35.0 um of every logic cell: ok
   spares:   14480 of 67658 logic cells reach one island alone
   spares: 696 spare cells (600 gates, 48 flip-flops, 48 tie cells) in 24 islands, 1.02% of 68354 standard cells (fill, decap, tap and macros aside), 87.8 um2, 0.82% of their 10771.4 um2
   spares: 696 cells, places and orientations against build/prach/place.def: ok

The bad copies fail as they must (``make check-spares-bad``): without island 24 the census
finds logic cells out of reach, with ``spare_1_nor2_1`` pin A open it names that pin, and with
one XNOR2 an island the reference change fails.

The islands over the final layout (``make spare-picture``), the whole block and island 12:

.. image:: r17_spares.png
   :alt: 24 islands of spare cells in red: four in the channel between the buffer banks, twenty in two rows east of it

.. image:: r17_spares_zoom.png
   :alt: island 12, 29 cells in three rows among the logic

The clock check's parasitics
----------------------------

The project's clock check gave 370.3 to 405.9 ps for release 1.1.0 in run r11 and 372.5 to
402.0 ps for release 1.2.0 in run r14, on a clock tree that the ECO kept. Re-run on both
releases' final DEF with their views' SPEF, it gives 372.5 to 402.0 ps (skew 29.6 ps) on both,
with any DEF, period or SPEF of those builds; r11's figure could not be reproduced from any kept
input. ``check-clock`` had no dependency on its SPEF, and ``make -k checks`` ran it before the
step that extracts views.spef, so r11's check most likely read the parasitics of the layout
before. It now fails where its parasitics leave a connected driver bare, which another layout's
do: given the no-spare layout's SPEF for this DEF it stops with ``12223 connected drivers have
no parasitics``. In ``make signoff`` the views, with their SPEF, are built before the checks.

The project's scripts against the sign-off
------------------------------------------

ECO 1's path script read the whole block's hold at FF as +2.1 ps on release 1.2.0's layout
where the sign-off reads +8.9 ps. Both used the FF corner alone, the sign-off's parasitics,
the same derates and reconvergence credit. The script held ``scan_en`` at 0 in the layout
tool's timer, and with it held that timer reads the full adder in front of
``u_profile.sum_square[1]``'s D at -8.7 ps instead of +7.6 ps (OpenSTA reads +7.6 ps either way,
the sign-off +19.2 ps on that path). With ``scan_en`` freed, as in the layout's own sessions,
the same script gives +8.9 ps on the sign-off's worst path (``slope[4]`` to ``remainder[28]``'s
SI). The project's figures in the release's documents come from the layout's sessions, which
free ``scan_en``, or name the tool and setting that made them.
