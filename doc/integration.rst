Siskin-PRACH integration notes
==============================

``prach`` is a flat hard macro of about 66,000 placed cells and six SRAM macros in ASAP7,
closed at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C with 5% OCV, and checked for hold at FF. The
chip carries eight of them, one per receive beam group. These notes give what the chip needs
to place, supply, clock, time and test the block. Every figure names the run it comes from
(runs/runs.rst). Run r07 is the closing and release sign-off of version 1.0, and run r08 the
release sign-off of version 1.0.1 on the same layout, whose figures equal r07's.

Outline and pins
----------------

The die is 466.56 by 77.76 um (36,280 um2, 6:1), frozen in flow/outline.tcl. The long north
and south edges carry no signal pin, so the block can abut its neighbours there. Every
signal pin is an M4 pin on the west or the east edge, on the M4 track grid.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - y (um)
   * - west
     - ``scan_in[7:0]``
     - 24.7 to 25.4
   * - west
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``rst_n``
     - 27.0 to 31.5
   * - west
     - ``clk``
     - 38.9
   * - west
     - ``scan_en``
     - 53.1
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 35.1 to 49.6
   * - east
     - ``scan_out[7:0]``
     - 39.5 to 48.9

The LEF abstract (build/prach/views/prach.lef) gives each pin's exact shape. It blocks every
layer from M1 to M9 over the whole outline, apart from the pins, so the chip routes nothing
over the block. Signals inside use M2 to M7.

Supplies and IR drop
--------------------

The supply pins are the block's M9 straps: 22 straps of VDD and 22 of VSS, 1.6 um wide at a
pitch of 21.6 um, running north to south across the whole height. The chip's M9 or a higher
layer must connect every strap. Below M9 the block has its own M8 mesh (1.6 um at 14.4 um),
M7 (0.544 um at 21.6 um, and at 4 um over every macro), M6 and M5 straps, and M1 rails.

The specification allows 3% of static drop on each rail. With ideal supplies on every M9
strap and the specification's assumed macro power, the block drops 2.2% on VDD and on VSS
(run r07, worst at the 64-word FFT delay file). The drops of the levels add, so the chip's grid
must deliver each strap within the remaining 0.8% (5.0 mV at 0.63 V).

Clock
-----

``clk`` is the only clock: 909 ps in functional mode and 10 ns in scan shift, on the same
pin. The tree starts at the west pin. The sign-off's figures for the final layout with
extracted parasitics (run r07):

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival at the port registers
     - worst port register from the mean (limit 45.5 ps)
   * - SS
     - 344 ps
     - 18.7 ps
   * - TT
     - 257 ps
     - 14.8 ps
   * - FF
     - 207 ps
     - 12.0 ps

Over all 11,982 flip-flops the project's clock check gives 347.6 to 373.9 ps at SS (mean
360.5 ps, skew 26.3 ps), and the clock slew is at most 25.1 ps at TT.

The Liberty models carry the insertion delay as the clock-tree path of ``clk``, so a chip
tree that balances to the models' arcs needs no further allowance. The block was timed with
every input driven by a BUFx4 and 5 fF on every output.

Port timing
-----------

The input and output budgets are the specification's: 320 ps of input and output delay on the
west interface (from the adjacent front end) and 450 ps on the east interface (towards the L1
controller), with 27 ps of setup and 8 ps of hold uncertainty.

The budgets count from the clock's arrival at the block's registers, not from the edge at the
``clk`` pin. The layout's constraints and the sign-off take as reference the register clock
pin whose arrival lies nearest the mean arrival of all registers, and count a max delay from
that pin's late arrival and a min delay from its early arrival, with the 5% derates. The
hand-off SDC of each mode (prach_func.sdc, prach_shift.sdc) names that register and states
its arrival at each corner in its comments; it reads alone with prach.v and prach.spef. In run
r08 the reference is ``u_buffer.ecc_uncorrectable[11]$_SDFFE_PP0P_/CLK``, and its arrival,
counted from the clock's edge at the ``clk`` port with the port's driving cell, is:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival of all registers
     - reference, early
     - reference, late
   * - SS
     - 344.2 ps
     - 317.9 ps
     - 370.4 ps
   * - FF
     - 207.2 ps
     - 192.0 ps
     - 222.3 ps

