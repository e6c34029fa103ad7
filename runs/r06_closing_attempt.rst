r06: first whole sign-off from a clean build
============================================

``make THREADS=8 signoff`` ran from a clean checkout of commit 8719954 into an empty build
folder: synthesis, the layout to GDS and the views, the whole sign-off in both modes at every
corner (with ``--record``), and the project's checks on the final netlist. It took 49
minutes, of which the sign-off took about 36. The layout came out identical to r05 (the same
slack, skew and area), so the M7 straps over the macros held.

Every check passed but one:

.. code-block:: text

   ERROR macros       15 of 19 items passed, 1712 s
           error model/fakeram7_2048x39: the model cannot be read: %Error: tb/models/fakeram7_2048x39.v:46:20:
           Can't find definition of scope/variable: 'prach'
   SIGNOFF FAIL prach (not signed off): 27 passed; failed: macros

Cause. The macro models had just gained their clock pin checks, and to keep them quiet in
scan shift they read the top's ``scan_en`` through an upward reference (``prach.scan_en``).
That resolves in every testbench, whose design has ``prach`` above the macro, but the
sign-off's macro check builds each model alone, where no ``prach`` exists. The bench,
gate-level, coverage and mutation checks passed with the same models.

Fix (commit 91642c8). The models now read nothing outside their own pins: their checks are
on in every run unless ``+scan_shift`` is given, which only the scan shift simulation passes.
Without it, the scan shift run on the routed netlist fails at once on the models' checks
(``u_bank_a.u_macro: clk rose with ce_in low``), which shows that the checks are live in
netlist runs. ``signoff run --only macros,bench`` then passed (19 of 19 and 15 of 15).

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (old grid)
     - r06
   * - setup slack, func, SS
     - +24.5 ps
     - +43.3 ps
   * - hold slack, FF (both modes)
     - +8.9 ps
     - +8.9 ps
   * - port skew, SS
     - 17.8 ps
     - 18.7 ps
   * - IR drop, VDD and VSS
     - 4.09% and 4.46%
     - 2.16% and 2.18%
   * - power on the workload, SS
     - 41.3 mW
     - 42.0 mW
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - project checks
     - pass
     - pass (idle 10.7%, quarter rate 34.9%, SLVT 11.4%, gated 98.4%)

The setup slack is better than r04's +24.5 ps because the layout changed with the grid
(r05). The figures this run recorded in runs/signoff.csv were not kept, since the run did not
pass; the release run (r07) recorded its own.
