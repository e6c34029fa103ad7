r05: M7 straps over the macros
==============================

Cause (runs/r04): the 64-word FFT delay file is 8.36 um wide and falls between two M7 straps
of the core grid, which stand 21.6 um apart, so the 1.5 mW assumed for it ran sideways on
M6 before it reached M7 and the M8 and M9 mesh.

Fix: every macro grid now carries M7 straps of its own at a 4 um pitch, joined down to M6
and up to M8 (flow/pdn.tcl, ``macro_m7_pitch`` in flow/settings.tcl). The layout was rebuilt
from the grid stage onwards and checked with ``signoff run --only grid,power,ir``:

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - IR drop VDD
     - 4.09% (25.8 mV)
     - 2.16% (13.6 mV)
   * - IR drop VSS
     - 4.46% (28.1 mV)
     - 2.18% (13.8 mV)
   * - worst point
     - u_fft.u_delay64 (236.3, 61.5)
     - the same
   * - power with macros (workload)
     - 41.3 mW
     - 42.0 mW
   * - setup / hold at SS, flow's own extracted timing
     - +18.5 / +24.6 ps
     - +33.4 / +25.6 ps
   * - hold at FF, flow's own
     - +9.4 ps
     - +9.4 ps
   * - router markers
     - 0
     - 0
   * - area, utilization
     - 19,509 um2, 57.5%
     - 19,582 um2, 58%

Both figures are estimates, since the macros' power is the assumed one. Not run on the r05
layout: the whole sign-off (slack, clocks, decks and the rest were last run on r04), and
the project's checks on its final netlist. The picture is r05_grid.png.
