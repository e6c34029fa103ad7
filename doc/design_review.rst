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
     - runs workload (one pass an occasion), backpressure (passes held by a full output queue),
       bit-exact against the model with the bank assertion active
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
     - run backpressure (``m_axis_tready`` low 80% of cycles across several passes), reset (report
       held by ``m_axis_tready`` low)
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
     - runs backpressure and reset (reports held after their occasion ends), config (root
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
     - every testbench run (macro models), run backpressure (stall of 27,000 cycles), sign-off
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
