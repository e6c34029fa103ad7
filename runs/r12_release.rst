r12: release 1.1.0 sign-off at both grades
==========================================

Release 1.1.0 is commit 72e20cc. Its RTL, constraints, flow and limits are those of commit
2eef8be, whose runs/signoff.csv holds the record of run r11 for both configurations; the two
commits after it change documents only. The commit was cloned into an empty folder, with
build/ a link to an empty folder and HOME an empty folder. ``make signoff`` and ``make
read-views`` ran there one after the other, then the release bars of both configurations side
by side. The equivalence jobs ran on the same build while the release bars ran:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make THREADS=8 signoff``
     - synthesis, the layout at 800 ps to GDS, every view of both grades, the whole sign-off of
       ``prach`` (909 ps) and ``prach_fast`` (800 ps) side by side, and the project's checks
       on the final netlist, DEF and parasitics at both periods: SIGNOFF PASS for both (29
       passed each; not applicable: frozen, antenna, rebuilt, levels, faults), every project
       check and bad input as required, exit 0
     - 86.0 min (5,161 s)
   * - ``make THREADS=8 read-views``
     - every view of both grades read back, port tables ``pass: 0 faults``, exit 0
     - 98 s
   * - ``signoff run signoff/prach.toml --release -j 4 --out build/signoff/release_prach``
     - the release bars on the same build: SIGNOFF PASS (29 passed), release mode (the report's ``release`` is true and nothing is left unrun)
     - 73.9 min (4,431 s)
   * - ``signoff run signoff/prach_fast.toml --release -j 4 --out build/signoff/release_prach_fast``
     - the release bars on the same build: SIGNOFF PASS (29 passed), release mode (the report's ``release`` is true and nothing is left unrun)
     - 73.4 min (4,401 s)
   * - ``make THREADS=8 equivalence``, on the same build
     - both jobs EQUIVALENT (tools/README.rst, section Equivalence)
     - 57 s

The sign-off of ``make signoff`` ended so (``record`` compares with runs/signoff.csv):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3122 s
   PASS  mutants      2 of 2 items passed, 3715 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  gatesim      24 of 24 items passed, 3131 s
   PASS  mutants      2 of 2 items passed, 3761 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4202 s
   PASS  mutants      2 of 2 items passed, 4415 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 4165 s
   PASS  mutants      2 of 2 items passed, 4384 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Equal to r11
------------

All 34 rows of runs/signoff.csv (17 figures for each configuration, written from run r11)
equal this run's figures to the digits recorded. The figures of r11's table equal this run's: setup at
SS / TT / FF +131.4 / +229.9 / +278.6 ps at 909 ps and +22.4 / +120.9 / +169.6 ps at 800 ps;
hold +8.9 ps at FF, +24.9 ps at SS and +16.5 ps at TT in both modes; static IR drop 1.70%
(909 ps) and 1.93% (800 ps) on the worse rail; power 42.3 mW and 47.9 mW; port skew 9.9 ps,
clock skew 27.5 ps, clock slew 25.4 ps; 60,676 synthesized and 67,252 placed cells, 58.0%
utilization, 0 router violations; mutants 28 of 30 and 18 of 20, coverage 99.3% of lines and
98.8% of branches; ``pass_cycles`` 6,193 at both periods.

The project's checks give r11's figures: SLVT 10.9% of cells, 98.3% of flip-flops gated
(limit 92%), standard-cell power idle 11.3% and quarter rate 35.3% of full load (17.5 mW) at
909 ps and 10.9% and 34.8% (19.8 mW) at 800 ps, eight chains shifting with 0 mismatches in
12,568 bits, no unknown control output in 601 sampled cycles after reset on the RTL and the
final netlist, and ``scan_en`` at 800 ps with +6,759.6 ps of setup at SS and +38.5 ps of hold
at FF on the clock gates' SE pins (its bad case with one cycle misses by 1,240.4 ps). The
floorplan check holds every rule, the frozen outline included.

r11's build folder was not kept, so the databases were not compared byte for byte; r11 itself
built the same layout twice with a byte-identical DEF and netlist.
