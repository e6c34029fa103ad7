Siskin-PRACH verification
=========================

The top-level testbench ``prach_tb`` drives the block only through its ports and compares
every output beat with the reference model's. The model (model/prach_model.py) reads an
input packet stream and gives the exact output beats; model/gen_cases.py writes each test's
stimulus and expected output into tests/cases/. The testbench is written from
doc/interface.rst and does not look inside the design.

Case files
----------

Both files are read with ``$readmemh``, one word a line, and are generated (never edited by
hand).

``tests/cases/NAME.in.hex``, 40-bit words:

.. list-table::
   :header-rows: 1

   * - bits 39:36
     - entry
     - bits 32:0
   * - 0
     - input beat
     - bit 32 ``tlast``, bits 31:0 ``tdata``
   * - 1
     - idle
     - bits 31:0: after every earlier beat is taken, offer nothing for this many cycles
   * - 2
     - reset
     - bits 31:0: after every earlier beat is taken, wait this many cycles, then hold ``rst_n``
       low for 4 cycles. With bit 32 set, ``m_axis_tready`` is held low from this entry until the
       reset. The next beat is offered in the first cycle after ``rst_n`` rises.
   * - 3
     - stall
     - bits 23:0: after every earlier beat is taken, hold ``m_axis_tready`` low for this many
       cycles while the input goes on. Bits 31:24: then hold it high until this many beats have
       left, one in every cycle, or the run fails.
   * - 15
     - end
     -

``tests/cases/NAME.out.hex``, 72-bit words:

.. list-table::
   :header-rows: 1

   * - bits 71:68
     - entry
     - bits 64:0
   * - 0
     - expected output beat
     - bit 64 ``tlast``, bits 63:0 ``tdata``
   * - 2
     - reset boundary (one for each reset entry of the input)
     -
   * - 15
     - end
     -

Before a reset the beats seen must be a prefix of the expected beats up to the boundary,
because a reset may cut the report off anywhere. After it the check goes on from the
boundary.

Testbench runs
--------------

Each run is one plusargs entry in design.json; ``+test=NAME`` picks the case files.
``+valid_pct`` and ``+ready_pct`` (default 100) set the chance that the testbench offers a beat
or accepts one in a cycle, from ``+seed``. The sign-off allows twelve runs at most.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - covers
   * - workload
     - four occasions back to back, one hypothesis and one root, full rate; activity for power
     - throughput, R1 (one pass an occasion), R10, R11
   * - idle
     - configuration, then about 50,000 cycles with no traffic
     - idle power (R10, R11)
   * - quarter
     - one occasion every four occasion times, under 60,000 cycles, after a power-up reset of
       one cycle (``+start_reset_cycles=1``)
     - quarter-rate power, R12, short power-up reset
   * - passes
     - one occasion of eight passes, after a power-up reset of two cycles
       (``+start_reset_cycles=2``); prints ``FIGURE pass_cycles``
     - throughput bound, short power-up reset
   * - config
     - every configuration packet, echoes, short, long, unknown and bad-field packets, short and
       long root packets followed by an occasion that enables that root, an unloaded root
     - R8, echoes
   * - backpressure_deep
     - several passes with ``m_axis_tready`` high in one cycle of five at random, and an output
       stall that holds a pass back on a full queue and output stage
     - R1, R3, R4, credit stall
   * - reset_short
     - the reset case (reset during samples, during stage two and during report output under
       back-pressure, each followed by a beat in the first cycle after reset), then resets of
       one and of two cycles in each of those places, and one of two cycles in stage two
       before eight occasions on a new root; ``+max_cycles=120000``
     - reset behaviour, R9, short resets
   * - secded
     - single and double bit errors stuck in buffer words (``+flip_addr0``, ``+flip_mask0`` and
       the same with 1; the memory model applies them to every write at that address in both
       banks)
     - R6
   * - syndrome
     - a triple error with a syndrome above 38 in sample words and a single error in a product
       word
     - R6
   * - fullscale
     - a full-scale preamble, and an all-zero occasion with the window at bins 64 to 191, where
       every bin ties and bin 64 must win although bin 128 arrives first
     - R7, peak tie rule
   * - random
     - random configuration and gaps on both streams
     - general
   * - corners
     - occasions whose estimate hangs on a few products, pure noise, and thresholds one step
       either side of the detection boundary
     - stage-one arithmetic, lag-2 delay line, detection test

Test cases
----------

We make every preamble from a Zadoff-Chu sequence of length 139 with root index u. Its 139
values are placed on FFT bins -69 to 69 and inverse-transformed to one 256-sample symbol, which
is repeated twelve times behind a 48-sample cyclic prefix. The preamble is then delayed by 0 to
47 samples from ``offset``, rotated by a frequency offset within 1/600 turn per sample either way,
and given complex Gaussian noise. Ordinary cases use a peak amplitude of 4,000 to 12,000. The
stored root is the conjugate of the sequence at a magnitude of 8,192 (0.25 in Q1.15), which
keeps the products and the inverse transform far from their limits. The largest values the
model meets in all cases except fullscale are these:

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude
     - limit
     - margin
   * - input sample, each part
     - 16,014
     - 32,767
     - 2.0
   * - forward transform, any stage pair
     - 20,500
     - 131,071
     - 6.4
   * - stored product
     - 2,011
     - 32,767
     - 16
   * - inverse transform, any stage pair
     - 10,286
     - 131,071
     - 12.7
   * - profile bin
     - 4,579,049
     - 4,294,967,295
     - 938

