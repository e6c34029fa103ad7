Siskin-PRACH integration notes
==============================

``prach`` is a flat hard macro of 68,194 placed cells and six SRAM macros in ASAP7 (run r23).
One layout serves two speed grades: the specification's 909 ps (1.1 GHz, configuration
``prach``) and the faster 800 ps (1.25 GHz, ``prach_fast``), both at SS, 0.63 V, 100 C with 5%
OCV, and checked for hold at FF. The chip carries eight of them, one per receive beam group.
These notes give what the chip needs to place, supply, clock, time and test the block at either
grade. Every figure names the run it comes from (runs/runs.rst).

These notes describe the views of release 1.5.0, a new layout built from synthesis by release
1.3.0's flow. Against release 1.4.0, two things change for the chip:

- ``s_axis_tready`` is low from the cycle after the edge at which ``rst_n`` is first sampled
  low (section Reset). A beat taken at that edge is the last one, and it is lost with its packet.
- Every mask is new. The flow, constraints, outline, pins, pin order, macro places, power grid
  and the 24 spare-cell islands are release 1.3.0's, but every cell moved, so no mask of release
  1.3.0 or 1.4.0 is kept. No spare is used.

As in release 1.4.0, a detection packet with ``window_log2`` 0 or 1 is refused as a bad field
(doc/interface.rst, section Echoes and malformed packets). Release 1.4.0 made this rule (ECO 2)
in metal, and release 1.5.0 carries it in the RTL. Release 1.3.0 and earlier accept such a
packet. Inside the block, the SRAM wrappers' access and read valids are now reset from their
region's reset.

The ports, pins, pin order and outline do not change. They come from the same flow/pins.tcl and
flow/outline.tcl, which are unchanged since release 1.3.0, and the sign-off's frozen check
against release 1.2.0's abstract is reported in the README (section What release 1.5.0
changes). The timing arcs are the new layout's (section Port timing).

Release 1.5.0 is commit 307c70d. Run r23 built it from a clean checkout and signed off
both grades (``prach`` and ``prach_fast``); ``make read-views`` read its views back, and the
release bars (``signoff run --release``) passed on both configurations. Its
layout equals that of the development build, run r22, in every DEF component and every GDS
layer, as the base check against runs/r22_base_record.json shows. Every figure below comes from
run r23 unless it names another run. A figure that names an earlier run was measured on an
earlier layout, release 1.3.0's unless the text says otherwise, and was not measured again on
this one. ``make views`` builds these views into build/prach/views.

Release 1.4.0 (commit d2f8d40, run r21) was release 1.3.0's layout with ECO 2 in metal alone,
and release 1.3.0 (commit 194bc38, run r18) the first layout with spare-cell islands. Release
1.2.0 (commit 8c8dfa5, run r14) and release 1.1.0 (commit 72e20cc, run r12) are earlier
releases at both grades. Releases 1.0 and 1.0.1 (runs r07 and r08) were closed at 909 ps only.

Outline and pins
----------------

The die is 466.56 by 77.76 um (36,280 um2, 6:1), frozen in flow/outline.tcl. The long north
and south edges carry no signal pin, so the block can abut its neighbours there. Every
signal pin is an M4 pin on the west or the east edge, on the M4 track grid. The pin centres
(flow/pins.tcl, as placed in run r23) are:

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
     - 27.7 to 38.0
   * - west
     - ``clk``
     - 38.9
   * - west
     - ``scan_en``
     - 53.1
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 32.6 to 43.5
   * - east
     - ``scan_out[7:0]``
     - 39.6 to 45.2

The LEF abstract (build/prach/views/prach.lef) gives each pin's exact shape. It blocks every
layer from M1 to M9 over the whole outline, apart from the pins, so the chip routes nothing
over the block (run r23, read back). Signals inside use M2 to M7.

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
drops (run r23):

