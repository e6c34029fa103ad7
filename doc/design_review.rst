Siskin-PRACH design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding below comes with the case that fails, and the plan was changed as the
fix column says. A second set of cases (S1, S2) was found later by reading the plan against
the requirements; nothing was run for them beforehand. A third set (F1 to F6) comes from a
review of the landed design and its scripts after the first whole sign-off.

Runs are named as in doc/verification.rst (testbench runs, ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An inverse frame after an empty slot (I_0 of the first pass, I_11 of the last, a pass
       after a wait for output room) starts 512 cycles after its forward frame and reads
       products that are not written yet, with read and write meeting on one single-port bank.
     - high
     - ``sequencer`` starts I_s only after ``product_done`` for symbol s; ``buffer_bank`` asserts one
       access a cycle.
     - runs workload (one pass an occasion), backpressure_deep (passes held by a full output
       queue), bit-exact against the model with the bank assertion active
   * - R2
     - A clock trunk fed from the west end puts east-end ``m_axis`` registers about 180 ps after
       west-end ``s_axis`` registers, against 45 ps allowed around the mean.
     - high
     - The plan ran the trunk from the west pin to the middle of the strip. The balanced tree
       that the tree builder makes from the west pin already holds the port registers within
       12 ps of the mean at SS and FF, so no separate trunk was added (runs/r03).
     - sign-off ``clocks`` check (port skew 17.8 ps) and ``make check-clock`` on the routed layout
   * - R3
     - A pass report (peak 32 bits, window sum 40, bin 8, root 3, hypothesis 4, flag 1) does not
       fit one 64-bit beat.
     - medium
     - Two beats a pass: identification, flags and window sum in the first, peak value in the second.
     - every run compares every field of every beat with the model
   * - R4
     - A FIFO room test that ignores passes in flight lets two reports into one free entry and
       drops one.
     - medium
     - ``report_out`` keeps credits; each pass's descriptor reserves its two beats, each occasion
       its header and trailer, each configuration packet its echo; overflow is asserted.
     - run backpressure_deep (``m_axis_tready`` low 80% of cycles across several passes), reset
       (report held by ``m_axis_tready`` low)
   * - R5
     - Forward reads lead the engine by the derotator's depth and inverse reads do not, so reads
       of I_(s-1) and F_(s+1) meet on one bank at each boundary.
     - medium
     - ``derotator`` gives inverse inputs and zero bins the same delay as forward samples.
     - bank assertion in every run
   * - R6
     - Error counts in the header are not final, and a header held for them blocks every pass
       report behind it.
     - medium
     - The counts go in a trailer beat with ``tlast``.
     - run secded (single and double stuck bits in both banks)
   * - R7
     - A full-scale preamble gives forward bins of about 44,000, over the 16-bit range of a
       stored product.
     - medium
     - The narrowing to 16 bits (round half to even, saturation) is part of the fixed arithmetic.
     - run fullscale, bit-exact against the model
   * - R8
     - A root packet of the wrong length leaves a spliced root enabled, or runs into the next root.
     - medium
     - The header clears the loaded flag, only exactly 139 bins set it, writes stop at the root's
       36 words, the echo gives the status, and the report marks the root as not loaded.
     - run config (short and long root packets, each followed by an occasion that enables the root)
   * - R9
     - A synchronous reset cannot reach registers behind a closed clock gate, so the output
       queue pointer keeps a random value and ``m_axis_tvalid`` is unknown after reset.
     - medium
     - The local reset is ORed into every region gate enable, and fine gates inferred from
       ``if (rst) ... else if (enable)`` include the reset; ``report_out`` has no region gate.
     - run reset; ``make check-reset-x`` (four states, RTL and final netlist); sign-off ``gatesim``
       from random starts on both netlists (runs/r04)
   * - R10
     - Ungated macro clocks draw about 24 mW in every run.
     - medium
     - Each macro clock is gated in its wrapper by the access enable. Power ratios are taken on
       standard-cell power, with macro power beside them.
     - ``make check-power``, the three power runs on the final netlist (runs/r04)
   * - R11
     - Idle power at the slow corner is near 15% of full load.
     - medium (estimate)
     - Region gates open only while an occasion is in flight; no SLVT in flip-flops, clock
       gates or clock buffers.
     - runs idle and quarter, ``make check-power`` (idle 10.1%, quarter rate 33.9%, runs/r04)
   * - R12
     - One correlator gives a 15,400-cycle occasion and a quarter-rate period over 60,000 cycles.
     - medium
     - ``NUM_CORRELATORS`` is 2.
     - run quarter (length under 60,000 cycles)
   * - S1
     - Coarse gates that open only while an occasion is in flight stop ``report_out`` with a beat
       held at the output, which then transfers every cycle once ``m_axis_tready`` rises, and stop
       the root-store path between occasions.
     - high
     - ``report_out`` runs on the free clock with fine gates only; the east gate also follows
       ``root_cfg_active``.
     - runs backpressure_deep and reset (reports held after their occasion ends), config (root
       writes between occasions, then used)
   * - S2
     - Profile values arrive in bit-reversed order, so a search that keeps the first of equal
       maxima reports bin 128 where a search in bin order reports bin 64.
     - medium
     - The lowest bin number wins a tie (doc/interface.rst), and ``peak_search`` compares bin
       numbers on equal values.
     - run fullscale (all-zero occasion with the window at bins 64 to 191)
   * - F1
     - The floorplan recomputes the die from every synthesis, so a changed netlist moves the
       outline that the specification fixes at RTL freeze.
     - medium
     - flow/outline.tcl freezes the die of 466.56 by 77.76 um, and the floorplan check fails any
       other die or core.
     - make check-floorplan (rule frozen) and check-floorplan-bad
   * - F2
     - Mutants that keep a macro clock or a region gate running change only power and
       survive, so nothing holds the gating that the power targets rest on.
     - medium
     - The specification says when each region gate opens and each macro clock pin rises, and
       the macro models fail a run on a clock edge without an access. A directed output stall
       holds a pass start on a full queue.
     - every testbench run (macro models), run backpressure_deep (stall of 33,000 cycles), sign-off
       mutants on both draws
   * - F3
     - The flow's multicycle of 11 and 10 cycles on ``scan_en`` rests on a tester rule that
       nothing checks.
     - medium
     - The scan shift testbench asserts ten steady cycles on each side of every change.
     - make check-scan and check-scan-en-bad
   * - F4
     - ``NUM_CORRELATORS`` is a parameter, but stage one's lag assignment works only for two.
     - low
     - Any other value stops elaboration; the plan gives the sizing decision.
     - make check-correlators-bad
   * - F5
     - The floorplan, clock and power checks ran in OpenROAD although the layout tool serves
       those steps.
     - low
     - They run under the layout tool (tools/README.rst).
     - make check-floorplan, check-clock, check-power
   * - F6
     - The turned SRAMs are routed to M5 pins that the kit's abstracts do not have, and the
       plan did not say why the macros are turned.
     - high
     - The plan derives the orientation and the pin access; the integration notes state the
       requirement on the real macros. Open in signoff/pending.
     - runs r03 (first routing), r06 (routing, LVS and macro checks on the M5-pin abstracts)

Faster grade
------------

The plan for the faster grade (doc/plan.rst, section Faster grade) was reviewed twice. The
first review (G1 to G4) came with the job and its fixes are part of the plan. The second (H
rows) was made by a reviewer who had no part in the plan's change and had the requirements,
the plan's section, the two RTL changes and the grid change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Three attempts end at -20 ps, so ``prach_fast`` is open with its misses pending, and a
       ``--release`` run on it fails on any open item. A slower grade than 800 ps has no limits.
     - high
     - If 800 ps is missed after three recorded attempts, ``--release`` runs on ``prach`` alone,
       ``prach_fast`` runs without it and the README gives its worst slack as not signed off. No
       slower grade is claimed. The fast limits stand in the lock.
     - the release run record (both configurations' verdicts, or the fallback as stated)
   * - G2
     - The revised units draw new mutants, and three more survivors would take 28 of 30 under
       the bar of 26, with the bench locked and an extra bench not counted at a release.
     - medium
     - Mutants and coverage run on every RTL change before it lands (CI runs both on ``prach``).
       A survivor gets a new run of the locked bench with new vectors from the model; if none can
       catch it, the job stops as blocked.
     - sign-off ``mutants`` and ``coverage`` of both configurations, and CI on each landing
   * - G3
     - runs/signoff.csv holds only ``prach`` rows with a setup slack of 43.3 ps, so a layout that
       meets 800 ps moves ``prach``'s slack beyond 2% of its period, and ``prach_fast`` has no
       rows: the clean release run fails the record check on both.
     - medium
     - After the last change to the layout each configuration runs once with ``--record``, and
       the file is committed before the release run.
     - the ``record`` check in the release run
   * - G4
     - At 800 ps the macro power grows by 909/800 and the drop reaches about 2.5%, which would
       take part of the chip's 0.8%.
     - medium
     - The fast grade's limit is 2.2% on each rail, so one chip grid serves both grades. Each
       upright register file gets M6 straps of its own (runs r09 and r11).
     - sign-off ``ir`` of ``prach_fast``
   * - H1
     - After reset ``m_axis_tlast`` comes from an output-stage entry that has no reset, so it is
       unknown in all 601 sampled cycles of the four-state reset check (release 1.0.1: none), and
       after a lone echo the read pointer stays on the unwritten entry.
     - high
     - The stage's two last flags are a reset register of their own, as the old output
       register's was; the data bits stay unreset.
     - ``make check-reset-x`` on the RTL and the final netlist (0 of 601), now also in CI on the
       placed netlist
   * - H2
     - The plan said that no port reaches a clock gate, but ``s_axis_tvalid`` still reaches the
       enables of four gates (``clockgate$_3`` to ``_5`` of ``payload_count``, ``clockgate$_7`` of
       ``credit_hold``), whose enables are deeper than the beat registers' old one, and the plan
       gave no slack for them.
     - medium
     - The plan names the four and keeps them: they count taken beats and cannot know of a beat
       before it is offered. Their gating checks are stated at both grades.
     - sign-off ``slack`` (gating checks into ``ENA``) of both configurations, run r11
   * - H3
     - The decision that no multiplier needs a pipeline stage rested on layouts with no record,
       whose synthesis estimated a miss of 85 ps and whose layout timer read +12.4 ps.
     - medium
     - The runs that decided it are recorded (r10, r11) with the sign-off's timing at both
       grades, and the decision is taken on those figures.
     - runs r10, r11 and r12 (sign-off timing of ``prach`` and ``prach_fast``)
   * - H4
     - The grid change was not shown to meet 2.2%, and r09's worse rail was VSS (2.48%), which
       the plan left out.
     - medium
     - Both rails are stated at 800 ps for the new grid.
     - sign-off ``ir`` of ``prach_fast`` in runs r11 and r12
   * - H5
     - The stage budgets disagreed: the same terms give 649 ps at 800 ps and 758 ps at 909 ps, not
       the 740 ps the plan gave, and the reconvergence credit entered neither.
     - low
     - The budget is derived once from r09's worst path with every term, at both periods.
     - doc/plan.rst, section Faster grade, checked against r09's worst path
   * - H6
     - The output stage's select adds logic to all 65 east data outputs (synthesis estimates
       186.6 ps from ``stage_read`` to ``m_axis_tdata[15]``), the plan gave no output figure, and
       the ports came out of synthesis on OR2 cells, which needed a later commit for the
       sign-off's port-buffer rule.
     - low
     - The plan names the select and the output buffers that the clock-tree stage now adds, and
       states the east output slack at both grades.
     - sign-off port budgets and ``electrical`` of both configurations in run r12, and the clock
       tree stage's log (an output buffer at each ``m_axis`` output)

ECO 1
-----

The plan for ECO 1 (doc/plan.rst, section ECO 1) was reviewed twice. The first review (E1 to
E5) came with the job and its fixes are part of the plan. The second (K rows) was made by a
reviewer who had no part in the plan and had the requirements, the plan's section, the patch,
the ECO's scripts and the first ECO run's results. Finding S2 above set the rule that release
1.2.0 changes; its run, fullscale, stays in release 1.1.0's description, and fullscale_eco1
holds its occasions in the ECO's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The bench reads its vectors under the project's tests/cases by test name, so cases added to
       the patched copy under build/ are never read. No case of release 1.1.0 has a tie across
       the wrap (its only all-zero profile uses window 64 with ``window_log2`` 7), so the ECO's
       bench would pass on release 1.1.0's netlist and the new compare's mutants would have no
       case.
     - high
     - The ECO's cases are new files in tests/cases from the patched generator (fullscale_eco1,
       config_eco1), and the ECO's descriptions run them in the place of fullscale and config.
       The bench and the locked files are unchanged.
     - ``make check-eco1-seen``: fullscale_eco1 fails on release 1.1.0's final netlist at output
       beat 15 (bin 200 expected, bin 0 read); the sign-off ``bench`` of prach_eco1 and
       prach_fast_eco1 passes
   * - E2
     - The first pass beat that differs comes more than 10,000 cycles after reset, so the
       outputs-only equivalence job gives up before it (undecided, exit 2), as a broken job would.
     - medium
     - The change is shown register by register, between release 1.1.0's synthesized netlist
       and the patched copy's, and only NOT EQUIVALENT at the peak search's bin register or its
       enable counts.
     - ``make check-eco1-seen``: NOT EQUIVALENT at 8 points, all at the seven clock gates of
       ``peak`` and ``peak_bin`` (scripts/eco1_seen.py)
   * - E3
     - ``keep`` knows ports, logic, netlist, clock_tree, placement, base_layers, pins, pin_order
       and outline. Scan chains or the power grid there stop the check, which then fails, and
       logic, netlist and base_layers fail on any added gate.
     - high
     - ``keep`` = ports, pins, pin_order, outline, clock_tree, placement; the grid is kept with
       ``layers`` (M8, M9, V7 to V9); a project check compares the chain descriptions of the
       start and ECO netlists; a resized cell that legalization shifts would go under
       ``except``.
     - sign-off ``frozen`` of both ECO configurations; ``make check-eco1-chains`` and its bad
       input ``check-eco1-chains-bad`` (two flip-flops of chain 3 swapped)
   * - E4
     - ``take`` is the window test and (the first value, or nothing found, or a 32-bit
       greater-than, or a tie and the bin compare). A correction gate at the end of ``take``
       sits on the greater-than cone, which feeds the peak registers' clock-gate enable, and
       the plan repaired before routing, so the new nets were not timed before sign-off.
     - medium
     - The structure is chosen from the slack of the paths through ``take``: the tie branch is
       changed at its own input of the enable's driver, off the greater-than cone (the net that
       the first attempt took for the bin compare held only part of it, K1). An XOR at the end
       of ``take`` was tried and left +18.6 ps at 800 ps, against +65.4 ps. The changed paths
       are timed after the incremental route on the sign-off's extraction, at both periods,
       before the final stage.
     - runs r13 and r14: slack of the changed paths and of the gating checks before, after the
       incremental route and on the final layout, at both periods
   * - E5
     - CI ran coverage and mutants on prach, and the plan added them on the patched RTL. CI took
       15.5 minutes with one campaign, and a second of the same size would take it well past 20.
     - medium
     - Coverage and mutants run in CI on the patched RTL only (prach_eco1). Lock, design and
       bench run on all four configurations.
     - CI's run time in the landing's record
   * - K1
     - The net that the first edit took for the bin compare is not the whole compare: over all
       65,536 bin pairs it equals ``in_bin >= peak_bin`` except on 8,128 pairs, all with
       ``in_bin[7]`` set and ``peak_bin[7]`` clear, which a term beside the value bits covers.
       With the XOR on it, ``take`` refuses the new rule's bin on every tie with
       ``peak_bin < window_start <= in_bin`` of that kind; fullscale_eco1's zero occasion of window
       200/7 is one (bin 224 arrives after bin 0, and bin 0 is reported).
     - high
     - The edit changes the tie branch whole, at the input of the enable's driver that reaches
       the bin registers, and checks that exactly one input does. syndrome_eco1 adds two such
       ties with profiles that are not zero.
     - sign-off ``equiv`` of both ECO configurations (run r13 failed, r14 passes); the
       project's register-by-register job of r13's netlist against the patched copy's synthesis
       (NOT EQUIVALENT at the seven clock gates); fullscale_eco1 and syndrome_eco1 on r13's
       netlist (both fail)
   * - K2
     - The project's own equivalence job of the ECO's netlist against the patched copy's
       synthesis exists but no target runs it, so a wrong edit surfaces only in the sign-off's
       ``equiv``, after the final stage, 25 minutes into the sign-off.
     - medium
     - ``make signoff`` runs the job on the ECO's final netlist ahead of the sign-off, and stops
       on a failure. The step came after release 1.2.0's commit, so run r14 ran the job by hand
       on its build.
     - the job: EQUIVALENT on r14's final netlist, NOT EQUIVALENT on r13's (at the seven clock
       gates of ``peak`` and ``peak_bin``)
   * - K3
     - The bench's ties show the change but cannot prove the edit. Of 341 single faults modelled
       on the first edit's 40 cells (stuck pins and nets, one-bit wiring slips, a missing
       inverter), the twelve runs catch 136, and 47 of 64 wiring slips pass (``eco1_in_and0``
       reading ``in_bin[1]`` in place of bit 0, say). The mutant draw puts no mutant on the new
       compare, and 19 of 48 one-bit mutants of the offsets survive the runs.
     - medium
     - The plan names equivalence (the sign-off's ``equiv`` and the project's job) as the proof
       of the edit, and the bench's ties as its demonstration. The survivors are listed in
       doc/verification.rst, section ECO 1.
     - sign-off ``equiv`` and ``rtl`` of both ECO configurations in run r14
   * - K4
     - The first script searched from ``peak_bin``'s clock gates alone (two of the seven). Had
       synthesis cloned the enable for ``peak``'s five, ``peak`` and ``peak_bin`` would have been
       edited apart.
     - low
     - The script starts from all seven gates of ``peak`` and ``peak_bin`` and stops unless they
       share one enable net.
     - the ECO stage's log (seven gates, one enable net) and sign-off ``equiv``
   * - K5
     - The plan called the compare three levels deep (it is four cells, five from
       ``window_start``) and said that hold only gains, though the rerouted QN nets change the
       wire delay of existing short paths such as ``in_bin`` to ``peak_bin``'s D.
     - low
     - The plan gives the depths as built and times hold on the existing paths of the rerouted
       nets.
     - scripts/eco1_paths.tcl, hold of ``peak`` and ``peak_bin``'s D at FF (+26.4 ps before,
       +30.1 ps after, run r14), and sign-off slack
   * - K6
     - The requirements keep an ECO's RTL and test changes in a patch under eco/, but the ECO's
       vectors, tests/test_eco1.py and the two design descriptions are files of the main tree.
     - low
     - Kept, with the reason: the bench reads its vectors under the project's tests/cases by name
       (E1), so the patched generator, which is in the patch, writes them there as new files, and
       a design description must name the patched copy. No frozen file changes.
     - tests/test_eco1.py (the vectors equal a fresh generation by the patched copy); sign-off
       ``lock`` of all four configurations

Checked by the second review with no fault: the tie identity for every bin pair and window
start (including equal bins, ``window_start`` 0 and ``window_log2`` 8), the new rule as a strict
order on the window's bins under bit-reversed arrival, the interface's wording and example, both
compares of the first edit against every bin and window start on its netlist, its 40 cells of
4.0 um2, its frozen figures and target of 72 nets, its timing budget, and the ECO
configurations' limits files. On the second edit's final netlist the enable matches the new rule
on every bin pair for every window start with equal values, and on 300 random value and flag
cases, and release 1.1.0's netlist matches the old rule in the same way.