Nothing saturates in those cases. The fullscale case drives the preamble to 100,000 and clips
it, so that almost every input part sits at the 16-bit limit, and adds a tone of amplitude
24,000 in bin 20. Its root has magnitude 32,767. The model then saturates 36 values in the
forward transform (first butterflies of the third and fourth stage pairs), 24 products in the
16-bit narrowing and 24 values at the peak in the last stage pair of the inverse transform. No
case makes the rotated half sum of a second butterfly round to +2^17, which the 18-bit result
cannot hold.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - cycles
   * - workload
     - configuration, then four one-pass occasions with offsets 0, 300, 1024 and 517 and
       frequency offsets from -1/610 to +1/600 turn per sample; every preamble is detected
     - 51,900
   * - idle
     - the four configuration packets, then 50,000 idle cycles
     - 50,100
   * - quarter
     - configuration, one one-pass occasion, then idle to 51,000 cycles
     - 51,000
   * - passes
     - four hypotheses times roots 1 and 4, with root 1 in the signal (eight passes)
     - 56,200
   * - config
     - every packet type with status ok, short (header with ``tlast``), long, unknown (types 0
       and 9) and bad field (root 7, ``window_log2`` 9 and 15, ``offset`` 1025 and 2047); root 0
       cut short at 100 bins and later run long to 150 bins, each followed by an occasion that
       reports it unloaded beside an intact root 1; a reload; root 5 never loaded; samples
       packets of 2,000 and 4,116 beats
     - 41,500
   * - backpressure
     - two hypotheses of roots 0 and 1 under a stall of 27,000 cycles, see below, then roots 0,
       1 and the unloaded root 2
     - 50,900
   * - backpressure_deep
     - three hypotheses of roots 0 and 1 under a stall of 33,000 cycles, see below, then root 1
       and the unloaded root 2
     - 59,300
   * - reset
     - reset 1,500 samples into a packet; configuration and a full occasion, then reset 8,000
       cycles into the next; a six-pass occasion with ``m_axis_tready`` held low, reset 9,000
       cycles after its samples; configuration and a full occasion
     - 53,300
   * - reset_short
     - the reset case, then six resets after its last occasion: one and two cycles into a
       samples packet, one cycle 4,000 and two cycles 7,000 cycles into stage two, and one and
       two cycles with a whole one-pass report held at the output; after each, a configuration
       packet in the first cycle after ``rst_n`` rises, a root loaded since the reset and
       enabled alone, and a one-pass occasion whose report is checked; then root 0 and an
       occasion of random samples (each part uniform in plus or minus 9,000), a two-cycle reset
       4,000 cycles after its last sample, root 3 loaded and enabled alone, and eight such
       occasions
     - 294,800 (107,700 beyond idle time)
   * - secded
     - a one-pass and a two-pass occasion with stuck bits, then a stage-one occasion with samples
       only in the stuck words and their partners, see below
     - 38,500
   * - syndrome
     - two hypotheses of root 3 (u = 53) with stuck bits, then a stage-one occasion with samples
       only in the stuck sample word and its partners, see below
     - 25,500
   * - fullscale
     - the full-scale preamble above, then an all-zero occasion with the window at bins 64 to
       191, where bin 64 wins with peak 0
     - 26,000
   * - random
     - two occasions of random configuration (two, then two or three passes), offsets, window,
       delay, frequency offset, amplitude and noise
     - 44,700
   * - corners
     - four stage-one occasions (tiny lag sums, two lone lag-2 products, noise alone twice), then
       one preamble occasion at the largest threshold that detects and again at the smallest
       that does not, see below
     - 51,200

The cycle figures are estimates at one beat a cycle with ``m_axis_tready`` high, taken from the
throughput figures of doc/interface.rst, and the generator refuses a case above 60,000.

The secded run takes ``+flip_addr0=005 +flip_mask0=0000000004 +flip_addr1=10a
+flip_mask1=0000000018``. Word 005 holds samples 5 of symbols 0 and 1, where one data bit is
stuck, and word 10a holds samples 10 of symbols 2 and 3, where two are stuck. Each of the four
words is read once for lag 1, once by the lag-4 pass and once in every pass, so the trailers
count 6 corrected and 6 uncorrectable errors for the one-pass occasion and 8 and 8 for the
two-pass one. The double errors reach the correlators and the transforms as stored.

Some occasions enable no root. They run stage one alone and report only the header and the
trailer, in about 6,300 cycles, and the estimate is their whole result. In a loud occasion a
single wrong product hardly moves the estimate, because the products of a clean preamble share
one phase, so these occasions are zero except at a few preamble places and the estimate then
hangs on the products under test.

