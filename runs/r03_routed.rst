r03: clock tree, routing and GDS
================================

The stitched placement (r02) was taken through the clock tree, global and detailed routing
on M2 to M7, fill, the GDS merge and the views, and the sign-off groups were run on the
result one group at a time.

Clock tree. The tree builder runs from the west pin with strong buffers and the clock
estimated on M5. Each macro clock gate is taken off the clock while the tree is built and
then hung on the register tree, fed from the tree buffer that brings the macro pin nearest
the mean register arrival. The port registers at both ends came out within the rule of
review finding R2 without a separate trunk to the middle, so none was added:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (mean)
     - skew
     - west port registers (67)
     - east port registers (79)
   * - SS
     - 376.8 ps
     - 25.5 ps
     - -10.0 to +12.2 ps from the mean
     - -6.7 to +2.9 ps
   * - FF
     - 228.3 ps
     - 24.8 ps
     - -6.4 to +9.4 ps
     - +3.1 to +10.2 ps

The limit is 45.5 ps (5% of the period). Shift paths from QN to SI are repaired for hold in
the same session, with ``scan_en`` left free.

The turned SRAMs (both buffer banks and the root store) first failed detailed routing with
DRT-0073: 451 of their M4 pins had no access point, because a pin turned by 90 degrees lies
across the M4 tracks and the macro's own metal shuts it in from the sides. The flow now
gives the router a run-time copy of those two abstracts with the signal pins on M5
(scripts/turned_macro_lef.py), and the floorplan puts every macro pin on a track. The kit's
abstract itself is unchanged and not committed. This is an open point for integration:
the real macros must offer their pins to M5 where they are turned (see signoff/pending).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - final
   * - setup WNS at SS
     - +16.7 ps
     - +15.8 ps
     - +18.5 ps (sign-off +24.5 ps)
   * - hold WNS at FF
     - +10.0 ps
     - +10.4 ps
     - +9.4 ps (sign-off +8.9 ps)
   * - overflow
     -
     - 37 tracks on 37 gcell edges, none short
     -
   * - router violations
     -
     -
     - 0
   * - area
     -
     -
     - 19,509 um2, 57% utilization

Sign-off groups on this layout (each run with --only into its own folder): slack, clocks
(port skew 17.8 ps, clock slew 25.3 ps at typical), electrical, placement, macros, grid,
routing (0 markers), antenna (the kit has none), power (41.3 mW with macros on the
workload), drc and lvs pass. The static IR drop fails: 4.09% on VDD and 4.46% on VSS against
3%, at the 64-word FFT delay file (236, 61 um), whose 1.5 mW stands on a small footprint
under a mesh of M8 and M9 straps. The grid around the north-edge register files needs
more straps or a macro grid; that is the next work.

The picture is r03_routed.png.
