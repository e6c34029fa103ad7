r13: ECO 1, first attempt
=========================

The first edit took the bin-compare net that the tie branch of ``take`` reads for the whole
compare, and inverted it by ``lt(in_bin, window_start) xor lt(peak_bin, window_start)``: 8
inverters, two 15-cell compares and two XORs, 40 cells in all. It was built on release
1.1.0's routed database (build/prach/eco.odb of the r12 build) by flow/eco1_edit.tcl, placed
with every start cell locked, routed incrementally (2 s, 0 violations), timed, and finished
to GDS and views. ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` then ran both ECO
configurations side by side. The run was stopped once both had failed ``equiv``, so its rows
were never recorded.

What failed
-----------

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1529 s
           fail registers: 8 of 12063 registers' next states differ from the synthesised
           netlist: u_peak.peak_bin[0], u_peak.peak_bin[1], u_peak.peak_bin[2],
           u_peak.peak_bin[3], u_peak.peak_bin[4] and 3 more

Both configurations failed alike. In the mapped netlist the enable of the seven clock gates of
``peak`` and ``peak_bin`` comes from one OA331: ``in_valid`` and ``in_window`` AND an OR of
``in_first || !found``, the greater-than and the tie branch. The tie branch is a four-input NOR
of one net that depends on ``in_bin`` and ``peak_bin`` alone, which the script took for the
bin compare, and three nets of the value equality. One of those three holds a term
``in_bin[7] && !peak_bin[7]`` in an AO332 beside bits of the values, so the bin compare is split
and the net alone is a don't-care wherever that term is set. With the XOR on it, the edit took
the wrong bin on a tie where the later bin has bit 7 set, the earlier has it clear and
``window_start`` lies between them (for example window 150, bins 86 then 209). fullscale_eco1's
zero occasion of window 200/7 is such a tie (bin 224 arrives after bin 0), so the gate-level
runs of the netlist would have failed, but they had not ended when the run was stopped. The
bench on the RTL passes either way, and ``make check-eco1-seen`` does not read the edit. Run once
on r13's final netlist afterwards, fullscale_eco1 fails at output beat 15 (bin 200 expected,
bin 0 read), and the project's register-by-register job against the patched copy's synthesis
ends NOT EQUIVALENT at the seven clock gates of ``peak`` and ``peak_bin``.

What passed before the stop
---------------------------

Of ``prach_fast_eco1``: lock, size, design, structure, placement, frozen (11 of 11; 40 cells
added, 0 removed, resized or moved, 68 nets rerouted: the 40 new ones, the 25 that changed pins
and 3 neighbours), crossings, grid, lvs, parasitics, electrical, slack, corners, power,
routing, exceptions, clocks, constrained and sdc. ``prach_eco1`` also passed coverage and ir.
The project's checks on the ECO's netlist passed, except the floorplan check, which read the
final DEF with its fill (95.1% of the core and SLVT 6.2% of 510,030 cells); it reads the ECO
stage's DEF before fill since (58.0%, 67,292 cells, all rules hold).

Slack of the changed paths (scripts/eco1_paths.tcl on the sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - path
     - r12, SS 800 ps
     - r13 after the incremental route, SS 800 ps
     - r13, SS 909 ps
     - r13, FF hold
   * - enables of ``peak`` and ``peak_bin``
     - +82.0 ps
     - +81.4 ps
     - +190.4 ps
     - +87.0 ps
   * - tie branch (through the new cells)
     - +184.4 ps
     - +121.4 ps
     - +230.4 ps
     - +127.2 ps

The change seen
---------------

``make THREADS=8 check-eco1-seen`` compares release 1.1.0 with the patched copy and does not
depend on the edit. fullscale_eco1 on release 1.1.0's final netlist failed where it should:

.. code-block:: text

   mismatch at expected entry 15 (output beat 15, cycle 38403)
     expected 3019080000000000 last 0: pass root 0 hypothesis 0 bin 200 detect 0 loaded 1 sum 0000000000 last 0
     got      3000080000000000 last 0: pass root 0 hypothesis 0 bin 0 detect 0 loaded 1 sum 0000000000 last 0
   BENCH FAIL

and the register-by-register job between release 1.1.0's synthesized netlist and the patched
copy's ended NOT EQUIVALENT (exit 1) at 8 points, ``clockgate$_403:data`` and the inputs of
``clockgate$_403`` to ``clockgate$_409``, the seven clock gates of ``peak`` and ``peak_bin``
(scripts/eco1_seen.py: pass).

What changed for the next run
-----------------------------

- The edit now changes the tie branch at the input of the enable's driver (the one input whose
  fan-in reaches the bin registers), clearing it where the old rule takes and the new does not
  and setting it where the new rule takes (doc/plan.rst, section ECO 1). It needs the value
  equality as well, 86 cells in all. An XOR at the end of ``take`` (84 cells) was also tried:
  it passed the project's register-by-register job but left the enable +18.6 ps at 800 ps even
  with the XOR in LVT, where the tie-branch change leaves +65.4 ps, so it was dropped.
- syndrome_eco1 takes syndrome's place in the ECO's descriptions: it adds two ties of the kind
  above, with profiles that are not zero. r13's final netlist fails it at output beat 18 (bin
  209 expected, bin 86 read) and passes syndrome.
- The floorplan check of the ECO reads build/eco1/eco1.def.