.. list-table::
   :header-rows: 1

   * - grade
     - VDD
     - VSS
   * - ``prach``, 909 ps
     - 1.35%
     - 1.24%
   * - ``prach_fast``, 800 ps
     - 1.54%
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
grades. The sign-off's figures for the final layout with extracted parasitics (run r23):

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival at the registers
   * - SS
     - 357.8 ps
   * - TT
     - 268.2 ps
   * - FF
     - 216.8 ps

The port registers lie within 13.8 ps of the mean (limit 5% of the period: 45.5 ps at 909 ps,
40.0 ps at 800 ps), the clock skew is 33.3 ps and the clock slew at most 25.5 ps. Over all 12,099
flip-flops, the 48 spares included, the project's clock check gives 364.1 to 399.7 ps at SS
(mean 384.9 ps, skew 35.6 ps, in the layout tool's timer on the views' parasitics), with the
port registers within 13.2 ps of the mean.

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
run r23 the reference is ``u_root_multiply.wait_beat[30]$_DFFE_PP_/CLK``, and its arrival,
counted from the clock's edge at the ``clk`` port with the port's driving cell, is:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival of all registers
     - reference, early
     - reference, late
   * - SS
     - 357.8 ps
     - 330.2 ps
     - 385.4 ps
   * - FF
     - 216.8 ps
     - 201.1 ps
     - 232.6 ps

**Rule for the timing models.** The Liberty models (prach_SS.lib at 0.63 V and 100 C,
prach_FF.lib at 0.77 V and 0 C) serve both grades and count every arc from the block's ``clk``
pin. To apply the budgets to a model, propagate the chip's clock to the block's ``clk`` pin and
constrain each port against that clock with its budget moved by the reference arrival of the
corner: the late arrival for a max delay and the early one for a min delay, added to an input's
delay and taken from an output's. At SS, for example, ``m_axis_tready`` gets an input delay of
450 + 385.4 = 835.4 ps for setup, and ``m_axis_tvalid`` an output delay of 450 - 385.4 =
64.6 ps for setup and 0 - 330.2 = -330.2 ps for hold. Do not time a model against an ideal
clock: the timer then places the ``clk`` pin at minus the model's ``min_clock_tree_path`` arc,
so that the budgets count from the earliest register rather than from the reference.

Under that rule the models and the sign-off agree (run r23, mode func; ``make read-views``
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
     - 193.5 / 194.1 ps
     - 84.5 / 85.1 ps
     - 56.7 / 56.2 ps
   * - west, out
     - ``s_axis_tready``
     - 239.5 / 239.6 ps
     - 130.5 / 130.6 ps
     - 143.4 / 143.0 ps
   * - east, in
     - ``m_axis_tready``
     - 113.9 / 114.9 ps
     - 4.9 / 5.9 ps
     - 23.2 / 23.7 ps
   * - east, out
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 193.6 / 194.3 ps
     - 84.6 / 85.3 ps
     - 56.4 / 56.3 ps
   * - test, in
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 241.1 / 241.4 ps
     - 132.1 / 132.4 ps
     - 27.3 / 24.0 ps
   * - test, out
     - ``scan_out``
     - 367.3 / 367.7 ps
     - 258.3 / 258.7 ps
     - 48.8 / 48.2 ps

Hold does not depend on the grade. The models agree with the sign-off within 1.0 ps on every
row of the table apart from the test inputs' hold, and within 8.8 ps on every row of the
read-back, where the largest difference is the test inputs' setup in shift mode at SS and the
model reads less slack. A Liberty pin carries its port net's whole capacitance as one lump, so a
model can read input hold kinder than the sign-off. The release 1.0.1 models did so by up to
9.1 ps at SS. On this layout every input has a buffer at its pin, and the models read the test
inputs' hold up to 5.4 ps kinder (62.2 against 56.8 ps at SS, 27.3 against 24.0 ps at FF, at
``scan_in[7]`` in the sign-off). This is the margin to keep on the chip's hold paths into the
block.

