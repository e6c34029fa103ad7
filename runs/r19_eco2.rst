r19: ECO 2 made in metal alone on a rebuild of release 1.3.0
===========================================================

ECO 2 makes a detection packet with ``window_log2`` 0 or 1 a bad field (doc/plan.rst, section
ECO 2). This run developed it on the development build, whose release 1.3.0 layout had been
built from commit 3618956 at 8 threads, and decided the logic, the spares, the routing and the
base record's new form. The release run that follows is run r20.

Start
-----

The development build's final DEF is byte-identical to run r18's. The base record's old form
(the script at commit f0151bf) passed on it in 19 s, M1 included as that form digests it:

.. code-block:: text

   base: PASS, 489606 components, the die area and 19 GDS base layers as recorded (0 of 21 routing layers differ), in 19 s

The record's new form was then written from this build with the old record as ``--previous``:
the DEF components, the die area, the black boxes and 39 GDS layers have the old record's
digests, and M1 changed its form (runs/r18_base_record.json, ``previous``, sha256 07eb1d2a of
the old record). The chain from the masks to the new record is therefore the old form's check
above, M1 included, on the build that wrote the new form. The new record is 54 kB against
2.3 MB and holds no component table. On it, the rebuild passes, one cell moved by a site fails
naming its row band, an M1 box of 18 by 36 nm added in the top cell fails naming M1 and its
band, and one VIA12 removed on ``spare_10_aoi21_1``'s pin passes and names V1 and M2 as the
masks to remake.

The edit
--------

flow/eco2_edit.tcl found the term by query and connected three spares of island 19:

.. code-block:: text

   eco2: bad-field term _039454_ from remap4055 (AO32x1_ASAP7_75t_SL), window term net3986 at pin B2
   eco2: window_log2 bit 3 from net876, 8.9 um from island 19
   eco2: window_log2 bit 1 from net869, 26.4 um from island 19
   eco2: window_log2 bit 2 inverted from net871, 9.0 um from island 19
   eco2: 9 nets rewired, spares spare_19_nor2_1 spare_19_aoi21_1 spare_19_inv_1 used, 489606 cells as at the start

The incremental route of the nine nets took 2.3 s with no violation, and the whole stage 16 s.
The final stage placed no filler and found no DRC marker, and its DEF has the edit's wires.

.. list-table::
   :header-rows: 1

   * - check on the ECO's layout
     - result
   * - the sign-off's ``frozen`` (prach_eco2, alone)
     - 11 of 11 items; cells added, removed, resized and moved 0, nets rerouted 9
   * - ``make check-base`` (new form)
     - PASS: components, die area, 19 base layers and M1 as recorded; 12 of 21 routing layers
       differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   * - the census with eco/eco2_spares.txt
     - PASS: 3 used, 6 of their inputs on logic, each driving logic; 67,565 of 67,565 logic
       cells can still take the reference change
   * - our equivalence job, ECO's final netlist against the patched copy's synthesis
     - EQUIVALENT, register by register (48 spare flip-flops taken out of their chains; some
       reach the next SI through hold buffers, which the job now follows)
   * - ``make check-eco2-seen``
     - config_eco2 fails on release 1.3.0's netlist at output beat 60 (echo status 0 for 4),
       passes there against release 1.3.0's model, passes on the ECO's netlist; the synthesized
       netlists differ at 30 of 30,895 compare points, all in the bad-field cone, none undecided
   * - the project's checks on the ECO's netlist at 800 ps
     - reset X, scan shift and its bad inputs, shares, clock, scan_en timing, correlator count
       and port table: all pass (``make -k checks``)

The proof of release 1.3.0's synthesized netlist against the patched copy's first listed 16
points, then 2, 27 or 30 from one run to the next with the cap raised, each time marked
truncated, so the change check now also sweeps every compare point (tools/README.rst, section
Equivalence).

Timing of the change
--------------------

scripts/eco2_paths.tcl on the sign-off's extraction, before the edit and after it (the
incremental route and the final layout give the same figures):

.. code-block:: text

   eco2_paths: SS 800 term 219.2 -> 123.6   u_stream_in.beat_data[1]$_DFFE_PP_/QN -> u_stream_in.cfg[51]$_SDFFE_PP1P_/D
   eco2_paths: SS 909 term 328.2 -> 232.6
   eco2_paths: FF 800 term  51.0 ->  61.7   (hold)
   eco2_paths: SS 800 whole_design 16.7 -> 16.7, FF 800 whole_design 6.2 -> 6.2

The three gates in series and bit 1's 26 um to the island cost 96 ps at SS, against the
45 to 60 ps that review finding S3 estimated for one gate.

Fewer masks, tried and dropped
------------------------------

Two of the tapped nets (``net871``, ``net876``) already ran up to M6, so any route of them
changes V1 to M6; the router also took M7 for ``net869`` and ``net876``. Three ways to a shorter
mask list were tried on copies of the build, and none was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - M6 as the top layer of the global and detailed route
     - the detailed router met 512 violations at its first pass, ripping up neighbours, and
       closed after five rounds; V6 and M7 still differed (12 masks); term +121.2 ps at 800 ps
   * - global route to M6, detailed route to M7
     - 0 violations; ``net869`` and ``net876`` still on M7 (12 masks)
   * - the term from nets on M2 to M4 only (the window registers' QN and the compare), as an
       AOI21 and a NOR2 of island 17 and a NOR2 of island 19, routed to M4
     - with M4 as the detailed router's top, 3,513 violations left after five rounds; with the
       global route to M4 and the detailed to M7, 0 violations, but the term missed setup at
       800 ps by 2.2 ps (the QN nets' long M2 to M4 wires)

ECO 2 therefore remakes 12 of the 21 routing masks, V1 to M7; M1, V7, M8, V8, M9 and every base
layer stay.

Sign-off of the development build
---------------------------------

Both ECO configurations were started whole on this build (``signoff run`` with ``--out`` folders
of their own, 4 jobs each) and had passed every check up to gatesim and ir when the build was
lost, before their final verdicts were read. No verdict of this run is therefore claimed. The
sign-off from a clean checkout is run r20's.
