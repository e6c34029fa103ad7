Runs
====

One row for each run that decided something. WNS and TNS are setup figures at SS in the
functional mode; hold is the worst hold slack at FF where a clock tree exists. Placement
figures use ideal clocks and estimated wires. The pictures are drawn by flow/picture.tcl at
3,000 pixels and reduced to 1,200 with ImageMagick's convert.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - detailed placement, chains not stitched
     - +13.5
     - 0
     - not timed
     - 0.099 (placer)
     - not routed
     - 19,141 cells, 62,732 cells
     - r01_first_placement.rst
   * - r02
     - detailed placement, eight chains stitched
     - +5.9
     - 0
     - not timed
     - 0.099 (placer)
     - not routed
     - 19,156 cells, 62,762 cells
     - r02_stitched_placement.rst
   * - r03
     - routed, fill, GDS, views
     - +24.5 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 37 tracks (global route), 0 after
     - 0 router markers, DRC and LVS pass
     - 19,509 (57%)
     - r03_routed.rst
   * - r04
     - whole sign-off of r03, both modes
     - +24.5
     - 0
     - +8.9
     - none
     - 0; DRC and LVS pass
     - 19,509 (57.5%)
     - r04_whole_signoff.rst
   * - r05
     - routed with M7 straps over the macros; grid, power and IR only
     - +33.4 (flow)
     - 0
     - +9.4 (FF, flow)
     - none
     - 0 router markers
     - 19,582 (58%)
     - r05_macro_straps.rst
   * - r06
     - whole sign-off from a clean build; fails only the macro check
     - +43.3
     - 0
     - +8.9
     - none
     - 0; DRC and LVS pass
     - 19,499 (57.7%)
     - r06_closing_attempt.rst
   * - r07
     - release 1.0: make signoff from a clean checkout, then the release bars; SIGNOFF PASS
     - +43.3
     - 0
     - +8.9
     - none
     - 0; DRC and LVS pass
     - 19,499 (57.7%)
     - r07_release.rst
   * - r08
     - release 1.0.1: make signoff, make read-views and the release bars from a clean checkout;
       SIGNOFF PASS, figures equal to r07's
     - +43.3
     - 0
     - +8.9
     - none
     - 0; DRC and LVS pass
     - 19,499 (57.7%)
     - r08_release.rst
   * - r09
     - release 1.0.1's layout timed at 800 ps (timing, power and IR only)
     - -65.7 (sign-off)
     - -7,183
     - +9 or more (FF)
     - none
     - as r08
     - 19,499 (57.7%)
     - r09_release_at_800.rst
   * - r10
     - first layouts at 800 ps: RTL of 1.0.1, then ``report_out`` changed; placement, tree,
       global route and the routed wires on the sign-off's extraction
     - +14.2 (flow)
     - 0
     - +3.9 (FF, flow)
     - 0
     - 0 router markers
     - 19,570 (58%) after the tree
     - r10_first_800_layout.rst
   * - r11
     - frozen RTL on the new grid at 800 ps, signed off at both grades with ``--record``
     - +22.4 (800 ps), +131.4 (909 ps)
     - 0
     - +8.9
     - 0
     - 0; DRC and LVS pass
     - 19,676 (58%)
     - r11_signed_off_800.rst
   * - r12
     - release 1.1.0: make signoff (both configurations), make read-views and the release bars
       of both from a clean checkout; SIGNOFF PASS at both grades, figures equal to r11's
     - +22.4 (800 ps), +131.4 (909 ps)
     - 0
     - +8.9
     - 0
     - 0; DRC and LVS pass
     - 19,676 (58%)
     - r12_release.rst
   * - r13
     - ECO 1, first attempt: 40 cells on release 1.1.0's routed layout, an XOR on the bin-compare
       net of the tie branch; both ECO configurations failed ``equiv`` at ``peak_bin`` and were
       stopped
     - +22.5 (800 ps, eco1_paths), +131.5 (909 ps)
     - 0
     - +8.9 (flow)
     - 0
     - 0 router markers; LVS passed
     - 40 cells added
     - r13_eco1_first_attempt.rst
   * - r14
     - release 1.2.0: ECO 1 (86 cells on release 1.1.0's routed layout, the tie branch changed
       at the enable's driver) from a clean checkout, signed off at both grades with
       ``--record``, views read back and the release bars of both
     - +22.4 (800 ps), +131.4 (909 ps)
     - 0
     - +8.9
     - 0
     - 0; DRC and LVS pass
     - 19,605 (58%), 86 cells added
     - r14_release.rst
   * - r15
     - release 1.3.0's base layout: ECO 1 in the RTL, 24 islands of spare cells after global
       placement, pins from release 1.2.0; the earlier tries with 34 and 25 islands, and the
       sign-off's slack, electrical and clocks checks on the 25-island layout
     - +18.0 (flow, 800 ps); +19.4 (sign-off, 800 ps, 25 islands)
     - 0
     - +8.9
     - 0
     - 0 router markers
     - 696 spare cells (87.8 um2)
     - r15_spare_layout.rst
   * - r16
     - the sign-off's frozen check of ports, pins, pin order and outline against release 1.2.0's
       final DEF, rebuilt from its commit: failed on 109 pins of the first spare layout, passed
       once the pins come from release 1.2.0
     - not timed
     - not timed
     - not timed
     - not routed here
     - not judged
     - not measured
     - r16_abstract_against_120.rst
   * - r17
     - release run of the first spare layout (commit 1b634ef) from a clean checkout: ``prach``
       passed, ``prach_fast`` failed ir (VSS 2.34% at the rail ends beside the 128-word FFT delay
       file); release bars not run
     - +19.3 (800 ps), +128.3 (909 ps)
     - 0
     - +8.5
     - 0
     - 0; DRC and LVS pass
     - 68,354 cells, 58.4%
     - r17_release_attempt.rst
   * - r18
     - release 1.3.0's layout (commit 3618956, rail ends kept free) from a clean checkout:
       SIGNOFF PASS at both grades with ``--record``, base record written, views read back and the
       release bars of both configurations passed (release 1.3.0, commit 194bc38)
     - +21.4 (800 ps), +130.4 (909 ps)
     - 0
     - +9.7
     - 0
     - 0; DRC and LVS pass
     - 68,261 cells, 58.3%
     - r18_release.rst
   * - r19
     - ECO 2 on a rebuild of release 1.3.0: three spares of island 19 connected, nine nets routed
       on M2 to M7, final stage; base check passes with 12 routing masks to remake, frozen check
       alone 11 of 11, census with the used spares, the change seen on both netlists
     - +16.7 (800 ps, the layout's extraction; unchanged by the edit)
     - 0
     - +6.2 (the layout's extraction)
     - 0
     - 0 from the final stage; the sign-off's DRC and LVS in run r20
     - 68,261 cells, as release 1.3.0
     - r19_eco2.rst
   * - r20
     - ECO 2 from a clean checkout (commit c20e60e): SIGNOFF PASS for ``prach_eco2`` and
       ``prach_fast_eco2`` with ``--record``, the rebuild matching the base record before the
       edit, views read back; release bars not finished
     - +21.4 (800 ps), +130.4 (909 ps)
     - 0
     - +9.7
     - 0
     - 0; DRC and LVS pass
     - 68,261 cells, as release 1.3.0
     - r20_eco2_release.rst
   * - r21
     - release run of ECO 2 from a clean checkout (commit 6f2acde): SIGNOFF PASS for
       ``prach_eco2`` and ``prach_fast_eco2``, the rebuild matching the base record before the
       edit; the read-back's port table looked in the wrong folder (fixed in 02043ef); read-back
       and release bars passed on both at d2f8d40 (release 1.4.0)
     - +21.4 (800 ps), +130.4 (909 ps)
     - 0
     - +9.7
     - 0
     - 0; DRC and LVS pass
     - 68,261 cells, as release 1.3.0
     - r21_release_140.rst
   * - r22
     - new layout of the reset mends on the development build (RTL of cd763ea, sign-off from
       0976679): every timing, layout and project check passed; SIGNOFF FAIL on the macro models'
       upward reference (mended in 44c2250) and on a case changed while the run went; base
       record written
     - +5.9 (800 ps), +114.9 (909 ps)
     - 0
     - +9.3
     - 0
     - 0; DRC and LVS pass
     - 68,194 cells
     - r22_new_layout.rst
   * - r23
     - release run of the new layout from a clean checkout (commit 2ae331a): SIGNOFF PASS for
       ``prach`` and ``prach_fast``, the rebuild equal to run r22's base record, views read back,
       figures recorded, release bars passed on both at c152bce and at 307c70d (release 1.5.0)
     - +5.9 (800 ps), +114.9 (909 ps)
     - 0
     - +9.3
     - 0
     - 0; DRC and LVS pass
     - 68,194 cells
     - r23_release_150.rst