**Rule for the timing models.** The Liberty models (prach_SS.lib at 0.63 V and 100 C,
prach_FF.lib at 0.77 V and 0 C) count every arc from the block's ``clk`` pin. To apply the
budgets to a model, propagate the chip's clock to the block's ``clk`` pin and constrain each
port against that clock with its budget moved by the reference arrival of the corner: the
late arrival for a max delay and the early one for a min delay, added to an input's delay and
taken from an output's. At SS, for example, ``m_axis_tready`` gets an input delay of
450 + 370.4 = 820.4 ps for setup, and ``m_axis_tvalid`` an output delay of 450 - 370.4 =
79.6 ps for setup and 0 - 317.9 = -317.9 ps for hold. In the model's own terms the reference
lies between the two clock-tree arcs of ``clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``: 313 and 398 ps at SS, 186 and 236 ps at FF, at the fastest input
slew). Do not time a model against an ideal clock: the timer then places the ``clk`` pin at
minus the ``min_clock_tree_path`` arc, so that the budgets count from the earliest register
rather than from the reference, 57 ps early at SS.

Under that rule the models and the sign-off agree (run r08, mode func; the release record
gives both modes, both checks at both corners, and the netlist read under both SDCs):

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - setup at SS, model / sign-off
     - hold at FF, model / sign-off
   * - west, in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - 119.8 / 119.5 ps
     - 56.4 / 53.6 ps
   * - west, out
     - ``s_axis_tready``
     - 203.4 / 205.1 ps
     - 166.0 / 165.5 ps
   * - east, in
     - ``m_axis_tready``
     - 48.5 / 47.6 ps
     - 40.2 / 44.2 ps
   * - east, out
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 237.2 / 239.5 ps
     - 51.7 / 51.3 ps
   * - test, in
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 250.6 / 251.2 ps
     - 35.8 / 33.5 ps
   * - test, out
     - ``scan_out``
     - 361.7 / 363.7 ps
     - 56.8 / 56.3 ps

Where they differ by more than a few ps:

- Hold on the inputs reads up to 2.8 ps kinder in the models than at sign-off at FF, and up
  to 9.1 ps kinder at SS. A Liberty pin carries its port net's whole capacitance, so the chip's driver charges it
  as one lump and is slower than into the block's extracted net, which shields part of it
  (``scan_in[0]`` at SS: 21.1 ps of driver delay into the model against 15.2 ps into the
  netlist). Keep that margin on the chip's hold paths into the block, or time them on the
  netlist and SPEF.
- Hold of ``m_axis_tready`` reads 4.0 ps (FF) and 7.2 ps (SS) tighter in the models: the
  models were written by the layout tool's timer, which reads AO33x2's conditional arcs on that
  path 8.4 ps faster than the sign-off's timer does.

``m_axis_tready`` has the least setup margin, because it selects the output queue's next
state before it reaches a register. The release 1.0 read-back gave it +96.5 ps against the
sign-off's +47.6 ps. The cause was the reference, not the model: that read-back timed the
model against an ideal clock, which put the reference at the model's ``min_clock_tree_path``
(301.9 ps at SS) instead of at the sign-off's reference register (late arrival 371.8 ps),
69.9 ps kinder; the layout tool's own extraction, from which the 1.0 views were written, read
the path and the clock tree lighter than the sign-off's extraction (13.9 ps tighter), and the
ideal clock's zero slew at the ``clk`` pin took another 7.1 ps. The 1.0 wrapper also joined bit
0 of each bus only. Since release 1.0.1 the views' parasitics are extracted as the sign-off
extracts them, and the read-back applies the rule above.

The models were written from the SDC without its ``set_driving_cell`` lines, so that the clock
port's driver is not counted into every arc.

Reset
-----

``rst_n`` is synchronous and active low, and resets the one clock domain. Low for one rising
edge of ``clk`` with the clock running is enough; the testbench holds it for four. ``s_axis_tready`` and
``m_axis_tvalid`` fall at most two cycles after ``rst_n`` is first sampled low and stay low
until up to eight cycles after it is sampled high. A beat offered in the first cycle after
reset is held by the sender until ``s_axis_tready`` rises. The Siskin-PRACH interface note,
section Reset, gives the full rule.

Scan
----

Eight chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge,
with 11,982 scan flip-flops in all (run r07):

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - inversions
   * - 0 to 6
     - 1,498 flip-flops
     - even in every chain, so each chain passes its data unchanged
   * - 7
     - 1,496 flip-flops
     -

build/prach/views/prach_scan.txt lists each chain's flip-flops in order from ``scan_in``.
Shift runs at 100 MHz on ``clk`` with ``scan_en`` high. ``scan_en`` is also the test enable of
every clock gate. The block times ``scan_en`` as a multicycle path of eleven cycles for setup
and ten for hold, so the tester must hold it steady for at least ten ``clk`` cycles on each
side of every change. The shift mode's SDC (prach_shift.sdc) holds ``scan_en`` at 1 and the
functional one holds it at 0. There is no capture mode, and no ATPG has been run.