The third secded occasion is of that kind. Its samples sit only at m = 5, 261, 522 and 778
(the stuck words) and at their lag-4 partners 1029, 1285, 1546 and 1802, so the corrections of
both decoders and the double errors reach the lag-4 sum, and the pairs 256 apart reach lag 1.
Each word is read twice in stage one, so the trailer counts 4 and 4.

The syndrome run takes ``+flip_addr0=233 +flip_mask0=0104000010 +flip_addr1=620
+flip_mask1=0004000000``. Word 233 holds samples 51 of symbols 4 and 5 (m = 1075 and 1331).
Its stuck bits are data bits 4 and 26 and check bit 0, a triple error with odd parity and
syndrome 41, so every read of it is uncorrectable and returns the data as stored. Word 620
holds the products of root bin 32 in both banks, with data bit 26 stuck, and each inverse frame
reads and corrects it once. Word 233 is read once for lag 1, twice by the lag-4 pass and once
in every pass, so the two-pass occasion counts 24 corrected and 10 uncorrectable errors. The
stage-one occasion has samples only at m = 51, 1075, 1331, 2099 and 2355 and counts 0 and 6.

The backpressure_deep run stops the output for 33,000 cycles from just before the samples of
its six-pass occasion, which lasts through the first four passes. The output queue holds eight
beats and the output stage two more, and a beat's credit returns when it moves into the stage.
The header and trailer take two, so the first four passes fill the queue and the stage, and the
fifth is held back until the output moves again. The fourth pass must still finish at once,
because no forward frame can follow it, so when the stall ends the header and the four passes
(nine beats) must leave in nine consecutive cycles. The fourth pass's report is complete about
31,200 cycles into the stall, which leaves 1,800 cycles of margin. The rest of the run goes on
at ready in one cycle of five, with no reset, and every beat is checked against the model. The
generator's cycle estimate counts the fifth and sixth passes from the end of the stall.

The backpressure case was written for the queue alone, with a stall of 27,000 cycles through
three passes and seven beats back to back. With the output stage all four of its passes fit
during the stall, and none is held back. Its files are still generated and checked against the
model, but backpressure_deep has taken its place among the twelve runs. The second occasion of
backpressure_deep stands for that of the old run, with root 1 and the unloaded root 2 at ready
in one cycle of five. It leaves out root 0 to stay under the generator's limit of 60,000
cycles.

The corners run starts with four stage-one occasions:

- Tiny sums: C_1 = -5j, C_2 = -4 + 4j and C_4 = -9j, so that a few units in the lag-4 sum move
  the estimate.
- Two lag-2 products and nothing else: x[520] conj(x[1032]) = -10 - j, whose partner comes back
  through the FFT delay file, and x[1792] conj(x[2304]) = 5 + 5j, which comes back through the
  profile file (prefetch slots 4 and 0 of the delay line). The sum lies in the upper left
  quadrant, the first product alone in the lower left and the second alone in the right half,
  so the estimate is 004000 and becomes ffc000 or 000000 if either partner is lost. A wrong
  lag-2 sum moves the estimate only by choosing another turn for lag 4, which this makes
  certain.
- Noise alone, twice, with a random angle at every lag.

Then one preamble occasion runs twice, first with the largest threshold that detects and then
with the smallest that does not. The generator picks each window (4 to 64 bins, anywhere in the
profile) from the model so that ``threshold * window_sum`` comes as close as it can to
``peak * 2^(window_log2 + 12)``. It ends 52 below in the first occasion and 64,408 above in the
second, whose sum of the threshold test's partial products also carries out of its low 32 bits.

``python3 model/gen_cases.py`` writes every case in about a second, and
``python3 -m pytest tests/test_model.py`` checks the model's arithmetic against independent
references and fails when a committed case differs from the generator's output.

Macro clock checks
------------------

The macro models in tb/models are the ones that sign-off uses in the RTL runs and in the
gate-level runs of the synthesized and routed netlists, so their checks run in all of them.
On every rising edge of a macro clock pin each model checks that the enable pin of that port
is high (``ce_in`` for ``clk``, ``wen_in`` for ``wclk``, ``ren_in`` for ``rclk``) and raises
``$error`` otherwise, which fails the run. These are the rules of the Siskin-PRACH
specification, section Clocking, gating and reset, When the clocks run. In scan shift the test
enable opens every gate, so a model skips its checks while the block's ``scan_en`` is high. It
reads that port upwards by the block's module name (``prach.scan_en``), the one signal outside
its own pins, and so needs the block around it. The wrapper drives the gate and the enable pin from one
register, so the rule holds from any start state and across resets, and the checks need no
arming.

Two rules of that section cannot be checked here, because the testbench may not look inside
the design and a macro model sees only its own pins: that a region gate opens only in the
listed cycles, and that a wrapper's output register loads only after a read. Both change only
the power.

Scan shift test
---------------

