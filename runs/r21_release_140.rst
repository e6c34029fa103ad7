r21: release 1.4.0's release run
================================

Release 1.4.0 is commit d2f8d40. Its release bars passed on both configurations (section Release
bars on commit d2f8d40).

Commit 6f2acde (ECO 2 with the rows of run r20 recorded) was cloned beside the project into an
empty folder, with an empty build folder and HOME, and ran the steps that release 1.4.0 asks for,
at the pinned thread count of 8. Times are wall-clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make THREADS=8 signoff`` (commit 6f2acde)
     - exit 0: SIGNOFF PASS ``prach_eco2`` (909 ps) and ``prach_fast_eco2`` (800 ps), 30 checks
       passed each (not applicable: antenna, rebuilt, levels, faults), the record check within
       the rows of run r20; the project's checks passed at both periods
     - 3,253 s (54.2 min)
   * - ``make THREADS=8 read-views`` (commit 6f2acde)
     - exit 0; ECO 2's abstract equals release 1.3.0's; the port tables' sign-off column empty
       (below)
     - 88 s
   * - ``signoff run signoff/prach_eco2.toml --release -j 6 --out build/signoff/release_prach_eco2``
       (commit 6f2acde)
     - SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults), exit 0;
       release true, nothing left unrun, record 19 of 19
     - 1,563 s (26.1 min)
   * - the same for ``prach_fast_eco2``, side by side
     - SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults), exit 0;
       release true, nothing left unrun, record 19 of 19
     - 1,585 s (26.4 min)

From the log of ``make signoff``:

.. code-block:: text

   base: PASS, 489606 components, the die area and 19 GDS base layers as recorded (0 of 21 routing layers differ), in 20 s
   eco2: 9 nets rewired, spares spare_19_nor2_1 spare_19_aoi21_1 spare_19_inv_1 used, 489606 cells as at the start
   bench (config_eco2 on build/prach/6_final.v): FAIL, ERROR: output beat 60 differs from expected entry 60 (cycle 41348, input entry 19565 of 23668, expected beat 60) (build/eco2/seen/base.log)
   bench (config_eco2 on build/eco2/6_final.v): pass
   eco2_seen: pass, NOT EQUIVALENT, and the sweep of 30895 compare points finds 30 differing, all in the bad-field cone, and none undecided
   spares: PASS, 24 islands, 696 spare cells, 1.02% of the standard cells and 0.82% of their area, worst reach 33.69 um, 3 used, 67565 of 67565 logic cells still in reach of the reference change (build/eco2/6_final.def)
   base: PASS, 489606 components, the die area and 19 GDS base layers as recorded (12 of 21 routing layers differ), in 23 s
   SIGNOFF PASS prach_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_fast_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 1.3.0's layout, ECO 2 and both sign-offs in 3253 s

The first base line is the rebuild of release 1.3.0 before any edit (every layer as recorded);
the last is ECO 2's final layout, whose routing layers V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
and M7 differ: the 12 masks to remake. The bench line that fails is ``check-eco2-seen``'s run of
config_eco2 on release 1.3.0's netlist, as it must; the same case passes on the ECO's netlist.
Both of the project's equivalence jobs on the patched copy (RTL to synthesized netlist from
reset; synthesized to routed netlist register by register) ended EQUIVALENT. The bad inputs of
the base check (a moved cell, an M1 box, a removed via), of the census (six bad copies) and of
the other project checks failed for their own reasons. Every figure of the sign-off equals run
r20's (below).

The read-back's port table
--------------------------

``make read-views`` passed, but its port tables printed ``sign-off column empty: no sign-off report
in build/signoff/``: in the ECO's build the shell read ``$grade_eco2`` as one undefined variable,
so the table looked for the reports in build/signoff/ rather than build/signoff/prach_eco2 and
prach_fast_eco2, and a missing report was not a fault. The same fault was found in release
1.2.0's read-back (run r14) and fixed then; it came back when ECO 1's make rules were removed.
Commit 02043ef writes the name as ``${grade}`` and makes the port table fail where the folder
holds no report (``make check-ports-bad`` shows it failing on a missing folder). Run on this
build's logs with the right folders, both grades give ``ports: pass: 0 faults``, with the models
within 3.2 ps of the sign-off on every row, as in release 1.3.0:

