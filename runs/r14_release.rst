r14: release 1.2.0, ECO 1 signed off at both grades
====================================================

ECO 1 changes the peak's tie-break to window order with 86 cells on release 1.1.0's routed
layout (doc/plan.rst, section ECO 1). Release 1.2.0 is commit 8c8dfa5, which differs from
commit 6e68534 in this record, runs/signoff.csv and documents alone. Commit 6e68534 was cloned
into an empty folder beside the project's checkout, with build/ a link to an empty folder and HOME an empty folder, and
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran there. It rebuilt release 1.1.0's layout,
synthesized the patched copy, applied the ECO, finished it to GDS and views, timed the changed
paths, compared the scan chains, and signed off both ECO configurations side by side with
``--record``, beside the project's checks on the ECO's netlist at both periods. Both ended in
SIGNOFF PASS, and the run took 81.2 min (4,873 s). Its 34 rows are now in runs/signoff.csv.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3686 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3724 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: release 1.1.0's layout, ECO 1 and both sign-offs in 4872 s

An earlier attempt of the same run, from a clone outside the project's folder, found no
build/eco1/synth.v (``make signoff`` did not yet synthesize the patched copy) and no lock to
compare, so size, equiv, gatesim and lock could not run; its other figures equal these.

The ECO
-------

.. image:: r14_eco1_cells.png
   :alt: the ECO's 86 cells in red, east of the profile file near the middle of the strip's height

.. image:: r14_eco1_cells_zoom.png
   :alt: the area around the ECO's cells, each cell drawn, the new ones in red

The 86 cells (32 XNOR2, 11 AND4, 10 AND2, 8 INV, 8 MAJ, 7 AO21, 6 OA22, one each of XOR2,
NOR3, NAND3 and AND3, all RVT, 11.1 um2) lie within 388.6 to 403.7 um by 35.9 to 43.2 um,
beside the peak search's registers east of the profile file (make eco1-picture). The [frozen]
check of both configurations, against build/prach/eco.def:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r14
   * - cells added, removed, resized, moved
     - 86, 0, 0, 0
     - 86, 0, 0, 0
   * - nets rerouted
     - at most 197
     - 192: the 86 new nets, the 93 that changed pins, and 13 neighbours that the router moved
   * - ports, pins, pin order, outline, clock tree, placement; wires on M8, M9, V7, V8, V9
     - no change
     - 0 changes in each of 11 items

The ECO stage left no new cell needing a faster threshold voltage, and the router ended with 0
violations. The chain descriptions of the start and ECO netlists are equal (``chains: pass, 8
chains of 12051 flip-flops in the same order and with the same inversions``), and the check
rejects two flip-flops swapped in chain 3. The floorplan check on the ECO stage's DEF holds
every rule (58.0% of the core, SLVT 10.8% of 67,338 cells).

Changed paths
-------------

scripts/eco1_paths.tcl on release 1.1.0's final layout (before), on the incremental route and
on the ECO's final layout (after), with the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - path (worst)
     - before, SS 800
     - after, SS 800
     - before, SS 909
     - after, SS 909
     - before, FF hold
     - after, FF hold
   * - enables of ``peak`` and ``peak_bin`` (``take``)
     - +82.0
     - +65.4
     - +191.0
     - +174.4
     - +86.7
     - +89.4
   * - tie branch (after: through the new cells)
     - +184.4
     - +87.6
     - +293.4
     - +196.6
     - +110.2
     - +117.0
   * - from ``window_start`` to the enables (new)
     -
     - +160.1
     -
     - +269.1
     -
     - +158.0
   * - D of ``peak`` and ``peak_bin``
     - +517.2
     - +498.6
     -
     - +607.6
     - +26.4
     - +30.1
   * - whole block
     - +22.5
     - +22.5
     - +131.5
     - +131.5
     - +2.1
     - +2.1

All in ps. The figures after the incremental route equal the final ones. The enable's worst
path still runs through the greater-than (from ``peak[3]``), 16.6 ps slower for the 64 new loads
on the value registers' QN nets, and the tie branch lost 96.8 ps of its 102.4 ps lead, inside
the plan's 100 ps budget. The sign-off's worst setup is +22.4 ps at 800 ps and +131.4 ps at
909 ps, and its worst hold +8.9 ps at FF, as for release 1.1.0.