``scan_shift_tb`` shifts a pattern through the eight chains of a netlist and checks that each
returns it after its length, with its inversions. The layout leaves ``scan_en`` free under a
multicycle of 11 (setup) and 10 (hold), so the tester must hold ``scan_en`` steady for at least
ten ``clk`` cycles before and after every change. The testbench checks this on its own
stimulus: it counts rising edges of ``clk`` between changes of ``scan_en``, taking its first
value as a change and the end of the run as the last one, and fails with ``$error`` below ten.
The stimulus holds ``scan_en`` low under reset, raises it, waits, shifts, waits, and lowers it
again for the last cycles. ``+scan_en_hold=N`` (default 10) sets those waits, and with
``+scan_en_hold=4`` the check fails at the first change and at the end, as intended.

``scan_mode_tb`` takes the block into scan shift and out again between functional traffic, in
the RTL and in a netlist. After a reset and an idle spell at the functional period,
``scan_en`` rises, the clock drops to the 10 ns shift period, and a pattern shifts for 50
cycles, with ten quiet cycles on each side of each ``scan_en`` change. ``scan_out`` is not
checked. After ``scan_en`` falls and a reset of four cycles, the bench sends the beats of
quarter.in.hex with ``m_axis_tready`` high and compares every output beat with quarter.out.hex
in order. Beats that leave between the rise of ``scan_en`` and that reset come from the chains'
leftover state, so they are counted and not compared. The run passes when every expected beat
has matched, no extra beat arrives in a drain of 3,000 cycles and no ``$error`` fired, and it
fails when the occasion is not done within ``+max_cycles`` (default 120,000). With the macro
models as they were before release 1.5.0, which took scan mode from ``+scan_shift`` for a whole
run, it fails at the first edge with ``scan_en`` high.

Project checks
--------------

These cover what the sign-off does not measure. ``make -k checks`` runs each one on the
netlist, DEF and parasitics that it is given (the final ones under ``make signoff``), and each
has a bad input on which it must fail.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - bad input
   * - check-reset-x
     - no control output unknown after reset, four-state, RTL and netlist (also in CI, on the
       placed netlist)
     - check-reset-x-bad: tests/cases/reset_x_bad.patch leaves a control register unreset
   * - check-scan
     - every chain shifts its pattern, and ``scan_en`` is steady for ten cycles around changes
     - check-scan-bad (tests/cases/scan_bad.v, a broken chain) and check-scan-en-bad
       (``+scan_en_hold=4``)
   * - check-scan-mode
     - ``scan_mode_tb`` on the RTL and the netlist: scan shift entered and left between
       functional traffic with the macro models' clock pin checks on, then a checked occasion
       (also in CI, on the placed netlist)
     - check-scan-mode-bad: models whose checks ignore ``scan_en`` must fail at the first shift
       edge; check-macro-clock-bad: tests/cases/macro_clock_bad.patch ties the root store's
       clock gate enable high, and the idle run must fail on the model's check
   * - check-power
     - idle and quarter-rate standard-cell power against the full-rate run, with the runs at
       ``CHECKS_PERIOD`` (``make signoff`` runs it at 800 and at 909 ps)
     - check-power-bad: the full-rate activity given as the idle run's
   * - check-shares
     - SLVT share, gated flip-flops, no SLVT clock cell
     - check-shares-bad: tests/cases/shares_bad.v
   * - check-clock
     - insertion delay, skew and port registers against the mean arrival
     - check-clock-bad: tests/cases/clock_bad.def, a trunk fed from one end
   * - check-floorplan
     - outline, frozen die, utilization, macros, keep-outs, pin sides, layers, chains, Vt
     - check-floorplan-bad: tests/cases/floorplan_bad.def
   * - check-correlators-bad
     - the design refuses ``NUM_CORRELATORS`` other than 2
     - the target itself elaborates with 3 and must see the refusal
   * - check-scan-en-timing
     - the ``scan_en`` network on the routed layout (its buffer tree to every SE pin and clock
       gate test enable), which neither sign-off mode times, meets setup and hold at SS and FF
       under the flow's multicycle of 11 and 10 cycles, with the sign-off's extraction
     - check-scan-en-timing-bad: the same network in one cycle (setup 1, hold 0) must miss setup
   * - check-ports-bad
     - ``make read-views`` (scripts/port_table.py) fails where the hand-off SDC and the layout's
       constraints, read in one session, give different slack at a port interface, or where a
       read-back figure is missing or unparsed
     - the target itself: tests/cases/port_table_bad.log, a read-back with one hand-off figure
       moved by 0.5 ps
   * - check-spares
     - the spare-cell census: each island's mix and ties, open outputs, the spare flip-flops'
       clock, scan enable and chain, each island's spread, the 35 um reach from every logic
       cell, the reference change by kind within reach of every logic cell, and on a routed
       layout the spares' cells and places against the placed layout's (in CI on the placed
       layout)
     - check-spares-bad (tests/cases/spares_bad.py): the last island taken out (reach), input A
       of ``spare_1_nor2_1`` left open, one XNOR2 an island with settings to match (reference
       change)
   * - check-spares with ``SPARES_USED``
     - after a metal-only change: each listed spare connected (an input on logic, none open, the
       output driving logic), every other spare as before, and the reference change's capacity
       left by unit, reported rather than judged
     - check-spares-used-bad (tests/cases/spares_used_bad.py): a used spare left out of the
       list, a listed spare still tied, an unused spare's input left open, beside a copy with
       the used spare listed that must pass
   * - check-base
     - a build's final DEF components (fill included, and by row band), GDS base layers and M1
       as merged geometry against the committed base record of the layout (release 1.5.0's,
       runs/r22_base_record.json); the routing layers that differ are listed as the masks to
       remake
     - check-base-bad (tests/cases/base_bad.py): one cell moved by a site, named by its row band;
       check-base-m1-bad (tests/cases/base_m1_bad.py): an M1 box added; check-base-via must pass
       a GDS without one via on a spare's pin and name V1 and M2
   * - check-base-start
     - the start of a metal-only change: the rebuild equals the record in every layer, routing
       included
     - check-base-start-bad: the rebuild's GDS without one via on a spare's pin
   * - check-clock
     - also fails where its parasitics leave a connected driver bare
     - shown once by hand with another layout's SPEF (run r15)
   * - read-views
     - the spare table against the hand-off netlist and abstract
     - the target itself: a copy of the table with one NAND2 given as NAND2x2

