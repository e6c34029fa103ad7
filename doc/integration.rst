Siskin-PRACH integration notes
==============================

``prach`` is a flat hard macro of about 66,000 placed cells and six SRAM macros in ASAP7,
closed at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C with 5% OCV, and checked for hold at FF. The
chip carries eight of them, one per receive beam group. These notes give what the chip needs
to place, supply, clock, time and test the block. Every figure names the run it comes from
(runs/runs.rst). Run r07 is the closing and release sign-off of version 1.0.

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
controller), with 27 ps of setup and 8 ps of hold uncertainty. The Liberty models
(prach_SS.lib at 0.63 V and 100 C, prach_FF.lib at 0.77 V and 0 C) hold the routed block's
arcs at each corner, each written in a session of its own. Read back through a wrapper under
the functional SDC (make read-views, run r07), they give this slack against those budgets:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - setup slack at SS
     - hold slack at FF
   * - west, in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - 184.6 ps
     - 100.2 ps
   * - west, out
     - ``s_axis_tready``
     - 248.7 ps
     - 156.3 ps
   * - east, in
     - ``m_axis_tready``
     - 96.5 ps
     - 84.8 ps
   * - east, out
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 264.6 ps
     - 53.4 ps
   * - test, in
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 344.7 ps
     - 80.4 ps
   * - test, out
     - ``scan_out``
     - 401.6 ps
     - 72.1 ps

The sign-off itself, on the routed netlist with parasitics, gives +47.6 ps on
``m_axis_tready`` at SS, about 49 ps less than the model read back here; we have not traced
that difference (the SDC's reference to the mean clock arrival, which the wrapper takes from
the model, may account for it), so the chip should budget with the sign-off figure.
``m_axis_tready`` has the least margin, because it selects the output queue's next state
before it reaches a register. The input and output delays are taken from the mean clock
arrival at the port registers, as the sign-off's port budgets are. The models were written
from the SDC without its ``set_driving_cell`` lines, so that the clock port's driver is not
counted into every arc.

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
and are estimates. The IR-drop analysis uses the specification's assumed macro power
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

Estimates
---------

- Timing through any SRAM or register file uses the kit's typical view at SS and FF alike,
  with its delays derated by 10% either way, so slack on those paths is an estimate.
- Macro power, in the power runs and in the IR drop, is assumed, not characterized.
- The SRAM layouts are empty in the GDS, so DRC and LVS inside the macros were not run.

Views
-----

``make views`` builds every view from committed files into build/prach/views: the GDS, the
LEF abstract, the netlist with the eight chains, Liberty at SS and FF, the SPEF, the SDC of
each mode, the chain description and the three power runs. ``make read-views`` reads them
back in fresh sessions. None of the views is committed. The release record
(runs/r07_release.rst) gives what the read-back showed.
