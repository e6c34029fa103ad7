r22: the reset mends' new layout on the development build
=========================================================

The RTL of commit cd763ea (input ready gated by the pin register and the local reset, the macro
wrappers' valids reset, ECO 2's window rule) was laid out from synthesis on the development
build at ``THREADS=8``, with the flow, pins, outline, grid and spare islands of release 1.3.0,
and ``make signoff`` ran on it from commit 0976679. Times are wall-clock on 15 cores.

.. image:: r22_final.png
   :alt: the new layout, buffer banks at the west end, delay and profile files on the north edge, root store on the south edge

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - synthesis to the final stage (``make build/prach/6_final.odb``)
     - 60,320 cells synthesized (release 1.3.0: 60,742), 68,194 placed, 0 router violations;
       the final stage's own timing at 800 ps: setup +8.2 ps at SS, hold +9.6 ps at FF, clock
       skew 32.2 ps at SS
     - about 10 min
   * - ``signoff run signoff/prach_fast.toml --only slack,electrical``
     - both pass: setup +5.9 ps at SS (``m_axis_tready`` to ``u_report.stage_count[1]``), hold
       +9.3 ps
     - 290 s
   * - ``make signoff``
     - exit 2: SIGNOFF FAIL on both configurations, every project check passed
     - 2,568 s

Both sign-offs failed in the same checks, for two causes, and passed every other check
(timing in both modes at SS, TT and FF, clocks, electrical, IR drop, DRC, LVS, routing,
equivalence, power, record):

.. code-block:: text

   ERROR macros       15 of 19 items passed
        error model/fakeram_256x128: the model cannot be read: %Error: tb/models/fakeram_256x128.v:27:20:
        Can't find definition of scope/variable: 'prach'
   FAIL  gatesim      22 of 24 items passed
        fail synth/test=reset_short,max_cycles=90000: fails from seed1, seed2, seed3, ones: BENCH FAIL,
        after: ERROR: run passed its budget of 280164 cycles (+max_cycles=90000 beyond idle time)

- **Macro models.** The models reached the block's ``scan_en`` upwards by the block's module
  name. The sign-off reads each model alone, with the model as the top, where that name does
  not exist. A checker bound into the models from the bench was tried next and refused by the
  design check (``bench/inside``: the bench reaches inside the design). The models now read
  ``macro_scan::scan_en``, which a probe bound into the block sets in the project's own
  simulations (commit 44c2250); the sign-off's design, bench and macros checks pass with them.
- **reset_short.** The case was extended by eight occasions while the run was going, and the
  sign-off read the new case with the old ``+max_cycles=90000``. The bench, coverage, mutants and
  gatesim checks of prach_fast, and mutants and gatesim of prach, failed on that budget alone.
  With ``+max_cycles=120000`` (commit 07a4a0b) the sign-off's bench check passes the case.

Figures of the sign-off, against release 1.4.0's (run r21):

.. list-table::
   :header-rows: 1

   * - figure
     - 909 ps
     - 800 ps
     - release 1.4.0
   * - setup slack, SS
     - +114.9 ps
     - +5.9 ps
     - +130.4 and +21.4 ps
   * - hold slack, FF
     - +9.3 ps
     - +9.3 ps
     - +9.7 ps
   * - IR drop, VDD and VSS
     - 1.35% and 1.24%
     - 1.54% and 1.41%
     - 1.35% and 1.25%, 1.53% and 1.41%
   * - power
     - 42.7 mW
     - 48.4 mW
     - 42.8 and 48.4 mW

The worst setup path at 800 ps is the same east input path as in release 1.4.0, from
``m_axis_tready`` through its 450 ps budget; it lost 15.5 ps to the new placement. The build's
base record was written here and committed as runs/r22_base_record.json, so that the clean
rebuild of run r23 is compared with it.

Not run here: the read-back of the views, the frozen check against release 1.2.0's abstract and
the release bars (run r23).
