r18: release 1.3.0's layout signed off at both grades
=====================================================

Commit 3618956 (the spare layout with the rail-end keep-outs beside the upright register files)
was cloned beside the project into an empty folder, with an empty build folder and HOME, and
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran from 01:28 to 02:58 (5,398 s). It built
the layout from synthesis to GDS and views, proved both equivalence jobs (EQUIVALENT), wrote the
base record, and signed off both configurations side by side with the project's checks at both
periods:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 2942 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: layout, both sign-offs and the project's checks in 5396 s

The 34 rows that ``--record`` wrote are in runs/signoff.csv, and the base record is
runs/r18_base_record.json (written by scripts/base_record.py). ``make read-views`` then passed on
the same build in 82 s: every view read back, the port tables of both grades within 3.2 ps of the
sign-off, and the spare table against the netlist and outline (and refused with one wrong cell).
The make target printed that no base record was committed yet, as it must before this one.

Release bars
------------

The checkout was then brought to commit 194bc38, which adds to 3618956 the 34 rows, the base
record, the run records and documents, and makes the base record the Makefile's default (no
file that builds the layout changed; the build folder was kept). From 03:29 ``signoff run
--release -j 6`` ran on both configurations side by side, each into its own folder:

.. code-block:: text

   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
     - release, not run
     - record
   * - ``prach`` (909 ps)
     - SIGNOFF PASS
     - 3,099 s (51.7 min)
     - true, none
     - 19 of 19 items passed
   * - ``prach_fast`` (800 ps)
     - SIGNOFF PASS
     - 3,114 s (51.9 min)
     - true, none
     - 19 of 19 items passed

Each run's figures equal the recorded rows (setup +130.4 and +21.4 ps, hold +9.7 ps, power
42.776 and 48.416 mW, 60,742 cells synthesized, cell area 10,737 um2). Release 1.3.0 is commit
194bc38. As in earlier releases, the sign-off's rtl check notes that it compared with
``scan_en`` at 0, not the scan outputs, and that 1,970 of 36,957 compare points rest on 20,000
random cycles rather than a proof; the project's equivalence jobs in the same build (RTL to
synthesized netlist from reset, synthesized to routed netlist register by register) ended
EQUIVALENT.

Views, one corner a session
---------------------------

The views' Liberty files are written in a session of one corner each (flow/views.tcl): the fast
view's clock-to-output at ``m_axis_tvalid`` starts at 298.7 ps, the slow view's at 510.7 ps.
The hand-off SDC's reference register is chosen with both corners loaded (flow/views_sdc.tcl).
A probe that loaded one corner at a time on the same layout read the same mean arrivals (SS
369.3 ps, FF 224.6 ps); alone, each corner picks another register nearest its own mean, whose
window differs from the named register's by at most 0.6 ps. The block has one clock and no
generated clock, so no latency is carried from one corner to the other.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach``, 909 ps
     - ``prach_fast``, 800 ps
     - release 1.2.0 at 800 ps (r14)
   * - setup at SS, TT, FF
     - +130.4, +227.8, +278.7 ps
     - +21.4, +118.8, +169.7 ps
     - +22.4, +120.7, +169.6 ps
   * - hold at FF, SS, TT
     - +9.7, +25.3, +15.9 ps
     - the same
     - +8.9, +24.9, +16.5 ps
   * - static drop, VDD and VSS
     - 1.35% and 1.25% (limit 3%)
     - 1.53% and 1.41% (limit 2.2%)
     - 1.77% and 1.93%
   * - port-register skew, clock skew, clock slew
     - 9.9, 32.3, 25.2 ps
     - the same
     - 10.0, 27.5, 25.4 ps
   * - power (sign-off workload)
     - 42.8 mW
     - 48.4 mW
     - 47.9 mW
   * - cells synthesized, placed; utilization
     - 60,742; 68,261; 58.3% (58.1% without the spares)
     - the same
     - 60,742 (patched copy); 67,338; 58.0%
   * - coverage, mutants
     - 99.3% lines, 98.8% branches; 28 of 30, 18 of 20
     - bench only
     - the same

The project's checks on the final layout: idle and quarter-rate power 12.0% and 35.9% at 909 ps,
11.6% and 35.9% at 800 ps; SLVT 15.0% and gated flip-flops 98.0% (11,851 of 12,099); the clock
check 384.7 to 417.9 ps at SS over 12,099 flip-flops (mean 397.1 ps, skew 33.2 ps), port
registers within 9.0 ps of the mean; scan shift through eight chains of 1,508 to 1,513
flip-flops with 0 mismatches; reset, floorplan and ``scan_en`` timing (+6,878.9 ps setup at SS,
+34.5 ps hold at FF) pass, each with its bad input failing. The spare census passed on the final
layout against the placed one (24 islands, 696 cells, worst reach 33.69 um), and its three bad
copies failed for their own reasons. The spares draw 0.0014 mW of leakage and 0.17 mW of clock
power at 800 ps (``make spare-power``).

A rebuild
---------

The development build of the same code, made separately from this run's, matches the base
record (``make check-base``):

.. code-block:: text

   base: PASS, 489606 components, the die area and 19 GDS base layers as recorded (0 of 21 routing layers differ), in 26 s

and ``make check-base-bad`` fails on a copy with one cell moved by a site. The sign-off's frozen
check of ports, pins, pin order and outline against release 1.2.0 passes on this layout's final
DEF (run r16, 257 s).

Worst paths at 800 ps against release 1.2.0
-------------------------------------------

``scripts/slack_by_unit.py`` on the two sign-offs' timing tables (setup at SS, 800 ps):

.. code-block:: text

   unit                    before     after   change  under 50 ps
   u_report                 +26.6     +21.4     -5.2            4
   u_fft                    +23.9     +25.6     +1.7          207
   u_stage_one              +22.4     +27.2     +4.8          116
   u_root_multiply          +29.5     +28.6     -0.9           30
   u_nco                    +35.6     +29.1     -6.5           10
   u_peak                   +24.5     +29.2     +4.8           28
   u_derotator              +27.2     +31.7     +4.5           44
   u_profile                +25.2     +39.3    +14.1            6
   u_sequencer              +42.7     +50.1     +7.4            0
   top                      +74.1     +59.1    -15.0            0
   u_buffer                 +73.6     +64.0     -9.6            0

The worst endpoint is ``m_axis_tready`` into the output stage's count (+21.4 ps against
+26.6 ps); the rail-end keep-outs gave back 2 ps of the 7 that run r17 lost there. The FFT,
stage one, the derotator and the peak search gained 2 to 5 ps. ECO 1's logic, now synthesized
with the rest of ``peak_search``, leaves the peak search at +29.2 ps. No spare lies on a
functional path.
