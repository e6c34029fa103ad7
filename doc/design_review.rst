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
     - run backpressure_deep (``m_axis_tready`` low 80% of cycles across several passes),
       reset_short (reports held by ``m_axis_tready`` low)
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
     - run reset_short (resets of one, two and four cycles); runs quarter and passes (power-up
       resets of one and two cycles); ``make check-reset-x`` (four states, RTL and final
       netlist); sign-off ``gatesim`` from random starts on both netlists (runs r04 and r23)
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
     - runs backpressure_deep and reset_short (reports held after their occasion ends), config
       (root writes between occasions, then used)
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

This section records release 1.2.0. Its patch, scripts and make targets are in release 1.2.0's
commit, 8c8dfa5; from release 1.3.0 the change is in the RTL (section Release 1.3.0 of doc/verification.rst).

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

Spare cells
-----------

The plan for release 1.3.0's spare cells (doc/plan.rst, section Spare cells) was reviewed twice.
The first review (B1 to B3) came with the job, and its fixes are part of the plan. The second (S
rows) was made by a reviewer who had no part in the plan, with the requirements, the plan's
section and a first layout with 25 islands of the first mix; each case below was computed on
that layout's DEF and netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The core is 73.44 um tall, so the 35 um bound needs about 24 islands, and about 1% of the
       placed cells gives about 28 cells an island. ECO 1 rebuilt from the islands' kinds is about
       120 cells, 33 of them XOR or XNOR, so the spares cannot hold the change that they were first
       sized against.
     - high
     - Each island is sized for a reference change of 20 gates and two flip-flops; the plan says
       that a change of ECO 1's size needs new base layers.
     - ``make check-spares`` (the reference change by kind within reach of every logic cell) on
       the placed and final layouts of run r15 and the release run; the plan's table
   * - B2
     - Release 1.2.0 keeps +22.4 ps at 800 ps, and a new synthesis with islands can use it up. A
       fallback that signs off 1.3.0 at 909 ps beside 1.2.0 at 800 ps splits the block into two
       layouts, which no chip can carry, and leaves ``--release`` refused.
     - high
     - One layout serves both grades. If 800 ps misses after three recorded attempts, 1.3.0 is
       not released and 1.2.0 stays the release at both grades.
     - run r15 (the first layout met 800 ps: +19.4 ps setup at SS, +8.9 ps hold at FF); run r18,
       the release run of one layout, ``--release`` passed on both configurations
   * - B3
     - No DEF or GDS is committed, so a later metal-only change starts from a rebuild, which
       another thread count or tool version places differently. The sign-off's base_layers check
       compares the change with that rebuild and passes, while the new metal masks do not fit the
       base layers already made.
     - high
     - The release run writes a record of the base (digests of the final DEF's components, fill
       included, and of each GDS base layer, with tool versions and thread counts), committed with
       its generator. ``make check-base`` compares a rebuild with it and fails on any difference.
     - the release run's base record; ``make check-base`` on a rebuild of the release commit;
       ``make check-base-bad`` (one cell moved by a site; from release 1.4.0's record the failure
       names the moved cell's row band, not the cell)
   * - S1
     - "20 gates and two flip-flops" ignored the kinds. An island held 4 XOR-type cells, and a
       4-bit compare with an enable used all 4 INV, NOR2, XNOR2 and AOI21 of one island, while
       24.6% of the logic cells reach one island alone (``u_sequencer.frame_index[0..3]`` reach
       island 14 only). A registered result no longer fitted.
     - high
     - The island is sized for a named reference change that fits one island by kind (4 XNOR2,
       2 AOI22 and one NOR2 fewer than before); the plan says what does not fit (an 8-bit
       equality near a single island, ECO 1).
     - ``make check-spares`` (reference change by kind for every logic cell)
   * - S2
     - The census's capacity check could not fail: gates were summed over every island any cell
       of a unit reaches, and every unit reaches two or more. Islands cut to 10 gates passed.
       Most logic cells have flat names and fall under no unit.
     - high
     - The check is made by kind for every logic cell against the islands that cell reaches. The
       unit table stays as information.
     - ``make check-spares-bad`` (one XNOR2 an island must fail the reference change)
   * - S3
     - No delay budget for a change through an island. The seven clock-gate enables of the peak
       search keep about 67 to 73 ps at 800 ps, and one x1 gate with a 35 um detour takes about
       45 to 60 ps at SS.
     - medium
     - The plan and the integration notes state the cost of a detour and that paths below it
       need a new base layout.
     - not covered by a run: the figures are the reviewer's estimate on placement parasitics
   * - S4
     - The spare flip-flops' clock cost was understated: 41 of the 159 buffers of the ungated
       tree serve spare flip-flops alone, about 0.17 mW in every run, idle included.
     - low
     - Stated in the plan; the release run gives the spares' share of clock power. A clock gate
       in each island was not taken: it would leave the spares unclocked in functional mode.
     - the release run's power figures
   * - S5
     - No rule for using a spare flip-flop, which runs on the free clock while its neighbours sit
       behind region gates.
     - low
     - The integration notes give the rule (hold mux on the neighbours' load condition, or the
       clock pin moved to a gated leaf net, and the region's reset).
     - not covered by a run (no metal-only change is made in this release)
   * - S6
     - ``make signoff`` passed without comparing the base when no record was committed.
     - medium
     - Accepted for the release run, which writes the record. From the commit that holds the
       record, ``make signoff`` compares the base and fails without it.
     - the release run's log (no record yet), ``make signoff`` after it
   * - S7
     - The plan's channel figures (31.5, 15.8 and 36.5 um) were wrong; the rows between the banks
       span 28.1 um.
     - low
     - Figures recomputed from the rows (28.1, 14.0 and 39.9 um).
     - the plan, section Spare cells
   * - S8
     - Three islands added almost no cover: one was redundant, and two at the east edge covered a
       strip of 2.2 um.
     - low
     - Slabs are spread evenly over each run, and an island that others fully cover is dropped:
       24 islands in place of 25.
     - run r15 (``spares: 24 islands, 1 placed for row area that the slabs left out, 1 dropped``)
   * - S9
     - Reach was measured to an island's mean place, and nothing bounded how far its cells
       spread.
     - low
     - The census requires every spare within 5 um of its island's centre.
     - ``make check-spares``
   * - S10
     - The bad input with island 3 taken out also left a gap in the numbering, so it did not show
       the reach check failing on its own; the census rules were missing from the Makefile.
     - low
     - The bad input takes out the last island and must fail on reach alone; the rules are in.
     - ``make check-spares-bad``
   * - S11
     - The plan did not say which layers a metal-only change may use, how a tied input is freed,
       or that the spares give the chip's ATPG untestable faults.
     - low
     - The integration notes' section on spares says so.
     - not covered by a run
   * - S12
     - The project's layout equivalence job takes unused spare flip-flops out of the chains and
       stops where a spare's output reaches anything but SI, so a change that uses one stops it.
     - low
     - Kept: a later change adds the used flip-flop to the job's reference by name. Stated in the
       integration notes.
     - not covered by a run
   * - S13
     - The plan's RTL freeze record did not list release 1.3.0's RTL change.
     - low
     - The freeze section lists it.
     - the plan, section RTL freeze

Checked by the second review with no fault: the reach on the final layout with clock-tree and
repair buffers (worst 33.95 um), every row point within 34.4 um of an island, the spares' cells and
places from placement to the final layout, the sign-off's ``structure`` and ``equiv`` checks with
the spares, the spare flip-flops' clock, scan enable and chains (their clock arrival lies within
that of the flip-flops around them), freeing a tied input by one V1 and an M2 stub with free M2
tracks left, and the gated and SLVT shares with the spares in.

Release 1.4.0 (ECO 2 in metal alone)
------------------------------------

The plan for ECO 2 (doc/plan.rst, section ECO 2) was reviewed twice. The first review (M1 to M5)
came with the job, and its fixes are part of the plan. The second (N rows) was made by a reviewer
with no part in the plan, who had the requirements, the plan, its scripts and the development
build of run r19, and worked cases through them (the term over its whole support, the cone, the
islands in reach, the taps' loads, the timing at both periods, the routing layers and the masks,
the rebuild and the sign-off configuration).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Naming M1 in the [frozen] layers fails every metal-only change: the sign-off counts a V1
       as a shape of M1, so freeing a spare's input or landing on its pin fails ``frozen`` with
       no cell moved.
     - high
     - ``layers`` names M8, M9, V7 and V8 only; the cells are kept by ``base_layers`` and the M1
       mask by the base record.
     - the sign-off's ``frozen`` check of prach_eco2 and prach_fast_eco2 (run r19: 11 of 11
       items, cells 0/0/0/0, nets_rerouted 9; run r21: the same in the whole sign-off and the
       release bars of both configurations)
   * - M2
     - The base record folded every child cell with M1 shapes into M1's digest, via cells
       included (710,681 M1 instances), so removing one tie V1 failed the check though the M1
       mask need not change.
     - high
     - The record compares M1 as flattened, merged geometry by row band and counts via cells
       with the routing layers. It was written from a rebuild that the previous record's check
       had matched.
     - ``make check-base`` on a rebuild and on the ECO's layout (runs r19 and r21: PASS, 12
       routing layers listed); ``make check-base-via`` (one VIA12 removed on a spare's pin: PASS, V1 and
       M2 listed); ``make check-base-m1-bad`` (an M1 box added: FAIL naming M1 and its band)
   * - M3
     - Eight packets each followed by an occasion come to about 158,000 cycles, over the
       generator's 60,000-cycle cap and the bench's limit.
     - high
     - The new detection packets go before config_eco1's last occasion, which shows the window
       in force; config_eco2 is estimated at 54,600 cycles.
     - run config_eco2, failing on release 1.3.0's netlist and passing on the ECO's
       (``make check-eco2-seen``)
   * - M4
     - The census failed once the change used a spare, since an island holds exactly the
       reference change's count of some kinds and 12,559 logic cells reach one island alone.
     - medium
     - The census takes the list of used spares (eco/eco2_spares.txt), checks them as connected
       and every other spare as before, and reports the capacity left by unit with the groups
       that fell short. The plan takes kinds that island 19 holds beyond the reference change,
       so no group falls short.
     - the census on the ECO's layout (3 used, 67,565 of 67,565 logic cells still in reach of
       the reference change); ``make check-spares-used-bad`` (a used spare not listed, a listed
       one still tied, an unused one left open)
   * - M5
     - A digest-only record broke ``check-base-bad``, which expected the moved cell's name from
       the component table.
     - medium
     - The bad input expects the row band of the moved cell (B3's covering test now says so).
     - ``make check-base-bad`` (FAIL naming the moved cell's band)
   * - N1
     - The check that gates the edit passed a rebuild whose routing differed from the record:
       routing layers were listed for information only, so a rebuild that differed on M8, M9 or
       an untouched part of V1 to M7 would pass, and the [frozen] check compares the ECO with the
       rebuild, not with the masks.
     - high
     - ``make check-base-start`` requires every layer, routing included, to equal the record
       before any edit; the list of masks to remake stays for the ECO's own layout.
     - ``make check-base-start`` on the rebuild; ``make check-base-start-bad`` (the rebuild's GDS
       without one via on a spare's pin must fail naming V1 and M2)
   * - N2
     - The new record was written from a rebuild, and the writer skips M1 against a record of the
       old form, so the masks' M1 was tied to the new record only by a separate run of the old
       check.
     - medium
     - Kept as a recorded chain, not as a second record: the old form's check (with M1 as it
       digested it) passed on the rebuild that wrote the new record, the new record names the
       old one's digest, and the old record stays in the history. A record of both forms would
       bring the component table back.
     - run r19 (old-form check PASS on the rebuild, then the new record written from it)
   * - N3
     - The edit changes 12 routing masks (V1 to M7): every rewired net loses its whole wire, two
       of the taps already ran up to M6, and the router took M7 for two nets.
     - medium
     - Tried and not taken: with M6 as the detailed router's top it ripped up neighbours (512
       violations at its first pass) and still changed V6 and M7; with M4 it did not close (3,513
       violations); a form of the term that reads only nets on M2 to M4 from islands 17 and 19
       missed setup at 800 ps by 2.2 ps. The plan gives the mask list of the change, and the
       [frozen] comment no longer calls V1 a shape of M1 alone.
     - run r19 (the three trials and the mask list); the base check on the ECO's layout
   * - N4
     - Collateral rerouting was not bounded: nets_rerouted had no goal, so a rerouted clock net
       or the extra nets of a router recovery would pass.
     - medium
     - Both ECO configurations carry the goal nets_rerouted at most 9, and the edit script stops
       when it rewires another count.
     - the sign-off's ``goals`` check of both ECO configurations
   * - N5
     - The payload table of the interface gave ``window_log2`` as 0 to 8.
     - medium
     - It gives 2 to 8 from release 1.4.0.
     - doc/interface.rst, section Input packets; run config_eco2
   * - N6
     - The integration notes said the census fails once spares are used, and promised only the
       base layers at the start.
     - low
     - Both bullets updated; an ECO lists its spares in eco/.
     - doc/integration.rst, section Spare cells
   * - N7
     - The plan said the taps slow their other paths by at most 46 ps, where 46 ps was bit 1's
       path through the new term; its other path to ``clockgate$_6`` lost 23.4 ps, and hold on
       two loads of bit 3 fell by 2.7 ps.
     - low
     - scripts/eco2_paths.tcl reports each tap through one of its earlier loads, and the plan
       gives those figures.
     - run r19 (eco2_paths at both periods before and after the edit)
   * - N8
     - The plan cited run r19 before it was recorded, and the r18 figure of ``cfg[42]`` did not
       reproduce on the flow's extraction.
     - low
     - Run r19 is recorded; the plan names the sign-off timing table that gives +204.6 ps.
     - run r19

Checked by the second review with no fault: the ECO's term over its whole support (32,768
values of ``beat_data[10:0]`` and ``packet_type``), the cone of 76 registers with 30 differing,
the long, short and setup packets, the AO32's structure and loads, island 19's place and the
drivers' distances, COMPONENTS, PINS, BLOCKAGES, VIAS and SPECIALNETS unchanged, the new V1
landings inside their pins (merged M1 as recorded), M8, M9, V7 and V8 unchanged, the plan's timing
table, no slew, capacitance or fanout violator, the scan chains, and the locked limits.

Findings S3, S11 and S12 of release 1.3.0's review are now partly exercised: ECO 2's three gates
through island 19 cost 96 ps at SS on the term's worst path (more than S3's estimate for one
gate, with bit 1's driver 26 um from the island), the change was routed on M2 to M7 with its
masks listed (S11), and the layout equivalence job proved the ECO's netlist with no spare
flip-flop used (S12 not exercised).
