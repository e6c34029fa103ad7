r16: the abstract against release 1.2.0's
==========================================

The chip's top level routes to release 1.2.0's pins, so release 1.3.0 must keep its ports, pin
shapes, pin order and outline. ``make check-abstract`` builds release 1.2.0 from its commit,
8c8dfa5, in a work tree of its own (build/release-1.2.0, ``make THREADS=8 views`` there), and
runs the sign-off's frozen check alone (signoff/prach_abstract.toml, ``--only frozen``) with
that build's final DEF as the start. The rebuilt DEF is byte-identical to the one that run r14
released.

First try: pins moved
---------------------

On the first layout with spares (run r15) the check failed:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 256 s
           fail pins: 109 changes: m_axis_tdata[0] (was M4 466.476 43.008 466.56 43.032, is M4
           466.476 51.936 466.56 51.96), ...
           fail pin_order: 100 changes: clk (was left edge after rst_n, is left edge after
           s_axis_tlast), ...

The floorplan placed the pins with ``place_pins``, which follows the netlist. ECO 1 in the RTL
and the spares give a new netlist, so the pins took new places within the same edge regions.
The flow now reads each signal pin's layer, centre and size from flow/pins.tcl, which
scripts/pin_table.py writes from release 1.2.0's final DEF, and places them one by one.

Second try: pass
----------------

On the layout of commit 1b634ef (run r17), on that of commit 8aa5278 (194 s), and on the
final DEF of the release run r18 (commit 3618956; the check read a development build's DEF that
is byte-identical to the release run's, 257 s), with the same result:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 211 s
   SIGNOFF PARTIAL prach_abstract (not signed off): 1 passed; not run: lock, design, bench, ...

Items ports, pins, pin_order and outline: 0 changes each. The check's own figures show that
everything else is new, as it should be for a new base layout (4,419 cells added, 3,403
removed, 44,325 resized, 63,931 moved, 75,691 nets rerouted). The verdict is PARTIAL because
``--only`` ran one check; the whole sign-offs of these layouts are runs r17 and r18.