Which check times ``scan_en``: the sign-off does not. Both of its modes hold ``scan_en`` by
case analysis, so it never times the ``scan_en`` network itself, its buffer tree to the
11,982 SE pins of the scan flip-flops and to the test enables of the 2,012 clock gates. The
layout times it, left free under the multicycle of eleven and ten functional cycles, and so
does the project's check (make check-scan-en-timing) on the routed layout with the sign-off's
extraction (run r08):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - 11,982 flip-flop SE pins
     - +8,266.6 ps
     - +127.2 ps
     - +8,965.4 ps
     - +63.8 ps
   * - 2,012 clock-gate test enables
     - +8,248.3 ps
     - +194.1 ps
     - +8,957.6 ps
     - +98.7 ps

Within one cycle the same network misses setup by 841.7 ps at SS (the check's bad case), which
is why the tester must hold ``scan_en`` for the ten cycles. The scan-shift simulation asserts
that hold; the flow's exception carries the same reason.

Power
-----

Standard-cell power comes from gate-level activity of the final netlist at SS with
extracted parasitics, in three testbench runs of under 60,000 cycles (run r07, make
check-power, reports in build/prach/views/power):

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - standard cells
     - of full load
     - macros (typical views)
   * - full-rate workload
     - 54,151
     - 17.4 mW
     - 100%
     - 11.8 mW
   * - idle with the clock running
     - 53,178
     - 1.86 mW
     - 10.7% (limit 15%)
     - 0.78 mW
   * - quarter-rate occasions
     - 54,031
     - 6.07 mW
     - 34.9% (limit 40%)
     - 3.53 mW

The macro figures come from the macros' typical views, which have no characterized power,
and are estimates. The activity comes from simulation without cell delays, so glitch power is
left out of every figure here, as it is of the sign-off's power figure (41.99 mW on its
workload). The IR-drop analysis uses the specification's assumed macro power
instead: 3 mW for each 2048x39, 2.5 mW for the 256x128 and 1.5 mW for each register file,
13 mW in all.

SRAM views
----------

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - orientation
     - what the block needs
   * - 2048x39 SRAM
     - ``u_buffer.u_bank_a``, ``u_buffer.u_bank_b``
     - R90 and R270
     - signal pins reachable on M5
   * - 256x128 SRAM
     - ``u_root_multiply.u_root_store``
     - R270
     - signal pins reachable on M5
   * - 128x64 register file, 1R1W
     - ``u_fft.u_delay128.g_128.u_macro``, ``u_profile.u_profile.g_128.u_macro``
     - R0
     - the kit's abstract as it is
   * - 64x64 register file, 1R1W
     - ``u_fft.u_delay64.g_64.u_macro``
     - R0
     - the kit's abstract as it is

The die is 77.76 um tall, so both SRAMs lie turned by 90 degrees. Their kit abstracts have
every signal pin on M4 under an M1 to M4 obstruction, which a turned macro cannot reach. The
block was routed to a run-time copy of these two abstracts with each signal pin on M5 over
its M4 pin, and routing, LVS and the macro checks used that copy. The real 2048x39 and
256x128 macros must therefore offer their signal pins on M5, at the positions of the M4
pins, or the block must be floorplanned again. This stays open in signoff/pending as
``turned_macro_pins``.

Estimates and what was not checked
----------------------------------

- Timing through any SRAM or register file uses the kit's typical view at SS and FF alike,
  with its delays derated by 10% either way, so slack on those paths is an estimate.
- Macro power, in the power runs and in the IR drop, is assumed, not characterized.
- The SRAM layouts are empty in the GDS, so DRC and LVS inside the macros were not run.
- The sign-off's DRC deck ran on 76 of the die's 376 windows, and 31,993 markers in 14 rules
  that stock blocks break too were not judged (run r08). Its LVS traced the GDS's metal and
  vias to the cells' pins; ASAP7 has no LVS deck, so no device was extracted.
- Equivalence with the RTL holds with ``scan_en`` at 0: the sign-off proves 10,020 of 11,994
  registers' next states against the RTL and leaves 1,974 of its 36,706 compare points to
  random simulation; the project's own proof covers them by what they drive at the outputs
  and macro pins (the README, section What the sign-off left out).

Views
-----

``make views`` builds every view from committed files into build/prach/views: the GDS, the
LEF abstract, the netlist with the eight chains, Liberty at SS and FF, the SPEF, the SDC of
each mode, the chain description and the three power runs. The SPEF and the timing models
come from the final DEF extracted as the sign-off extracts it; the layout's own extraction,
which the flow and the power runs use, keeps fewer couplings and reads long nets about a tenth
lighter. The SDC of each mode needs no file but itself, the netlist and the SPEF (section Port
timing). ``make read-views`` reads the views back in fresh sessions: the abstract, the netlist
and SPEF under the hand-off SDC and under the layout's constraints, the models under the rule
of section Port timing, the GDS and the chains, and sets the port slacks beside the
sign-off's. None of the views is committed. The release record of 1.0.1 (runs/r08_release.rst)
gives what the read-back showed.
