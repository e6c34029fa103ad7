r23: release 1.5.0 from a clean checkout
========================================

A clean checkout of commit 2ae331a into an empty build folder, with an empty HOME, built the
new layout of the reset mends from synthesis and signed it off at both grades. Times are
wall-clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make THREADS=8 signoff``
     - exit 0: SIGNOFF PASS ``prach`` (909 ps) and ``prach_fast`` (800 ps), 28 checks passed
       each (not applicable: lock, frozen, antenna, rebuilt, levels, faults); the project's
       checks passed at both periods; both equivalence jobs EQUIVALENT; the rebuild equal to run
       r22's base record in every component and layer
     - 3,065 s
   * - ``make THREADS=8 read-views``
     - exit 0: every view read back, the port tables with 0 faults at both grades, the timing
       models within 8.8 ps of the sign-off over every row (within 1.3 ps in the functional
       mode but for the hold of the test inputs, 5.4 ps)
     - 22 s
   * - ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record
       --record``, one configuration in each of two copies of the checkout
     - both pass; the figures of both configurations written to runs/signoff.csv and committed
       (c152bce)
     - 438 s and 453 s
   * - ``signoff run --release`` on both configurations, side by side, at c152bce
     - exit 0: SIGNOFF PASS on both, 28 checks passed each, record 19 of 19 against the rows
       just recorded
     - 1,555 s and 1,553 s
   * - the checkout brought to 307c70d (records and documents; no file that builds the layout or
       feeds the sign-off changed), ``signoff run --release`` on both again
     - exit 0: SIGNOFF PASS on both, 28 checks passed each, record 19 of 19; 307c70d is release
       1.5.0
     - 1,994 s and 1,959 s

The ``lock`` check is not applicable in a checkout outside the project's home, as in runs r20
and r21; the development tree's ``signoff lock`` passes. The first attempt at the release bars
combined ``--release`` with ``--record`` and was refused (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the figures were recorded
first.

From the log of ``make signoff``:

.. code-block:: text

   base: record runs/r22_base_record.json of commit 0976679cacf18c439eb808d01254162da951a926
   base: PASS, 488457 components, the die area and 19 GDS base layers as recorded (0 of 21 routing layers differ), in 19 s
   spares: PASS, 24 islands, 696 spare cells, 1.02% of the standard cells and 0.82% of their area, worst reach 33.81 um
   power: pass, standard-cell power idle/full 11.2% (limit 15%), quarter/full 35.3% (limit 40%), full 18.000 mW of cells and 11.800 mW of macros
   scan_mode (build/prach/6_final.v): pass
   SIGNOFF PASS prach: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the sign-off against release 1.4.0's (run r21):

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach``, 909 ps
     - ``prach_fast``, 800 ps
     - release 1.4.0
   * - setup slack, SS
     - +114.9 ps
     - +5.9 ps
     - +130.4 and +21.4 ps
   * - setup slack, TT and FF
     - +215.6 and +269.2 ps
     - +106.6 and +160.2 ps
     - +228.6 and +278.7, +119.6 and +169.7 ps
   * - hold slack, FF
     - +9.3 ps
     - +9.3 ps
     - +9.7 ps
   * - clock skew, port-register skew
     - 33.3 and 13.8 ps
     - the same
     - 32.4 and 9.9 ps
   * - IR drop, VDD
     - 1.35%
     - 1.54%
     - 1.35% and 1.53%
   * - power
     - 42.7 mW
     - 48.4 mW
     - 42.8 and 48.4 mW
   * - cells synthesized and placed
     - 60,320 and 68,194
     - the same
     - 60,610 and 68,261
   * - DRC markers in stock rules, not judged
     - 34,507
     - the same
     - 33,923
   * - mutants, coverage
     - 28 of 30, 18 of 20; 99.3% and 98.8%
     - the same
     - the same

The worst setup path is the east input path from ``m_axis_tready`` through its 450 ps budget at
both grades, as in release 1.4.0; the new placement took 15.5 ps from it. Every gate-level run
passes on both netlists from three random starts and from all ones, reset_short and the short
power-up resets included.

The frozen check of ports, pins, pin order and outline against release 1.2.0's final DEF
(``make check-abstract``) ran on the development build of run r22, whose layout this run matched
in every component and layer: 4 of 4 items, 0 changes. The CI rehearsal on the same commit, from
a clean checkout with an empty HOME, passed 16 of 16 steps in 486 s, and on 307c70d in 723 s
(beside the release runs).

Not run: the spare power (``make spare-power``) and the failing-endpoint grouping, which nothing
in this release asks for.
