r07: closing and release sign-off
=================================

Commit 81c632d was cloned into an empty folder with an empty build folder, and
``make THREADS=8 signoff`` ran there end to end: synthesis, the layout to GDS, every view,
the whole sign-off in both modes at SS, TT and FF (``signoff run signoff/prach.toml -j 8
--record``), and the project's checks on the final netlist, DEF and parasitics. It took 45
minutes and exited 0. Then ``signoff run signoff/prach.toml -j 8 --release`` ran on the same
build (see Release bars below). Later commits change only documents, run records and
tools/README.rst.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 391 s
   PASS  clocks       10 of 10 items passed, 1016 s
   PASS  ir           2 of 2 items passed
           drop/VDD 2.1592 % (at most 3), 13.6 mV at u_fft.u_delay64.g_64.u_macro (236.284, 61.488)
           drop/VSS 2.1846 % (at most 3), 13.8 mV at u_fft.u_delay64.g_64.u_macro (236.284, 61.488)
   PASS  macros       19 of 19 items passed
   PASS  mutants      2 of 2 items passed
           all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout equals that of r06 figure for figure, and the only difference from r06 is the
macro check, which now passes with the models of commit 91642c8. runs/signoff.csv holds this
run's figures.

Project checks
--------------

.. code-block:: text

   reset_x (build/prach/6_final.v): pass
   scan_shift: 0 mismatches in 12496 bits through 8 chains, 3060 shift cycles at 10.0 ns
   scan_shift: 2 scan_en changes, steady for at least 10 clk cycles on each side, 0 too soon
   power: pass, standard-cell power idle/full 10.7% (limit 15%), quarter/full 34.9% (limit 40%),
          full 17.400 mW of cells and 11.800 mW of macros
   shares: pass, SLVT 11.4%, gated flip-flops 98.4%, 0 SLVT clock cells
   clock_tree: pass, utilization 57.7%, insertion delay mean 360.5 ps, skew 26.3 ps,
               port registers within 45.5 ps

Every bad input was rejected (reset X, scan, scan_en hold, power, shares, clock, floorplan,
correlator count).

Worst paths
-----------

Five worst setup paths at SS in ``func`` (sign-off report timing/func/SS/setup.rpt):

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - through
   * - +43.3 ps
     - ``u_peak.total[10]``
     - ``u_peak.part[1][23]``
     - the threshold test's multiplier: a partial-product tree of nine full adders and a carry
       merge, 14 um of wire, no macro
   * - +47.6 ps
     - port ``m_axis_tready`` (450 ps budget)
     - ``u_report.free_count[3]``
     - two hold buffers on the port, then the output queue's credit count
   * - +48.1 ps
     - ``u_root_multiply.re_im_low[14]``
     - ``u_root_multiply.sum_im[34]``
     - the root product's final adder (ten full adders) between two pipeline registers of
       the root multiply, 37 um, no macro
   * - +48.8 ps
     - ``u_fft.u_pair16.g_twiddle.u_twiddle.magnitude_im[1]``
     - ``u_fft.u_pair16.g_twiddle.u_multiply.re_mim_low[25]``
     - the twiddle multiplier of the second stage pair, partial products, 28 um
   * - +49.3 ps
     - ``u_fft.u_pair16.g_twiddle.u_twiddle.magnitude_re[1]``
     - ``u_fft.u_pair16.g_twiddle.u_multiply.im_mre_low[26]``
     - the same multiplier, other product, 27 um

Five worst hold paths at FF, the same in ``func`` and ``shift`` (timing/func/FF/hold.rpt and
timing/shift/FF/hold.rpt). Each is a scan-chain hop from one flip-flop's QN to its
neighbour's SI, 3 to 9 um long, through the hold buffers that repair gave it:

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - +8.9 ps
     - ``u_stage_one.u_angle_unit.slope[5]``
     - ``u_stage_one.u_angle_unit.quotient[7]``
   * - +9.5 ps
     - ``u_peak.total[8]``
     - ``u_peak.sum_low[29]``
   * - +9.9 ps
     - ``u_fft.u_delay32.stages[21][26]``
     - ``u_fft.u_delay32.stages[21][0]``
   * - +10.1 ps
     - ``u_fft.u_delay32.stages[17][26]``
     - ``u_fft.u_delay32.stages[18][1]``
   * - +10.2 ps
     - ``u_fft.u_delay32.stages[18][27]``
     - ``u_fft.u_delay32.stages[19][1]``