Mutants
-------

The sign-off's mutation check inverts or sticks one bit of the RTL at a time and repeats every
run. A mutant is caught when a run fails or hangs. The RTL's own assertions are left out of
the mutated design, but the macro models keep theirs. Each draw takes 30 mutants over all
modules and 20 in control logic, of which the runs must catch 26 and 14. The draw follows the
text of each expression, so it stays put while only the tests change. We answer a survivor
with a better test and never with a change to the design.

The first draws caught 24 of 30 and 15 of 20 with both seeds. The corners run, the third
secded occasion and the syndrome run were added for the survivors of both draws: a wrong
restart value in the lag-4 correlator, lost or misplaced partners in the lag-2 delay line, the
carry and a partial product of the threshold test, a wrong correction in either decoder, and
stale read data from the profile file. That gave the counts before the macro clock checks and
the output stall below.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - seed 1
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 18 of 20
   * - seed 2
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20

Two survivors are now caught:

- ``sequencer.sv:338``, the credit test of ``forward_blocked`` stuck at 0 (seed 1, control): the
  last inverse frame of the fourth pass waits for output room, so at the end of the
  backpressure_deep run's stall only seven beats are ready, and the eighth waits for that frame
  and the peak search. The run fails at the eighth cycle after the stall. No beat changes, so
  the stall and the back-to-back check are both needed. The backpressure run caught it with the
  third pass before the output stage was added. The stage holds one more pass, so all four
  passes of that run now fit during its stall, no pass start waits on the credit test, and the
  mutant changes nothing in that run.
- ``clock_gate.sv:9``, write clock enable of the FFT delay 128 file stuck at 1 (seed 2, all): the
  write clock of the macro rises while ``wen_in`` is low, and the model's check fails the idle
  run in the reset cycles, when the engine region gate opens.

No run can see the mutants that remain, for these reasons:

- ``root_store.sv:23``, ``read_done_q`` stuck at 1 (seed 1): the output register reloads the
  macro's held read data every cycle, which is the value it already holds. The
  ``rd_data_valid`` that it also holds high is read only by an assertion of ``root_multiply``,
  which the mutated design leaves out. The macro pins do not change, so the models' checks
  cannot see it either. Only power changes.
- ``clock_gate.sv:9``, ``scan_en`` inverted at the test pin of the engine region gate (seed 1;
  the report names the net after buffer bank A's port, since all gates share the top-level
  ``scan_en``, but the pin is that of ``u_gate_engine``): the engine region's clock runs in every
  cycle. Outside occasions its units see idle inputs and hold their state, and the wrapper
  gates of both FFT delay files still follow their enables, so no macro pin and no output
  changes. Only power changes.
- ``delay_file.sv:100``, read data of the profile file loaded in every cycle (seed 2): the macro
  output changes only on a read, so the register holds the same value. The macro pins do not
  change. Only power changes.
- ``peak_search.sv:99``, bit 2 of the high byte of the window sum stuck at 0 (seed 1): that bit
  needs a window sum of 2^34 (1.7e10). The inverse transform keeps the energy of its 139
  products, each at most 2^31 in squared magnitude, so twelve symbols give at most
  12 * 139 * 2^31 / 256, about 1.4e10, over all 256 bins.
- ``prach.sv:455``, symbol register of the product done pulse loaded on the inverted condition
  (seed 1): the register is used only with the pulse, and the symbol in the cycle before the
  pulse already belongs to the same frame.
- ``prach.sv:394``, root write address loaded on the inverted condition (seed 2): the address
  differs only for two root writes in consecutive cycles, which happens at the end of a root
  packet of 4k + 1 beats. Such a packet is short or long, so its root stays unloaded and is
  written again in full before any pass uses it.
