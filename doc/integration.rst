Siskin-PRACH integration notes
==============================

``prach`` is a flat hard macro of about 67,000 placed cells and six SRAM macros in ASAP7. One
layout serves two speed grades: the specification's 909 ps (1.1 GHz, configuration ``prach``)
and the faster 800 ps (1.25 GHz, ``prach_fast``), both at SS, 0.63 V, 100 C with 5% OCV, and
checked for hold at FF. The chip carries eight of them, one per receive beam group. These
notes give what the chip needs to place, supply, clock, time and test the block at either
grade. Every figure names the run it comes from (runs/runs.rst).

These notes describe the views of release 1.4.0: release 1.3.0's layout with ECO 2, made in
metal alone. A detection packet with ``window_log2`` 0 or 1 is now refused as a bad field
(doc/interface.rst, section Echoes and malformed packets); release 1.3.0 and earlier accept it.
The change remakes the 12 routing masks V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 and
keeps every other layer of release 1.3.0; it uses three spares of island 19 and leaves 693
(section Spare cells, subsection ECO 2). Ports, pins, outline, abstract and timing arcs are
release 1.3.0's. Release 1.4.0 is commit d2f8d40: run r21 rebuilt release 1.3.0 from a clean
checkout, matched it with the base record, made the edit, signed off both grades (``prach_eco2``
and ``prach_fast_eco2``), read the views back and passed the release bars (``signoff run
--release``) on both configurations. ``make views`` builds these views (build/eco2/views), and
``make views-base`` release 1.3.0's (build/prach/views).

Release 1.3.0 (commit 194bc38, run r18) is the base layout: 24 islands of spare cells for
metal-only changes (section Spare cells), and ECO 1's tie rule in the RTL (doc/interface.rst,
section Output beats). Its outline, ports, pin shapes and order, macro places and grid are
release 1.2.0's, so the block drops in where 1.2.0 stood (runs r16 and r18). Every figure below
comes from run r18 unless it names another run; ECO 2 changed nine nets and no cell, and run r21
gives the same figures on its layout (runs/r21_release_140.rst), except where a section names
ECO 2. Release 1.2.0 (commit 8c8dfa5, run r14) and release 1.1.0 (commit 72e20cc, run r12) are
earlier releases at both grades; releases 1.0 and 1.0.1 (runs r07 and r08) were closed at 909 ps
only.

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

The specification allows 3% of static drop on each rail, of which the block keeps at most
2.2% at either grade, so the chip's grid must deliver each strap within the remaining 0.8%
(5.0 mV at 0.63 V) and one chip grid serves both grades. With ideal supplies on every M9 strap
and the specification's assumed macro power (scaled by 909/800 at the faster grade), the block
drops:

.. list-table::
   :header-rows: 1

   * - grade
     - VDD
     - VSS
   * - ``prach``, 909 ps
     - 1.35%
     - 1.25%
   * - ``prach_fast``, 800 ps
     - 1.53%
     - 1.41%

No cell stands in the last 4.32 um of the rows that end at an upright register file, where the
rails run past the last strap (doc/plan.rst, section Spare cells); without that keep-out the
first spare layout dropped 2.34% on VSS at 800 ps (run r17).

Each upright register file has M6 straps of its own every 2.7 um over its M5 straps. Without
them the release 1.0.1 grid dropped 2.45% and 2.48% at 800 ps, worst at the 64-word FFT delay
file (run r09).

Clock
-----

``clk`` is the only clock: 909 ps (``prach``) or 800 ps (``prach_fast``) in functional mode and
10 ns in scan shift, on the same pin. The tree starts at the west pin and is the same at both
grades. The sign-off's figures for the final layout with extracted parasitics (run r11; the
means of run r18 follow from the project's check below):

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival at the registers
   * - SS
     - 360 ps
   * - TT
     - 271 ps
   * - FF
     - 220 ps

The port registers lie within 9.9 ps of the mean (limit 5% of the period: 45.5 ps at 909 ps,
40.0 ps at 800 ps), the clock skew is 32.3 ps and the clock slew at most 25.2 ps. Over all 12,099
flip-flops, the 48 spares included, the project's clock check gives 384.7 to 417.9 ps at SS
(mean 397.1 ps, skew 33.2 ps, in the layout tool's timer on the views' parasitics). The figure
that these notes gave for release 1.1.0 (370.3 to 405.9 ps, run r11) was read with parasitics
of another layout; the check now fails on such parasitics (run r15).

