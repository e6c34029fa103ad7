r11: the layout at 800 ps, signed off at both grades
====================================================

This run built the faster grade's layout from the frozen RTL (commit faf0beb, with the
``stream_in`` change and the reset of the output stage's last flags) on the new grid, and
signed it off at both grades. Synthesis and layout ran as ``make THREADS=8 final gds``, and the
sign-off as ``signoff run signoff/prach_fast.toml --record`` and ``signoff run
signoff/prach.toml --record`` on commit 3206477.

The first layout of this run (commit faf0beb's flow) failed one item at both grades:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1706 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
   PASS  slack        36 of 36 items passed, 1717 s

The output stage's count and read pointer take ``m_axis_tready`` straight into logic, where
before a hold buffer happened to stand in front of it. The clock-tree stage now puts a buffer
in front of every input port whose net reaches a cell other than a buffer (commit 3206477; 22
ports). The layout below is the second, built again from synthesis with that stage.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - synthesis: cells, flip-flops, area
     - 60,682, 12,051, 17,955 um2
     - the same
   * - placement: worst setup (ideal clock), utilization
     - +5.7 ps, 57%
     - +5.7 ps, 57%
   * - after the tree: setup, hold (layout tool)
     - +0.9 ps, +9.5 ps
     - +5.5 ps, +10.0 ps
   * - global routes after repair: setup
     - +14.9 ps
     - +14.1 ps
   * - routed, sign-off extraction, before the ECO: setup, hold
     - +18.2 ps, +9.0 ps
     - +22.5 ps, +8.7 ps
   * - ECO: resized cells, hold buffers
     - 28, 78
     - 5, 24
   * - sign-off at 800 ps: setup SS, hold FF
     - +18.3 ps, +9.4 ps
     - +22.4 ps, +8.9 ps
   * - sign-off electrical
     - ``m_axis_tready`` unbuffered
     - pass

Both configurations then passed on the second layout:

.. code-block:: text

   SIGNOFF PASS prach_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach``, 909 ps
     - ``prach_fast``, 800 ps
   * - setup, func, SS / TT / FF
     - +131.4 / +229.9 / +278.6 ps
     - +22.4 / +120.9 / +169.6 ps
   * - hold, both modes, FF / TT / SS
     - +8.9 / +16.5 / +24.9 ps
     - the same
   * - worst setup path at SS
     - ``u_angle_unit.quotient[3]`` to ``u_angle_unit.slope[25]``
     - the same
   * - gating checks that start at a port (``s_axis_tvalid``, four gates)
     - +220.8 ps
     - +111.8 ps
   * - ``m_axis_tready`` setup, SS
     - +135.8 ps
     - +26.8 ps
   * - east outputs setup, SS
     - +190.1 ps
     - +81.1 ps
   * - west inputs setup, SS
     - +192.3 ps
     - +83.3 ps
   * - static IR drop, VDD / VSS (limit 2.2%)
     - 1.56% / 1.70%
     - 1.77% / 1.93%
   * - power on the sign-off's workload (macros assumed)
     - 42.3 mW
     - 47.9 mW
   * - port skew, clock skew, clock slew
     - 9.9 ps, 27.5 ps, 25.4 ps
     - the same
   * - mutants (seed 1), coverage
     - 28 of 30, 18 of 20; 99.3% lines, 98.8% branches
     - the same
   * - DRC, LVS, routing
     - 0 violations (32,507 stock markers not judged), LVS and routing pass
     - the same

The project's checks on this layout (``make -k checks`` on the final netlist and the views'
parasitics, and the power runs at both periods) pass: SLVT 10.9% of cells, 98.3% of flip-flops
gated, the clock's port registers within 15.1 ps of the mean (limit 40 ps at 800 ps), scan
shift and the four-state reset clean, and ``scan_en`` at 800 ps with +6,759.6 ps of setup at SS
and +38.5 ps of hold at FF. Standard-cell power against full load:

.. list-table::
   :header-rows: 1

   * - period
     - full load, cells
     - idle (limit 15%)
     - quarter rate (limit 40%)
   * - 909 ps
     - 17.5 mW
     - 11.3%
     - 35.3%
   * - 800 ps
     - 19.8 mW
     - 10.9%
     - 34.8%

The drop is 1.93% on VSS at 800 ps, under the 2.2% that both grades keep, with the macro M6
straps; release 1.0.1's grid gave 2.48% on the same rail (run r09). Setup at 800 ps keeps
+22.4 ps, within 3% of the period. Its worst path is the angle unit's slope multiply, which
missed by 39.8 ps in r09, so the new mapping closed it as it closed the others, and no unit
needed a pipeline stage.

The same layout built twice, once in another build folder, gave a byte-identical DEF and
netlist, so the build repeats from the committed files.