- ``sequencer.sv:399``, inverse frames tagged with the root of the other outstanding frame
  (seed 2): the root of an inverse frame is carried but never used.
- ``derotator.sv:83`` and ``fft_stage_pair.sv:246``, valid flags reset to 1 (seed 2): each adds
  one beat right after reset. The engine ignores an input beat without a frame start, and
  every frame reloads the twiddle factor before using it. A frame could start only if a reset
  came in the one cycle after a frame's first sample, which no run times.

What was run
~~~~~~~~~~~~

With the changes above we ran the sign-off's bench check (all twelve runs pass, 3.2 s of
simulation in all, the backpressure run 0.45 s and 55,986 cycles) and its mutation check with
seeds 1 and 2, which gave the after columns. The before columns are the counts of the same
draws from the previous sign-off runs, as this document gave them. The scan shift test ran on the routed netlist with the
default hold (pass) and with ``+scan_en_hold=4`` (fails on the ``scan_en`` check only), and
the four-state reset test ran on the RTL and the routed netlist with the new macro models
(pass). The whole sign-off of the release (runs/r07) then ran every check with the final
models: the gate-level runs of both netlists pass from every start, and the seed-1 draw gave
28 of 30 and 18 of 20 again. Seed 2 was run again with the final models (``--only mutants
--seed 2``) and gave 28 of 30 and 17 of 20, with the same survivors.

The two-entry output stage of the report output let ``sequencer.sv:338`` survive the seed-1
draw, and backpressure_deep then took the place of the backpressure run. With it, all twelve
runs pass at both clock periods (3.7 s of simulation in all, backpressure_deep 0.52 s and
61,988 cycles with the drain), and coverage reaches 99.3% of lines and 98.8% of branches. The
seed-1 draw gives 28 of 30 and 18 of 20, with ``sequencer.sv:338`` caught by backpressure_deep,
and the seed-2 draw gives 28 of 30 and 17 of 20. The survivors of both draws are those listed
above.

ECO 1
-----

This section records release 1.2.0. Its patch, scripts and make targets are in release 1.2.0's
commit, 8c8dfa5; from release 1.3.0 the change is in the RTL (section Release 1.3.0 below).

Release 1.2.0 takes the first maximum in window order (doc/interface.rst, section Output beats)
by a functional ECO on release 1.1.0's layout. The bench is unchanged and reads its vectors
under tests/cases by test name, so the ECO's cases are new files there, written by the patched
generator (eco/eco1.patch applied to a copy of model/, ``make eco1-cases``). Each extends one
run of release 1.1.0, and the ECO's descriptions (design_eco1.json, design_fast_eco1.json) run
it in that run's place, so they keep twelve runs and drop no case.

.. list-table::
   :header-rows: 1

   * - run
     - extends
     - added occasions
     - peak bin, new rule / release 1.1.0
   * - fullscale_eco1
     - fullscale
     - zero samples, window 200, ``window_log2`` 7 (every bin ties); noise whose maximum (907)
       sits in bins 95 and 225 alone, window 200, ``window_log2`` 8
     - 200 / 0, and 225 / 95
   * - config_eco1
     - config
     - noise whose maximum (3,645) sits in bins 223 and 224 alone, window 112, ``window_log2`` 7,
       which does not wrap; bin 224 arrives first
     - 223 / 223
   * - syndrome_eco1
     - syndrome
     - noise whose maximum sits in bins 209 and 86 alone (window 150, ``window_log2`` 8), then in
       bins 241 and 49 alone (window 180, ``window_log2`` 7); in both the later bin has bit 7 set
       and the earlier has it clear, and the window start lies between them
     - 209 / 86, and 241 / 49

The noise occasions were found by searching the model's seeds for a profile whose maximum sits
in exactly two bins. fullscale_eco1 needs 51,916 cycles by the generator's estimate,
config_eco1 54,584 and syndrome_eco1 51,560, against its limit of 60,000. syndrome_eco1 keeps
syndrome's stuck bits, which the model applies to the new occasions too. It was added after the
first attempt at the edit (run r13) passed all twelve runs with a netlist that took the wrong bin
on exactly such ties; that netlist fails syndrome_eco1 at output beat 18 (bin 209 expected,
bin 86 read) and passes syndrome. tests/test_eco1.py applies the patch to a copy,
regenerates the three cases and every release 1.1.0 case byte for byte (no case of release
1.1.0 changes under the new rule), and checks that the frozen model gives bins 0 and 95 on
fullscale_eco1, 86 and 49 on syndrome_eco1, and the same output on config_eco1.

The change is seen once by ``make check-eco1-seen``:

- fullscale_eco1 on release 1.1.0's final netlist fails at output beat 15, cycle 38,403, where
  the first wrapping tie is reported (bin 200 expected, bin 0 read).
- The register-by-register job between release 1.1.0's synthesized netlist and the patched
  copy's ends NOT EQUIVALENT at 8 points, all at the seven clock gates of ``peak`` and
  ``peak_bin`` (their enable, ``take``). scripts/eco1_seen.py fails the check if the job ends
  otherwise or differs anywhere else. The job on the outputs alone cannot serve, because the
  first beat that differs comes more than 10,000 cycles after reset.