The Liberty models carry the insertion delay as the clock-tree path of ``clk``, so a chip
tree that balances to the models' arcs needs no further allowance. The block was timed with
every input driven by a BUFx4 and 5 fF on every output.

Port timing
-----------

The input and output budgets are the specification's at both grades: 320 ps of input and
output delay on the west interface (from the adjacent front end) and 450 ps on the east
interface (towards the L1 controller), with 27 ps of setup and 8 ps of hold uncertainty. The
external delays do not change with the grade, so at 800 ps they take 40% and 56% of the period.

The budgets count from the clock's arrival at the block's registers, not from the edge at the
``clk`` pin. The layout's constraints and the sign-off take as reference the register clock
pin whose arrival lies nearest the mean arrival of all registers, and count a max delay from
that pin's late arrival and a min delay from its early arrival, with the 5% derates. Each
grade has a hand-off SDC of each mode (prach_func.sdc and prach_shift.sdc at 909 ps,
prach_fast_func.sdc and prach_fast_shift.sdc at 800 ps), which names that register and states
its arrival at each corner in its comments; each reads alone with prach.v and prach.spef. In
run r18 the reference is ``u_profile.in_re[6]$_DFFE_PP_/CLK``, and its arrival, counted
from the clock's edge at the ``clk`` port with the port's driving cell, is:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival of all registers
     - reference, early
     - reference, late
   * - SS
     - 369.3 ps
     - 340.7 ps
     - 397.9 ps
   * - FF
     - 224.6 ps
     - 207.8 ps
     - 241.2 ps

**Rule for the timing models.** The Liberty models (prach_SS.lib at 0.63 V and 100 C,
prach_FF.lib at 0.77 V and 0 C) serve both grades and count every arc from the block's ``clk``
pin. To apply the budgets to a model, propagate the chip's clock to the block's ``clk`` pin and
constrain each port against that clock with its budget moved by the reference arrival of the
corner: the late arrival for a max delay and the early one for a min delay, added to an input's
delay and taken from an output's. At SS, for example, ``m_axis_tready`` gets an input delay of
450 + 397.9 = 847.9 ps for setup, and ``m_axis_tvalid`` an output delay of 450 - 397.9 =
52.1 ps for setup and 0 - 340.7 = -340.7 ps for hold. Do not time a model against an ideal
clock: the timer then places the ``clk`` pin at minus the model's ``min_clock_tree_path`` arc,
so that the budgets count from the earliest register rather than from the reference.

Under that rule the models and the sign-off agree (run r18, mode func; ``make read-views``
gives both modes, both checks at both corners, and the netlist read under both SDCs):

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - setup at SS, 909 ps, model / sign-off
     - setup at SS, 800 ps, model / sign-off
     - hold at FF, model / sign-off
   * - west, in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - 185.8 / 184.8 ps
     - 76.8 / 75.8 ps
     - 54.3 / 55.4 ps
   * - west, out
     - ``s_axis_tready``
     - 248.2 / 249.8 ps
     - 139.2 / 140.8 ps
     - 154.5 / 153.8 ps
   * - east, in
     - ``m_axis_tready``
     - 131.4 / 130.4 ps
     - 22.4 / 21.4 ps
     - 19.9 / 21.1 ps
   * - east, out
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 204.6 / 206.4 ps
     - 95.6 / 97.4 ps
     - 60.4 / 59.3 ps
   * - test, in
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 262.7 / 261.7 ps
     - 153.7 / 152.7 ps
     - 29.6 / 28.6 ps
   * - test, out
     - ``scan_out``
     - 382.1 / 383.8 ps
     - 273.1 / 274.8 ps
     - 58.6 / 57.4 ps

Hold does not depend on the grade. The models agree with the sign-off within 1.8 ps on every
row of the table, and within 3.2 ps on every row of the read-back (``scan_in`` hold at SS). The release 1.0.1 models read input hold up to 9.1 ps kinder at SS, because a Liberty pin
carries its port net's whole capacitance as one lump; on this layout every input has a buffer
at its pin, and the difference is at most 1.5 ps (``scan_in`` at FF, 27.1 against 25.6 ps),
which is the margin to keep on the chip's hold paths into the block.