The period is limited by arithmetic depth, not by wire or macros: the worst stages are
multiplier partial-product trees and carry merges of about 40 cells within 40 um, and no
path in the worst five crosses the strip or touches a macro. The east port follows close
behind, since ``m_axis_tready`` enters with 450 ps of its period spent and gets two hold
buffers. For a faster grade we would first split the threshold, root and twiddle
multipliers into one more pipeline stage each, and register ``m_axis_tready`` at the port
ahead of the credit logic.

Hand-off views, read back
-------------------------

``make read-views`` read every view of this build in fresh sessions.

.. code-block:: text

   views: LEF prach, 466.560 x 77.760 um, 36280 um2
   views: LEF shapes west SIGNAL M4: 46
   views: LEF shapes east SIGNAL M4: 75
   views: LEF shapes supply POWER M9: 66
   views: LEF shapes supply GROUND M9: 66
   views: LEF blockages by layer: ... M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 1 M9 1
   views: Liberty prach, 9 scalar ports and 4 buses
   views: func west in  setup at SS    184.6 ps, hold at FF    100.2 ps
   views: func west out setup at SS    248.7 ps, hold at FF    156.3 ps
   views: func east in  setup at SS     96.5 ps, hold at FF     84.8 ps
   views: func east out setup at SS    264.6 ps, hold at FF     53.4 ps
   views: func test in  setup at SS    344.7 ps, hold at FF     80.4 ps
   views: func test out setup at SS    401.6 ps, hold at FF     72.1 ps
   views: shift east out setup at SS   7805.6 ps, hold at FF     53.4 ps
   views: GDS top cells prach, 265 cells, database unit 0.00025 um
   views: GDS prach spans 0.000 0.000 to 466.560 77.760 um
   chain 0 scan_in[0] scan_out[0] 1498 1512
   ...
   chain 7 scan_in[7] scan_out[7] 1496 1528

The abstract has the frozen outline, the 46 west and 75 east pins on M4 and the supply pins
as the M9 straps (22 for each net, three shapes each). The timing models, read through a
wrapper under each mode's SDC, meet the port budgets (320 ps west, 450 ps east) with
+96.5 ps or more of setup at SS and +53.4 ps or more of hold at FF. The sign-off's own port
slack was +47.6 ps on ``m_axis_tready`` at SS, so the model is about 49 ps kinder on that
port. We have not traced that difference; the chip should keep the sign-off figure. The
chains are 1,498 flip-flops long (1,496 for chain 7), and each has an even number
of inversions, so each passes its data unchanged. The SS model states 0.63 V and 100 C, the
FF model 0.77 V and 0 C. A few arcs of the models:

.. code-block:: text

   corner pin              arc                   table range
   SS     clk              max_clock_tree_path     379.5 to    446.8 ps
   SS     s_axis_tdata[0]  setup_rising           -151.2 to    -31.7 ps
   SS     m_axis_tready    setup_rising            -29.9 to    103.9 ps
   SS     m_axis_tdata[0]  rising_edge              13.5 to    753.5 ps
   FF     clk              max_clock_tree_path     222.0 to    276.2 ps
   FF     s_axis_tdata[0]  hold_rising              74.3 to    143.1 ps
   FF     m_axis_tdata[0]  rising_edge               6.2 to    388.2 ps

The three power runs (build/prach/views/power):

.. code-block:: text

   run         cycles  window us  cells mW  leakage    clock   macros  period ps
   workload     54151     49.223    17.400    0.667    5.940   11.800      909.0
   idle         53178     48.339     1.855    0.607    1.100    0.775      909.0
   quarter      54031     49.114     6.070    0.867    2.320    3.530      909.0

The macro column comes from the macros' typical views and is an estimate.

Release bars
------------

``signoff run signoff/prach.toml -j 8 --release --out build/signoff/release`` then ran on the
same build and took 36 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It gave the same figures as the ``make signoff`` run above, figure for figure. The one
difference is the record check, which compared the 17 main figures with runs/signoff.csv
(all within 2%) where the first run had written them. The project's own row
``turned_macro_pins`` in signoff/pending did not stop the release bars, since no check of the
sign-off judges it; it stays open for the reason given there.

Not checked: the SRAM interiors (the fake macros have no layout), ATPG coverage (no capture
mode was run), and the real SRAMs' M5 pins (signoff/pending, ``turned_macro_pins``).