Mutants and coverage run on the patched RTL (prach_eco1), and in CI too; release 1.1.0's RTL is
frozen and its figures stand in run r12. The draw follows each expression's text, and the new
tie term is the only changed expression. Neither the seed-1 nor the seed-2 draw puts a mutant on
it, so both draws give the survivors listed above (seed 1: 28 of 30 and 18 of 20; seed 2: 28 of
30 and 17 of 20; the line of the window-sum survivor is now ``peak_search.sv:104``). The new compare was mutated by hand once,
in a scratch copy, with fullscale_eco1 run on each: ``>`` for ``<``, the offsets swapped,
``window_start`` dropped from either offset, ``window_start - bin``, ``+ window_start``, a
seven-bit offset compare, release 1.1.0's compare and no tie term at all are all caught.
``<=`` for ``<`` is not, and cannot be, because two bins never share an offset. Of these,
fullscale alone catches neither release 1.1.0's compare, ``+ window_start``,
``window_start - bin`` nor the seven-bit compare, and only the noise occasion of window 200/8
catches ``window_start - bin`` and the seven-bit compare, which rank every all-zero window
correctly.

The bench's ties show the change, but equivalence proves the edit (review finding K3). A model
of the first edit's 40 cells with 341 single faults (stuck pins and nets, one-bit wiring slips,
a missing inverter) found 151 caught by the twelve runs with syndrome_eco1, and 43 of its 64
wiring slips passing. Of 48 one-bit mutants of ``in_offset`` and ``peak_offset`` in the patched
RTL, 19 pass the runs; the sign-off's draw puts none there. These are listed as survivors of
the bench. The sign-off's ``equiv`` check and the project's register-by-register job compare the
ECO's netlist with the patched copy's synthesis in every state, so they fail any such fault that
changes a register's next state; both failed the first edit (run r13).

Release 1.3.0
-------------

Release 1.3.0 carries ECO 1's rule in the RTL (commit 028c05e): ``peak_search``, the model's
rule and the case generator are those that eco/eco1.patch made for release 1.2.0, and
design.json and design_fast.json run fullscale_eco1, config_eco1 and syndrome_eco1 in the places
of fullscale, config and syndrome, so the bench keeps twelve runs and drops no case.
tests/test_model.py checks the tie rule on the model (wrapping and plain ties), that each new
case extends the run it replaces, and that the model gives the cases' peaks (bins 200 and 225 on
fullscale_eco1, 209 and 241 on syndrome_eco1, 223 on config_eco1); the generator still
regenerates every committed case byte for byte. The equivalence of the layout with the RTL is
proved as before, with the spare flip-flops taken out of their chains in the layout job
(tools/README.rst, section Equivalence).

Mutants and coverage run on the new RTL (``prach``), in CI too. The draw follows each
expression's text, and the seed-1 draw leaves the survivors listed above: ``root_store.sv:23``,
``clock_gate.sv:9`` (all modules), ``peak_search.sv:104`` and ``prach.sv:455`` (control),
that is 28 of 30 and 18 of 20 (run r17). The seed-2 draw on the same RTL (``--only mutants --seed
2``) leaves ``sequencer.sv:399`` and ``derotator.sv:83`` (all modules), ``fft_stage_pair.sv:246``,
``prach.sv:394`` and ``delay_file.sv:100`` (control), 28 of 30 and 17 of 20, all listed above.
No survivor is new. The new rule draws no mutant of its own in either draw, as in release 1.2.0.

The spare cells add no function, so no testbench run covers them. The census checks them on
the placed and final layouts, the scan-shift test shifts the chains with the 48 spare
flip-flops in them, and the four-state reset test runs on the final netlist with them.

ECO 2
-----

This section records release 1.4.0. Its patch, scripts, cases and configurations stay in the
tree and run at release 1.4.0's commit, d2f8d40; from release 1.5.0 the rule is in the RTL
(section Release 1.5.0 below).

Release 1.4.0 refuses a detection packet whose ``window_log2`` is 0 or 1 as a bad field
(doc/interface.rst, section Echoes and malformed packets). The rule is in eco/eco2.patch, with
the model's rule and the case generator; the frozen RTL, model and cases stay as release 1.3.0
has them. design_eco2.json and design_fast_eco2.json name the patched copy and run config_eco2
in the place of config_eco1, with the other eleven runs as they are. No other case sends
``window_log2`` 0 or 1, and the patched generator writes every other case byte for byte.

config_eco2 is config_eco1 with eight detection packets before its last occasion:

.. list-table::
   :header-rows: 1

   * - ``window_log2``
     - 2
     - 8
     - 9
     - 3
     - 0
     - 1, one beat long
     - none (short)
     - 1
   * - status from release 1.4.0
     - ok
     - ok
     - bad field
     - ok
     - bad field
     - bad field
     - short
     - bad field
   * - status in release 1.3.0
     - ok
     - ok
     - bad field
     - ok
     - ok
     - long
     - short
     - ok