``m_axis_tready`` has the least setup margin at 800 ps, 21.4 ps: it reaches the output stage's
read pointer, count and valid register through its input buffer, and the credit logic only
through those registers. The east outputs come from the output stage through a two-way select
and an output buffer.

The models were written from the SDC without its ``set_driving_cell`` lines, so that the clock
port's driver is not counted into every arc.

Reset
-----

``rst_n`` is synchronous and active low, and resets the one clock domain. Low for one rising
edge of ``clk`` with the clock running is enough. ``s_axis_tready`` is low from the cycle
after the edge at which ``rst_n`` is first sampled low, and ``m_axis_tvalid`` falls at most two
cycles after that edge. Both stay low until up to eight cycles after ``rst_n`` is sampled high.
A beat offered in the first cycle after reset is held by the sender until ``s_axis_tready``
rises. The Siskin-PRACH interface note, section Reset, gives the full rule.

Scan
----

Eight chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge,
with 12,099 scan flip-flops in all, 48 of them spares (section Spare cells):

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - inversions
   * - 0 to 6
     - 1,513 flip-flops
     - odd in every chain, so each chain passes its data inverted
   * - 7
     - 1,508 flip-flops
     - even, so the chain passes its data unchanged

build/prach/views/prach_scan.txt lists each chain's flip-flops in order from ``scan_in``.
Shift runs at 100 MHz on ``clk`` with ``scan_en`` high. ``scan_en`` is also the test enable of
every clock gate. The block times ``scan_en`` as a multicycle path of eleven cycles for setup
and ten for hold, so the tester must hold it steady for at least ten ``clk`` cycles on each
side of every change. The shift mode's SDC of either grade holds ``scan_en`` at 1 and the
functional one holds it at 0. There is no capture mode, and no ATPG has been run.

Which check times ``scan_en``: the sign-off does not. Both of its modes hold ``scan_en`` by
case analysis, so it never times the ``scan_en`` network itself, its buffer tree to the
12,099 SE pins of the scan flip-flops and to the test enables of the 2,015 clock gates. The
layout times it, left free under the multicycle of eleven and ten functional cycles, and so
does the project's check (make check-scan-en-timing) on the routed layout with the sign-off's
extraction, at 800 ps, the tighter grade:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - 12,099 flip-flop SE pins
     - +6,859.1 ps
     - +75.9 ps
     - +7,663.5 ps
     - +29.9 ps
   * - 2,015 clock-gate test enables
     - +6,838.9 ps
     - +109.0 ps
     - +7,661.0 ps
     - +39.2 ps

