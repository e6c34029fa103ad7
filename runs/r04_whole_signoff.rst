r04: first whole sign-off
=========================

The whole sign-off ran on the routed layout of r03 (``signoff run signoff/prach.toml -j 8
--record``, 37 minutes), both modes, every check, and the project's own checks ran on the
final netlist, DEF and SPEF (``make -k checks`` with the final files).

Every check passes except the static IR drop:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2181 s
           fail drop/VDD: 4.0883 % (at most 3), 25.8 mV at u_fft.u_delay64.g_64.u_macro (236.284, 61.488)
           fail drop/VSS: 4.459 % (at most 3), 28.1 mV at u_fft.u_delay64.g_64.u_macro (236.284, 61.488)
   figures: ... setup_slack_ns=0.024516 hold_slack_ns=0.008852 port_skew_ns=0.017757 clock_slew_ps=25.285 power_mw=41.314

The run started with pending rows for checks that had not yet run on a routed netlist
(gatesim, structure, equiv, rtl, crossings, sdc, constrained, exceptions); all of them
passed, so their rows were removed afterwards and those checks show as FAIL only for the
stale rows in this run's log.

.. list-table::
   :header-rows: 1

   * - project check
     - result on 6_final
   * - reset, four states
     - no unknown control output in 601 cycles, RTL and netlist
   * - scan shift
     - 8 chains of 1,496 to 1,498 flip-flops, 0 mismatches
   * - shares
     - SLVT 6.0%, 98.4% of flip-flops gated, no SLVT clock cell
   * - clock
     - utilization 57.5%, insertion 363.1 ps mean, skew 25.7 ps, port registers within 10.9 ps
   * - power (SS, extracted)
     - full 16.7 mW of cells and 11.7 mW of macros; idle 10.1%, quarter rate 33.9%

Diagnosis of the drop. The sign-off's drop analysis puts each macro's assumed power (1.5 mW
for a register file) into the grid at the macro. The worst point is the middle of the
64-word FFT delay file, which is 8.36 um wide and lies between two M7 straps of the core
grid (pitch 21.6 um), so its current runs sideways on M6 before it reaches M7 and the M8 and
M9 mesh. The 128-word file beside it has an M7 strap over it and drops 2.6%. The standard
cells drop at most 2.2%.