Sign-off figures
----------------

Equal to release 1.1.0's (runs r11 and r12) but for the cells, setup at TT (0.2 ps less) and
port skew (0.1 ps more): setup at SS / TT / FF +22.4 / +120.7 / +169.6 ps at 800 ps and +131.4 /
+229.7 / +278.6 ps at 909 ps; hold +8.9 ps at FF,
+24.9 ps at SS and +16.5 ps at TT in both modes; static IR drop 1.77% / 1.93% (VDD / VSS, 800 ps) and
1.56% / 1.70% (909 ps); power 47.9 mW and 42.3 mW; port skew 10.0 ps, clock skew 27.5 ps,
clock slew 25.4 ps; 67,338 placed cells (release 1.1.0: 67,252), 58.0% utilization; 60,742
synthesized cells in the patched copy; 0 router violations, DRC and LVS pass; ``equiv`` 6 of 6
(every register's next state equal to the patched copy's synthesis); mutants on the patched RTL
28 of 30 and 18 of 20; coverage 99.3% of lines and 98.8% of branches; ``pass_cycles`` 6,193.

The project's checks on the ECO's netlist: power idle/full 11.3% and quarter/full 35.3% at 909 ps,
10.9% and 34.8% at 800 ps; shares SLVT 10.8%, gated flip-flops 98.3%; scan shift through all
eight chains; no unknown control output after reset in the patched RTL or the netlist;
``scan_en`` at 800 ps +6,758.6 ps setup at SS and +38.5 ps hold at FF; each bad input rejected.

Release bars
------------

Commit 8c8dfa5 adds the 34 rows and documents. The checkout dropped its written copy of
runs/signoff.csv (``git checkout -- runs/signoff.csv``) and moved to 8c8dfa5 by a fast-forward,
and the rest ran on the same build:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` (commit 6e68534)
     - SIGNOFF PASS for ``prach_eco1`` and ``prach_fast_eco1`` (29 passed each; not
       applicable: antenna, rebuilt, levels, faults, record), every project check and bad input
       as required, exit 0
     - 81.2 min (4,873 s)
   * - ``make THREADS=8 read-views`` (commit 8c8dfa5)
     - every view of both grades read back, port tables ``pass: 0 faults``, exit 0; the port
       tables' sign-off column was empty (below)
     - 78 s
   * - ``signoff run signoff/prach_eco1.toml --release -j 4 --out build/signoff/release_prach_eco1``
     - SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults), exit 0
     - 64.2 min (3,850 s)
   * - ``signoff run signoff/prach_fast_eco1.toml --release -j 4 --out build/signoff/release_prach_fast_eco1``
     - SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults), exit 0
     - 64.5 min (3,872 s)
   * - the project's register-by-register job of the ECO's final netlist against the patched
       copy's synthesis (build/eco1/equivalence_eco1.pass), by hand on the same build
     - EQUIVALENT (exit 0)
     - about 1 min

The release bars ended so (``record`` compares with runs/signoff.csv):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3596 s
   PASS  mutants      2 of 2 items passed, 3836 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3655 s
   PASS  mutants      2 of 2 items passed, 3857 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release`` true and nothing left unrun, and the record check found all 19
figures of each configuration within its bounds of r14's rows.

The read-back's port table looked for the sign-off's reports in build/signoff/ instead of
build/signoff/prach_eco1 and prach_fast_eco1 (the shell read ``$grade_eco1`` as one variable),
so its sign-off column stayed empty. Run by hand on the same logs with the right folders, both
grades give ``ports: pass: 0 faults``, with the models within 1.5 ps of the sign-off on every
row (``scan_in`` hold at FF, 27.1 against 25.6 ps, as for release 1.1.0). At 800 ps the
sign-off reads ``m_axis_tready`` +26.6 ps (model +26.5 ps), the west inputs +83.1 ps and the
east outputs +81.3 ps. The Makefile was corrected after the release (commit 2c3cdd1), and so
was ``make signoff``, which now runs the job above itself (review finding K2, commit c514a0f).