The least hold on an SE pin is a spare flip-flop's (``spare_2_sdfh_2`` at SS, ``spare_1_sdfh_1``
at FF), which sit next to the ``scan_en`` buffers' roots in the channel. Within one cycle the
same network misses setup by 1,161.1 ps at SS (the check's bad case),
which is why the tester must hold ``scan_en`` for the ten cycles. The scan-shift simulation
asserts that hold; the flow's exception carries the same reason.

Spare cells
-----------

The block carries 24 islands of spare cells for a later change of function in metal alone
(doc/plan.rst, section Spare cells). Every logic cell lies within 35 um (Manhattan, cell centre
to island centre) of an island. Each island holds 29 cells, all RVT:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied
   * - inv
     - INVx1_ASAP7_75t_R
     - 4
     - low
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - 4
     - high
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - 3
     - low
   * - aoi21, oai21
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 2 each
     - high, low
   * - aoi22, oai22
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 2, 1
     - high, low
   * - xor2, xnor2
     - XOR2x1_ASAP7_75t_R, XNOR2x1_ASAP7_75t_R
     - 2, 4
     - low, high
   * - buf
     - BUFx4_ASAP7_75t_R
     - 1
     - low
   * - sdfh
     - SDFHx1_ASAP7_75t_R
     - 2
     - D low, SE on ``scan_en``, clocked and on a chain
   * - tiehi, tielo
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each
     - the island's ties

Instances are named ``spare_<island>_<kind>_<n>`` (``spare_12_nand2_1``), and islands are
numbered from west to east. The spare table, build/prach/views/prach_spares.txt (``make
views``), lists every spare and tie cell with its island, cell and lower-left corner. The
islands' centres as placed (run r18):

.. list-table::
   :header-rows: 1

   * - island
     - centre x (um)
     - centre y (um)
     - island
     - centre x (um)
     - centre y (um)
   * - 1
     - 22.1
     - 38.9
     - 13
     - 298.0
     - 21.1
   * - 2
     - 62.0
     - 38.9
     - 14
     - 298.0
     - 57.2
   * - 3
     - 102.0
     - 38.9
     - 15
     - 328.2
     - 34.7
   * - 4
     - 141.9
     - 38.9
     - 16
     - 328.2
     - 62.0
   * - 5
     - 177.0
     - 20.5
     - 17
     - 358.5
     - 34.7
   * - 6
     - 177.0
     - 57.2
     - 18
     - 358.5
     - 62.0
   * - 7
     - 207.2
     - 20.5
     - 19
     - 388.8
     - 20.5
   * - 8
     - 207.2
     - 57.2
     - 20
     - 388.8
     - 57.2
   * - 9
     - 237.5
     - 20.5
     - 21
     - 419.0
     - 20.5
   * - 10
     - 246.7
     - 70.5
     - 22
     - 419.0
     - 57.2
   * - 11
     - 267.7
     - 20.5
     - 23
     - 449.3
     - 20.5
   * - 12
     - 267.7
     - 57.2
     - 24
     - 449.3
     - 57.2

Using the spares
~~~~~~~~~~~~~~~~

- **Start.** A metal-only change starts from a rebuild of release 1.3.0 at its commit with
  ``make signoff``, and runs ``make check-base-start`` before any edit: the rebuild's components
  (fill included), its GDS base layers, M1 as merged geometry and every routing layer must equal
  the record of the release (runs/r18_base_record.json), or the new metal will not fit what was
  made. ``make signoff`` does so for ECO 2 and stops where the rebuild differs.
- **Layers.** A change may use the signal layers, V1 to V6 and M2 to M7. The cells, M1 and V0
  are base layers, and the grid on M7 to M9 with the vias V7 and V8 stays as it is.
- **Inputs.** Each spare input reaches its island's tie trunk on M2 through one V1. To free an
  input, remove that V1 and its M2 stub, and route the new net to the pin. The combinational
  spares' outputs are open.
- **Flip-flops.** A spare flip-flop runs on the free clock with ``scan_en`` at SE and sits in
  its chain, so a used one keeps its chain's order and length. It has no reset and no hold: a
  new state bit in a gated region needs a hold term on its neighbours' load condition (the
  island's AOI22), or its clock pin moved to a leaf of the region's gated tree nearby, and a
  reset term from the region's reset register.
- **Timing.** A spare is an x1 gate up to 35 um from the logic, so a detour through an island
  costs roughly 45 to 60 ps at SS. Paths with less slack than that at the grade's period (the
  peak search's clock-gate enables keep about 70 ps at 800 ps) cannot take spare logic. ECO 2's
  three gates in series through island 19 cost 96 ps on their worst path at SS, with one tap
  26 um from the island (run r19).
- **Checks.** The sign-off's [frozen] check of the change keeps base_layers against the
  rebuild, and the base check on the changed layout lists the routing layers whose masks must be
  made again. The project's layout equivalence job takes the unused spare flip-flops out of their
  chains; a change that uses one must name it in the job's reference. A change lists the spares
  that it uses in eco/ (ECO 2: eco/eco2_spares.txt), and the census (``make check-spares`` with
  that list) checks them as connected, every other spare as before, and reports the reference
  change's capacity left by unit.
- **Test.** The spares' tied inputs and open outputs, and the spare flip-flops that capture a
  constant, give faults that no pattern can detect, which the chip's ATPG must exclude.

ECO 2
~~~~~

- **Rule change.** A detection packet whose ``window_log2`` is 0 or 1 is refused as a bad field
  (status 4) and leaves the configuration as it was (doc/interface.rst, section Echoes and
  malformed packets). The ports, pins, outline, abstract and timing arcs do not change.
- **Masks.** The change remakes the 12 routing masks V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
  and M7. The base layers, M1, V7, M8, V8 and M9 are release 1.3.0's (runs r19 and r21, ``make
  check-base`` on the changed layout).