The last occasion then runs under the last accepted window (start 220, ``window_log2`` 3,
threshold 0x1800) and reports bin 223, detected, window sum 17,697 and peak 3,645; release
1.3.0's model applies the two-bin window of the last packet (start 100) and reports bin 100,
not detected, window sum 2,438 and peak 1,420. The generator estimates 54,600 cycles, under its
cap of 60,000 and the bench's limit. tests/test_eco2.py checks the patch, the rule on the
patched model (0 and 1 refused, 2 to 8 taken, 9 refused, bad field ahead of long), the
committed case against a fresh generation, and the frozen model's old rule; it fails on a patch
without the model's and the RTL's change.

``make check-eco2-seen`` runs config_eco2 on release 1.3.0's final netlist, where it fails at
output beat 60 (echo status 0 for 4), then the same input against release 1.3.0's model on the
same netlist, which passes and so shows the old window in force, and config_eco2 on the ECO's
final netlist, which passes. The register-by-register job between release 1.3.0's synthesized
netlist and the patched copy's ends NOT EQUIVALENT, and its sweep finds 30 of 30,895 compare
points differing, all in the bad-field cone (the 28 detection fields of ``cfg``, ``field_bad``
and the echo's status bit), and none undecided (run r19).

Coverage and mutants run on the patched copy (``prach_eco2``), in CI too, as ECO 1's did. The
seed-1 draw leaves the four survivors listed above and draws no mutant on the changed line.
Nineteen mutants of that line were run by hand on the bench: config_eco2 kills all but three.
Bit 2 of the lower compare stuck at 0 survives config_eco2 and is killed by ``corners``
(``window_log2`` 5). Bit 0 of the lower compare stuck at 0 or at 1 survives every run, and is
equivalent, since "below 2" does not read bit 0.


Release 1.5.0
-------------

Release 1.5.0 mends three defects in how the block leaves a reset or enters scan shift
(doc/plan.rst, section Release 1.5.0) and carries ECO 2's rule in the RTL, the model and the
generator, so config_eco2 runs in the place of config_eco1 and tests/test_model.py tests the
window rule on the model for every ``window_log2``, short and long.

The locked testbench takes each reset's length from bits 35 to 33 of its entry (0 keeps four
cycles) and the power-up reset's from ``+start_reset_cycles``, and checks the beats that still
leave in the two cycles after a short reset against the segment before it. The reset case is
locked, so the short resets go into reset_short, which begins with it and takes its run (section
Test cases). quarter and passes start from power-up resets of one and two cycles. Every run
passes on the mended RTL, in the simulator and in the sign-off's bench, coverage, mutants and
gate-level checks (run r23).

The runs were seen to fail on the defects they are for:

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - first failure
   * - release 1.4.0's (neither mend)
     - reset_short
     - output beat 26 at cycle 54,206, after the first one-cycle reset: the root packet's echo
       expected, a short samples echo seen, since the root header was taken and lost
   * - the same
     - quarter and workload with ``+start_reset_cycles=1``
     - output beat 0 at cycle 14: the grid packet's echo where the setup packet's is due
   * - input port mended, wrapper valids not
     - reset_short, quarter, passes and workload with power-up resets of one and two cycles
     - the design's assertions ``lag_delay: unexpected read data for slot 0`` and
       ``root_multiply: root data out of step with its bin``
   * - the same, with those assertions turned into messages
     - reset_short
     - output beat 76 at cycle 196,134, in the occasions after the last two-cycle reset

The last row is why reset_short ends with a two-cycle reset in stage two and eight occasions of
random samples: without them every run passed on its output beats and failed only on the RTL's
assertions, which the mutation check leaves out.

Beside the runs, the RTL was read for the same two causes, a transfer taken while the logic
behind a port is in reset and a control register that a reset does not clear (every file in full
but the generated tables of ``angle_unit``, ``nco`` and ``fft_twiddle``), and simulated with
resets of one to three cycles at about 60 places (reception, stage one, each stage-two phase,
drain, trailer, root packets cut short, reports held) and power-up resets of one to three cycles
in scratch cases on the mended RTL. No other place was found; ``m_axis_tvalid`` may still stay
high for two cycles after ``rst_n`` is first sampled low, as the interface allows.

The macro models' clock pin checks follow ``scan_en`` (section Macro clock checks).
``scan_mode_tb`` passes on the RTL and on the placed and routed netlists, and
check-scan-mode-bad and check-macro-clock-bad show the checks failing without ``scan_en`` and on
an always-open clock gate.

Coverage is 99.3% of lines and 98.8% of branches. The seed-1 draws give 28 of 30 and 18 of 20
with the survivors listed in section Mutants, now at ``root_store.sv:24``,
``clock_gate.sv:9``, ``peak_search.sv:104`` and ``prach.sv:456`` (CI rehearsal of commit
6f12153). ``read_done_q`` now has a reset, and stuck at 1 it still only reloads held data.
