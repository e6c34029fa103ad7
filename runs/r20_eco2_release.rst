r20: ECO 2's release run from a clean checkout
==============================================

A clean checkout of commit c20e60e into an empty build folder, with an empty HOME, ran the steps
that release 1.4.0 asks for. Times are wall-clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
     - exit 0: SIGNOFF PASS ``prach_eco2`` (909 ps) and ``prach_fast_eco2`` (800 ps), 29 checks
       passed each (not applicable: antenna, rebuilt, levels, faults, record); the project's
       checks passed at both periods; rows recorded (runs/signoff.csv)
     - 6,036 s
   * - ``make THREADS=8 read-views``
     - exit 0; ECO 2's abstract equals release 1.3.0's; the port tables' sign-off column was
       empty, since the ECO's read-back looked for the reports in build/signoff/ (found and
       fixed in run r21)
     - 173 s
   * - ``signoff run signoff/prach_eco2.toml --release -j 6`` and the same for
       ``prach_fast_eco2``, side by side
     - not finished: the run was ended before its verdicts, so the release bars stay open
     - not measured

From the log of ``make signoff``:

.. code-block:: text

   base: PASS, 489606 components, the die area and 19 GDS base layers as recorded (0 of 21 routing layers differ), in 45 s
   eco2: 9 nets rewired, spares spare_19_nor2_1 spare_19_aoi21_1 spare_19_inv_1 used, 489606 cells as at the start
   bench (config_eco2 on build/prach/6_final.v): FAIL, ERROR: output beat 60 differs from expected entry 60
   spares: PASS, 24 islands, 696 spare cells, ..., 3 used, 67565 of 67565 logic cells still in reach of the reference change
   base: PASS, 489606 components, the die area and 19 GDS base layers as recorded (12 of 21 routing layers differ), in 41 s
   SIGNOFF PASS prach_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first base line is the rebuild of release 1.3.0 before any edit (``check-base-start``: every
layer as recorded); the second is the ECO's final layout (components and base layers as
recorded, the 12 routing masks V1 to M7 to remake). The bench line is ``check-eco2-seen``'s
expected failure on release 1.3.0's netlist; the same case passes on the ECO's netlist.

Figures of the sign-off (recorded rows):

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_eco2``, 909 ps
     - ``prach_fast_eco2``, 800 ps
   * - setup slack, SS
     - +130.4 ps
     - +21.4 ps
   * - hold slack, FF
     - +9.7 ps
     - +9.7 ps
   * - power
     - 42.8 mW
     - 48.4 mW
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 9
     - 0, 0, 0, 0; 9
   * - cell area, wire length
     - 10,737.1 um2, 393,132 um
     - the same

The ECO's changed paths at SS keep +123.6 ps of setup slack at 800 ps on the final layout, and
+61.7 ps of hold at FF (``make eco2-paths`` in the same run), as in run r19.