.. code-block:: text

   ports: func SS east in setup | 131.3 | 131.3 | 132.0 | 131.4 | 130.4 | 1.0     (prach_eco2)
   ports: func SS east in setup | 22.3 | 22.3 | 23.0 | 22.4 | 21.4 | 1.0         (prach_fast_eco2)
   ports: func FF east in hold | 20.0 | 20.0 | 20.9 | 19.9 | 21.1 | -1.2
   ports: func SS test in hold | 61.8 | 61.8 | 62.3 | 63.9 | 60.7 | 3.2

(columns: hand-off SDC, layout constraints with both corners, one corner alone, timing model,
sign-off, model minus sign-off; ps.)

Because one step of the release run was defective, ``make read-views`` and both ``--release``
runs were run again, on the same build folder, on the commit that carries the fix and this
record; no file that builds the layout or feeds the sign-off changed between the two commits.

Release bars on commit d2f8d40
------------------------------

The checkout was brought to commit d2f8d40, which adds to 6f2acde the port table's fix
(02043ef), this record and the README's targets table. Then:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make THREADS=8 read-views``
     - exit 0: every view read back; port tables of both grades with the sign-off column from
       build/signoff/prach_eco2 and prach_fast_eco2, ``ports: pass: 0 faults``, models within
       3.2 ps of the sign-off; the spare table with 3 used spares marked, and its bad copy
       refused; ECO 2's abstract equals release 1.3.0's
     - 91 s
   * - ``signoff run signoff/prach_eco2.toml --release -j 6 --out build/signoff/release2_prach_eco2``
     - SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults), exit 0;
       release true, nothing left unrun, record 19 of 19
     - 1,566 s (26.1 min)
   * - the same for ``prach_fast_eco2``, side by side
     - SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults), exit 0;
       release true, nothing left unrun, record 19 of 19
     - 1,595 s (26.6 min)

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report's figures equal the recorded rows (setup +130.4 and +21.4 ps, hold +9.7 ps, power
42.8 and 48.4 mW). Release 1.4.0 is commit d2f8d40. As in release 1.3.0, the sign-off's rtl
check compared with ``scan_en`` at 0, not the scan outputs, and 1,970 of 36,957 compare points
rest on 20,000 random cycles rather than a proof; the project's equivalence jobs in the same
build ended EQUIVALENT.

On the same build, a second ``make views`` rewrote both corners' timing models although nothing
had changed: the SPEF view is a copy that keeps its source's older date. Commit 7560937 touches
the views once they are written, and a second ``make views`` then wrote none. The views' content
does not depend on it.

Figures
-------

From the sign-off reports of this run (equal to the rows of run r20 in runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_eco2``, 909 ps
     - ``prach_fast_eco2``, 800 ps
   * - setup slack at SS, TT, FF
     - +130.4, +228.6, +278.7 ps
     - +21.4, +119.6, +169.7 ps
   * - hold slack at FF, SS, TT
     - +9.7, +25.3, +15.9 ps
     - the same
   * - shift setup at SS and FF
     - +7,595.8 and +7,746.9 ps
     - the same
   * - port-register skew, clock skew, clock slew
     - 9.9, 32.4, 25.2 ps
     - the same
   * - static drop, VDD and VSS
     - 1.35% and 1.25%
     - 1.53% and 1.41%
   * - power (sign-off workload)
     - 42.8 mW
     - 48.4 mW
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 9
     - the same
   * - cells synthesized (patched copy), placed; utilization
     - 60,610; 68,261; 58.3%
     - the same
   * - DRC markers judged, stock-rule markers not judged
     - 0; 33,923
     - the same
   * - coverage, mutants (patched RTL)
     - 99.3% lines, 98.8% branches; 28 of 30, 18 of 20
     - the same

The project's checks on ECO 2's final layout: idle and quarter-rate power 12.0% and 35.9% at
909 ps, 11.6% and 35.9% at 800 ps; SLVT 15.0% and gated flip-flops 98.0% (11,851 of 12,099);
the clock check 384.7 to 417.9 ps at SS over 12,099 flip-flops (mean 397.1 ps, skew 33.3 ps),
port registers within 9.0 ps of the mean; scan shift through eight chains of 1,508 to 1,513
flip-flops with 0 mismatches; the four-state reset on the patched RTL and the ECO's netlist; the
floorplan; ``scan_en`` timing (+6,878.9 ps setup at SS, +34.5 ps hold at FF). ECO 2's changed
paths on the final layout (``make eco2-paths``): setup at SS +232.6 ps at 909 ps and +123.6 ps at
800 ps, hold at FF +61.7 ps (before the edit +328.2, +219.2 and +51.0 ps).
