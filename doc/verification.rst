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

Test cases
----------

We make every preamble from a Zadoff-Chu sequence of length 139 with root index u. Its 139
values are placed on FFT bins -69 to 69 and inverse-transformed to one 256-sample symbol, which
is repeated twelve times behind a 48-sample cyclic prefix. The preamble is then delayed by 0 to
47 samples from ``offset``, rotated by a frequency offset within 1/600 turn per sample either way,
and given complex Gaussian noise. Ordinary cases use a peak amplitude of 4,000 to 12,000. The
stored root is the conjugate of the sequence at a magnitude of 8,192 (0.25 in Q1.15), which
keeps the products and the inverse transform far from their limits. The largest values the
model meets in all cases except fullscale are these:

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude
     - limit
     - margin
   * - input sample, each part
     - 16,014
     - 32,767
     - 2.0
   * - forward transform, any stage pair
     - 20,500
     - 131,071
     - 6.4
   * - stored product
     - 2,011
     - 32,767
     - 16
   * - inverse transform, any stage pair
     - 10,286
     - 131,071
     - 12.7
   * - profile bin
     - 4,579,049
     - 4,294,967,295
     - 938

Nothing saturates in those cases. The fullscale case drives the preamble to 100,000 and clips
it, so that almost every input part sits at the 16-bit limit, and adds a tone of amplitude
24,000 in bin 20. Its root has magnitude 32,767. The model then saturates 36 values in the
forward transform (first butterflies of the third and fourth stage pairs), 24 products in the
16-bit narrowing and 24 values at the peak in the last stage pair of the inverse transform. No
case makes the rotated half sum of a second butterfly round to +2^17, which the 18-bit result
cannot hold.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - cycles
   * - workload
     - configuration, then four one-pass occasions with offsets 0, 300, 1024 and 517 and
       frequency offsets from -1/610 to +1/600 turn per sample; every preamble is detected
     - 51,900
   * - idle
     - the four configuration packets, then 50,000 idle cycles
     - 50,100
   * - quarter
     - configuration, one one-pass occasion, then idle to 51,000 cycles
     - 51,000
   * - passes
     - four hypotheses times roots 1 and 4, with root 1 in the signal (eight passes)
     - 56,200
   * - config
     - every packet type with status ok, short (header with ``tlast``), long, unknown (types 0
       and 9) and bad field (root 7, ``window_log2`` 9 and 15, ``offset`` 1025 and 2047); root 0
       cut short at 100 bins and later run long to 150 bins, each followed by an occasion that
       reports it unloaded beside an intact root 1; a reload; root 5 never loaded; samples
       packets of 2,000 and 4,116 beats
     - 41,500
   * - backpressure
     - three hypotheses of root 0, then roots 0, 1 and the unloaded root 2, then one pass of
       root 1; one unloaded pass keeps the run under 60,000 cycles
     - 57,500
   * - reset
     - reset 1,500 samples into a packet; configuration and a full occasion, then reset 8,000
       cycles into the next; a six-pass occasion with ``m_axis_tready`` held low, reset 9,000
       cycles after its samples; configuration and a full occasion
     - 53,300
   * - secded
     - a one-pass and a two-pass occasion with stuck bits, see below
     - 32,200
   * - fullscale
     - the full-scale preamble above, then an all-zero occasion with the window at bins 64 to
       191, where bin 64 wins with peak 0
     - 26,000
   * - random
     - two occasions of random configuration (two, then two or three passes), offsets, window,
       delay, frequency offset, amplitude and noise
     - 44,700

The cycle figures are estimates at one beat a cycle with ``m_axis_tready`` high, taken from the
throughput figures of doc/interface.rst, and the generator refuses a case above 60,000.

The secded run takes ``+flip_addr0=005 +flip_mask0=0000000004 +flip_addr1=10a
+flip_mask1=0000000018``. Word 005 holds samples 5 of symbols 0 and 1, where one data bit is
stuck, and word 10a holds samples 10 of symbols 2 and 3, where two are stuck. Each of the four
words is read once for lag 1, once by the lag-4 pass and once in every pass, so the trailers
count 6 corrected and 6 uncorrectable errors for the one-pass occasion and 8 and 8 for the
two-pass one. The double errors reach the correlators and the transforms as stored.

``python3 model/gen_cases.py`` writes every case in about a second, and
``python3 -m pytest tests/test_model.py`` checks the model's arithmetic against independent
references and fails when a committed case differs from the generator's output.