``m_axis_tready`` has the least setup margin at 800 ps, 5.9 ps, and is the worst setup path of
the whole block at that grade. It reaches the output stage's read pointer, count and valid
register through its input buffer, and the credit logic only through those registers. The east
outputs come from the output stage through a two-way select and an output buffer.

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
with 12,099 scan flip-flops in all, 48 of them spares (section Spare cells). The lengths and
the parity of the inversions are release 1.3.0's (run r23):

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

The sign-off does not time ``scan_en``. Both of its modes hold ``scan_en`` by case analysis,
so it never times the ``scan_en`` network itself, its buffer tree to the 12,099 SE pins of the
scan flip-flops and to the test enables of the 2,015 clock gates. The layout times it, left
free under the multicycle of eleven and ten functional cycles, and so does the project's check
(make check-scan-en-timing) on the routed layout with the sign-off's extraction, at 800 ps, the
tighter grade (run r23):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - 12,099 flip-flop SE pins
     - +7,222.8 ps
     - +114.5 ps
     - +7,795.3 ps
     - +46.6 ps
   * - 2,015 clock-gate test enables
     - +7,175.3 ps
     - +175.7 ps
     - +7,781.7 ps
     - +70.8 ps

The least hold on an SE pin at FF is a spare flip-flop's (``spare_2_sdfh_1``). Within one cycle
the same network misses setup at SS by 777.2 ps at the SE pins and by 824.7 ps at the clock-gate
test enables (the check's bad case), which is why the tester must hold ``scan_en`` for the ten
cycles. The scan-shift simulation asserts that hold, and the flow's exception carries the same
reason.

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
views``), lists every spare and tie cell with its island, cell and lower-left corner.

Release 1.5.0 uses no spare. The spare census on the final layout of run r23 finds release
1.3.0's 24 islands with 696 cells (600 gates, 48 flip-flops and 48 tie cells, 1.02% of the
68,194 standard cells and 0.82% of their area), every gate input tied and every gate output
open, and the 48 spare flip-flops on the clock, ``scan_en`` and the chains. The farthest of the
67,498 logic cells lies 33.81 um from an island, and every logic cell can take the reference
change (doc/plan.rst, section Spare cells). The islands' centres as placed are release 1.3.0's
(run r23):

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

- **Start.** A metal-only change starts from a rebuild of release 1.5.0 at its commit with
  ``make signoff``, and runs ``make check-base-start`` before any edit: the rebuild's components
  (fill included), its GDS base layers, M1 as merged geometry and every routing layer must equal
  the layout's base record (runs/r22_base_record.json), or the new metal will not fit what was
  made. ``make signoff`` compares every rebuild with that record. The release build of run r23
  matches it in its 488,457 components, the die area and the 19 base layers, and none of the 21
  routing layers differs.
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
  costs roughly 45 to 60 ps at SS. Paths with less slack than that at the grade's period cannot
  take spare logic. Two figures come from release 1.3.0's layout and were not measured again on
  this one. The design review (finding S3) estimated the peak search's clock-gate enables at
  about 70 ps at 800 ps on placement parasitics, and ECO 2's three gates in series through
  island 19 cost 96 ps on their worst path at SS, with one tap 26 um from the island (run r19).
