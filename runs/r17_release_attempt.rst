r17: release run of the first spare layout, IR drop missed at 800 ps
=====================================================================

Commit 1b634ef (the layout of run r15's last row) was cloned beside the project into an empty
folder, with an empty build folder and HOME, and ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
ran from 23:20 to 00:44 (4,998 s). The layout, the views, both equivalence jobs (EQUIVALENT),
the base record and the project's checks at both periods passed; the spare census passed on the
final layout against the placed one, and its three bad copies failed as they must.

.. code-block:: text

   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           1 of 2 items passed, 2601 s
           fail drop/VSS: 2.3437 % (at most 2.2), 14.8 mV at macro_clock_buffer4435 (216.702, 73.98)
   SIGNOFF FAIL prach_fast (not signed off): 27 passed; failed: ir; not applicable: frozen, ...

Since ``prach_fast`` failed, ``make read-views`` and ``--release`` were not run, and the rows
that ``--record`` wrote were not committed. Release 1.2.0 stays the release at both grades.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach``, 909 ps
     - ``prach_fast``, 800 ps
     - release 1.2.0 at 800 ps (r14)
   * - setup at SS, TT, FF
     - +128.3, +232.8, +283.8 ps
     - +19.3, +123.8, +174.8 ps
     - +22.4, +120.7, +169.6 ps
   * - hold at FF, SS, TT
     - +8.5, +23.3, +14.6 ps
     - the same
     - +8.9, +24.9, +16.5 ps
   * - static drop, worst rail
     - 2.07% (limit 3%)
     - 2.34% VSS, 2.17% VDD (limit 2.2%)
     - 1.93% VSS, 1.77% VDD
   * - clock skew, port-register skew, clock slew
     - 28.8, 12.6, 26.3 ps
     - the same
     - 27.5, 10.0, 25.4 ps
   * - power (sign-off workload)
     - 42.5 mW
     - 48.1 mW
     - 47.9 mW
   * - cells synthesized, placed; utilization
     - 60,742; 68,354; 58.4%
     - the same
     - 60,742 (patched copy); 67,338; 58.0%
   * - coverage, mutants
     - 99.3% lines, 98.8% branches; 28 of 30, 18 of 20
     - not run (bench only)
     - the same

The project's checks: idle and quarter-rate power 11.9% and 35.7% at 909 ps, 11.5% and 35.4% at
800 ps; SLVT 10.9%, gated flip-flops 98.0% (11,851 of 12,099); the clock check 366.9 to 402.4 ps
over 12,099 flip-flops (skew 35.5 ps); scan shift through chains of 1,508 to 1,513 flip-flops
with 0 mismatches; reset, scan_en timing (+6,859.1 ps setup at SS, +29.9 ps hold at FF) and the
floorplan check pass.

Cause of the drop
-----------------

Both rails drop most at the ends of the rows west of the 128-word FFT delay file (x = 217.2 um),
and VSS also at the ends beside the 64-word delay file and the profile file:

.. code-block:: text

   VSS  macro_clock_buffer4435   216.702  73.98  14.77 mV
   VSS  FILLER_197_3969          216.513  55.62  13.76 mV
   VDD  FILLER_199_3965          216.324  55.89  13.65 mV

Those rows end 8.6 um past the last M5 strap of each rail (x = 208.6 um), and the upright file
cuts the rail, so the rail end is fed from one side. Release 1.2.0 has the same grid and the same
dead ends, and dropped 12.1 mV there. In this layout the corner (x 185 to 218 um, y above 44 um)
draws 1.48 mW against 0.85 mW in release 1.2.0, with 666 flip-flops (635 of the FFT's) against
375 (mostly stage one's), and the macro clock buffers of the file and a 12x tree buffer sit at
the rail ends themselves. The grid's own background there rose from about 4 to 7.5 mV, and the
buffers add 7 mV at the end.

The next layout (run r18) keeps the grid as it is and keeps every cell out of the last 4.32 um
of rail before each upright file's halo, on both sides, so that buffers and logic sit nearer a
strap.

Worst paths at 800 ps against release 1.2.0
-------------------------------------------

``scripts/slack_by_unit.py`` on the two sign-offs' timing tables (setup at SS, 800 ps):

.. code-block:: text

   unit                    before     after   change  under 50 ps
   u_report                 +26.6     +19.3     -7.3            4
   u_profile                +25.2     +23.7     -1.5           21
   u_peak                   +24.5     +23.7     -0.8           31
   u_stage_one              +22.4     +25.1     +2.7          109
   u_fft                    +23.9     +25.5     +1.6          170
   u_sequencer              +42.7     +27.4    -15.3            3
   u_derotator              +27.2     +29.9     +2.7           41
   u_nco                    +35.6     +30.3     -5.3           16
   u_root_multiply          +29.5     +32.2     +2.7           35
   u_buffer                 +73.6     +60.3    -13.3            0
   top                      +74.1     +63.5    -10.6            0
   u_stream_in              +83.1     +94.8    +11.7            0
   u_gate_engine           +167.1    +143.7    -23.4            0

Release 1.1.0's layout is release 1.2.0's without ECO 1's 86 cells, and r14 found its figures
equal but for the changed paths, so the comparison holds for it too. The worst endpoint is now
``m_axis_tready`` into the output stage's count (+19.3 ps against +26.6 ps), and the sequencer
and the buffer lost 13 to 15 ps; stage one, the FFT and the derotator gained 2 to 3 ps. No spare
lies on a functional path; the islands take 0.8% of the cell area, and the nearest to the east
edge's output stage are islands 23 and 24 (x = 449.3 um), which we did not trace further. ECO 1's
logic, now synthesized with the rest of ``peak_search``, leaves the peak search at +23.7 ps
against +24.5 ps in release 1.2.0. The same comparison on a layout of the new RTL without spares
and with the pins placed by ``place_pins`` (run r15) gave ``m_axis_tready`` +8.8 ps: the pin
table brought most of it back.