- **Spares used.** ``spare_19_nor2_1``, ``spare_19_aoi21_1`` and ``spare_19_inv_1`` of island 19
  (eco/eco2_spares.txt); the spare table view marks them. The other 693 spares are tied, open
  and on their chains as before, and every one of the 67,565 logic cells can still take the
  reference change from some island, so no group fell short (runs r19 and r21, the census with
  the list).
- **Timing.** The changed paths keep +123.6 ps of setup slack at 800 ps and +232.6 ps at 909 ps
  at SS, and +61.7 ps of hold at FF; the whole design's worst slack is unchanged (run r19).

Power
-----

Standard-cell power comes from gate-level activity of the final netlist at SS with extracted
parasitics, in three testbench runs of under 60,000 cycles at each grade's period (make
check-power, reports in build/prach/views/power/prach and power/prach_fast):

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - cells, 909 ps
     - of full load
     - cells, 800 ps
     - of full load
   * - full-rate workload
     - 54,151
     - 18.0 mW
     - 100%
     - 20.3 mW
     - 100%
   * - idle with the clock running
     - 53,178
     - 2.17 mW
     - 12.0% (limit 15%)
     - 2.36 mW
     - 11.6% (limit 15%)
   * - quarter-rate occasions
     - 54,031
     - 6.46 mW
     - 35.9% (limit 40%)
     - 7.29 mW
     - 35.9% (limit 40%)

The idle share is 0.7 points above release 1.2.0's at each grade (11.3% and 10.9%). The spares'
inputs are tied and their outputs open, so they draw leakage and, through the 48 spare
flip-flops on the free clock and the 13 clock buffers that serve those alone, clock power
(``make spare-power``, on the final layout at SS): 0.0014 mW of leakage, 0.2% of the cells'
0.79 mW, and 0.17 mW of clock power at 800 ps (0.15 mW at 909 ps), 2.4% (2.3%) of the
full-rate run's 7.22 mW (6.37 mW) of clock power and about an eighth of the idle run's.

The macros' typical views add 11.8 mW (909 ps) and 13.3 mW (800 ps) to the full-rate run; they
have no characterized power, so these are estimates. The activity comes from simulation
without cell delays, so glitch power is left out of every figure here, as it is of the
sign-off's power figure (42.3 mW at 909 ps and 47.9 mW at 800 ps on its workload). The IR-drop
analysis uses the specification's assumed macro power instead: 3 mW for each 2048x39, 2.5 mW
for the 256x128 and 1.5 mW for each register file, 13 mW in all at 909 ps, and 909/800 of that
at 800 ps (3.41, 2.85 and 1.71 mW).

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
- The sign-off's DRC deck ran on 76 of the die's 376 windows, and 32,507 markers in 13 rules
  that stock blocks break too were not judged (run r11; 33,924 markers in run r18, 33,923 in run
  r21). Its LVS traced the GDS's metal and
  vias to the cells' pins; ASAP7 has no LVS deck, so no device was extracted.
- Equivalence with the RTL holds with ``scan_en`` at 0: the sign-off proves 10,093 of 12,063
  registers' next states against the RTL and leaves 1,970 of its 36,913 compare points to
  random simulation; the project's own proof covers them by what they drive at the outputs
  and macro pins (the README, section What the sign-off left out).

Views
-----

``make views`` builds every view of release 1.4.0 from committed files into build/eco2/views
(``make views-base``: release 1.3.0's, into build/prach/views): the GDS, the LEF abstract, the
netlist with the eight chains, Liberty at SS and FF, the SPEF, the SDC of each mode at each
grade, the chain description, the spare table (from release 1.4.0 with the used spares marked),
the list of masks to remake (prach_masks.txt, release 1.4.0 only) and the three power runs at
each grade's period. The GDS, LEF, netlist, SPEF and Liberty models are one set for
both grades; only the SDC and the power runs differ. The SPEF and the timing models come from
the final DEF extracted as the sign-off extracts it. Each SDC needs no file but itself, the
netlist and the SPEF (section Port timing). ``make read-views`` reads the views back in fresh
sessions: the abstract, the netlist and SPEF under each grade's hand-off SDC and under the
layout's constraints at that grade's period, the models under the rule of section Port timing,
the GDS, the chains and the spare table, and sets the port slacks of each grade beside that
configuration's sign-off. None of the views is committed. Release 1.2.0's views are built
from its commit, 8c8dfa5, with ``make views`` there.