- **Checks.** The sign-off's [frozen] check of the change keeps base_layers against the
  rebuild, and the base check on the changed layout lists the routing layers whose masks must be
  made again. The project's layout equivalence job takes the unused spare flip-flops out of their
  chains, so a change that uses one must name it in the job's reference. A change lists the
  spares that it uses in eco/ (release 1.4.0's ECO 2: eco/eco2_spares.txt), and the census
  (``make check-spares`` with that list) checks them as connected, every other spare as before,
  and reports the reference change's capacity left by unit.
- **Test.** The spares' tied inputs and open outputs, and the spare flip-flops that capture a
  constant, give faults that no pattern can detect, which the chip's ATPG must exclude.

ECO 2 in release 1.4.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.0 made ECO 2, the ``window_log2`` rule, in metal on release 1.3.0's layout. It
connected ``spare_19_nor2_1``, ``spare_19_aoi21_1`` and ``spare_19_inv_1`` of island 19
(eco/eco2_spares.txt) and remade the 12 routing masks V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
and M7 (runs r19 and r21). Those spares were used in release 1.4.0's metal only. ECO 2's scripts
stay in the tree as the record of that change and run at commit d2f8d40. Release 1.5.0 carries
the rule in the RTL.

Power
-----

Standard-cell power comes from gate-level activity of the final netlist at SS with extracted
parasitics, in three testbench runs of under 60,000 cycles at each grade's period (run r23,
make check-power, reports in build/prach/views/power/prach and power/prach_fast):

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
     - 2.025 mW
     - 11.2% (limit 15%)
     - 2.214 mW
     - 10.9% (limit 15%)
   * - quarter-rate occasions
     - 54,031
     - 6.36 mW
     - 35.3% (limit 40%)
     - 7.10 mW
     - 35.0% (limit 40%)

Release 1.4.0's layout gave an idle share of 12.0% and 11.6% (run r21). The spares' inputs are
tied and their outputs open, so they draw leakage and, through the 48 spare flip-flops on the
free clock and the clock buffers that serve those alone, clock power. ``make spare-power``
measured this on release 1.3.0's layout at SS (run r18) and was not run on this layout. There
the spares drew 0.0014 mW of leakage, 0.2% of the cells' 0.79 mW, and 0.17 mW of clock power
at 800 ps (0.15 mW at 909 ps), 2.4% (2.3%) of that layout's full-rate clock power of 7.22 mW
(6.37 mW).

The macros' typical views add 11.8 mW (909 ps) and 13.3 mW (800 ps) to the full-rate run. They
have no characterized power, so these are estimates. The activity comes from simulation
without cell delays, so glitch power is left out of every figure here, as it is of the
sign-off's power figure (42.7 mW at 909 ps and 48.4 mW at 800 ps on its workload, run r23).
The IR-drop analysis uses the specification's assumed macro power instead: 3 mW for each
2048x39, 2.5 mW for the 256x128 and 1.5 mW for each register file, 13 mW in all at 909 ps, and
909/800 of that at 800 ps (3.41, 2.85 and 1.71 mW).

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
- The sign-off's DRC deck ran on 76 of the die's 376 windows, and 34,507 markers in 13 rules
  that stock blocks break too were not judged (run r23; run r21 had 33,923). Its LVS traced
  the GDS's metal and vias to the cells' pins. ASAP7 has no LVS deck, so no device was
  extracted.
- Equivalence with the RTL holds with ``scan_en`` at 0. The sign-off proves 10,135 of 12,103
  registers' next states against the RTL and leaves 1,968 of its 36,953 compare points to
  random simulation (run r23). The project's own proof covers them by what they drive at the
  outputs and macro pins (the README, section What the sign-off left out).

Views
-----

``make views`` builds every view of release 1.5.0 from committed files into build/prach/views:
the GDS, the LEF abstract, the netlist with the eight chains, Liberty at SS and FF, the SPEF, the
SDC of each mode at each grade, the chain description, the spare table and the three power runs
at each grade's period. The GDS, LEF, netlist, SPEF and Liberty models are one set for both
grades, and only the SDC and the power runs differ. The SPEF and the timing models come from
the final DEF extracted as the sign-off extracts it. Each SDC needs no file but itself, the
netlist and the SPEF (section Port timing). ``make read-views`` reads the views back in fresh
sessions: the abstract, the netlist and SPEF under each grade's hand-off SDC and under the
layout's constraints at that grade's period, the models under the rule of section Port timing,
the GDS, the chains and the spare table, and sets the port slacks of each grade beside that
configuration's sign-off. In run r23 every view read back, with no fault in the port tables of
either grade. None of the views is committed. Earlier releases' views are built from their own
commits with ``make views`` there: release 1.4.0's from d2f8d40, release 1.3.0's from 194bc38
and release 1.2.0's from 8c8dfa5.
