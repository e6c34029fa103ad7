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
or accepts one in a cycle, from ``+seed``.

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
     - one occasion every four occasion times, under 60,000 cycles
     - quarter-rate power, R12
   * - passes
     - one occasion of eight passes; prints ``FIGURE pass_cycles``
     - throughput bound
   * - config
     - every configuration packet, echoes, short, long, unknown and bad-field packets, short and
       long root packets followed by an occasion that enables that root, an unloaded root
     - R8, echoes
   * - backpressure
     - several passes with ``m_axis_tready`` low for long stretches, random ready
     - R1, R3, R4
   * - reset
     - reset during samples, during stage two and during report output under back-pressure,
       each followed by a beat in the first cycle after reset
     - reset behaviour, R9
   * - secded
     - single and double bit errors stuck in buffer words (``+flip_addr0``, ``+flip_mask0`` and
       the same with 1; the memory model applies them to every write at that address in both
       banks)
     - R6
   * - fullscale
     - a full-scale preamble, and an all-zero occasion with the window at bins 64 to 191, where
       every bin ties and bin 64 must win although bin 128 arrives first
     - R7, peak tie rule
   * - random
     - random configuration and gaps on both streams
     - general
