Siskin-PRACH specification
==========================

Siskin-PRACH detects NTN random-access preambles in one occasion of 4,096 samples at a
time. Stage one estimates the carrier offset with differential correlators. Stage two
sweeps frequency hypotheses around that estimate and, for each hypothesis and root,
correlates the twelve preamble symbols against the stored root spectrum through one shared
256-point FFT engine, accumulates the delay profile over the symbols and tests its peak
against a threshold times the window mean. The block is one flat hard macro, ``prach``,
with one clock, ``clk``, at 909 ps, and at 800 ps in its faster grade (section Faster grade).
Its ports, packets and reports are in doc/interface.rst.

Data flow
---------

Samples enter at the west end and reports leave at the east end, and the units are laid
out along the strip in that order.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``stream_in``
     - input skid buffer, packet parser, configuration registers, root-spectrum writes, echoes
   * - ``occasion_buffer``
     - two 2048x39 banks with SECDED, sample writes, lag-1 reads, the lag-4 pass, stage-two reads, product writes, error counts
   * - ``stage_one``
     - two ``diff_correlator``, the lag-2 delay line, ``angle_unit`` and ``freq_estimator``
   * - ``nco``
     - 24-bit phase accumulator, sine and cosine by table and first-order correction
   * - ``derotator``
     - complex multiply of forward samples, equal delay for inverse inputs, zero bins
   * - ``fft_engine``
     - radix-2^2 single-path delay feedback, 256 points, one sample a cycle, forward or inverse per frame
   * - ``root_multiply``
     - root store, the 139 preamble bins times the stored conjugate root spectrum, 16-bit narrowing
   * - ``profile_accumulator``
     - squared magnitude of inverse outputs, accumulated over the twelve symbols in the profile file
   * - ``peak_search``
     - maximum, window sum and threshold test on the last symbol
   * - ``report_out``
     - report and echo formatting, output queue with credits, output skid buffer
   * - ``sequencer``
     - occasion state machine, pass loop, frame schedule, region clock-gate enables

Wrappers hold every macro (``buffer_bank``, ``root_store``, ``delay_file``), every clock gate
(``clock_gate``) and every reset register (``reset_stage``).

Buffer layout
-------------

A sample's place counts from the first preamble sample, m = (n - offset) mod 4096. Sample m
is stored in bank (m / 256) mod 2 at word 256 * (m / 512) + (m mod 256), with integer
division. Preamble symbol s (m = 256 s + i) is thus in bank s mod 2 at words 256 * (s / 2) + i,
and the 1,024 samples outside the preamble fill words 1536 to 2047 of both banks. Stage two
uses words 1536 to 1674 as the product store: the products of symbol s go to bank s mod 2,
bin b at word 1536 + b.

Every word holds 32 data bits (real part in bits 15 to 0, imaginary in 31 to 16) and 7 check
bits of a SECDED code (see Arithmetic).

Stage one
---------

The correlator for lag L (1, 2 or 4 symbols) forms

  C_L = sum over m = 0 .. 3071 - 256 L of x[m] * conj(x[m + 256 L])

over the preamble samples, with 2,816, 2,560 and 2,048 products. With two correlators:

- During reception, correlator 0 takes lag 1. While sample m (m from 256 to 3071) is written
  to bank s mod 2, the buffer reads x[m - 256] from the other bank.
- During reception, correlator 1 takes lag 2. Its partner x[m - 512] comes from a
  512-sample delay line made of the FFT delay 128 file and the profile file, two samples a
  word. Pair w = m / 2 is stored at word w mod 256 (words 0 to 127 in the FFT delay file,
  128 to 255 in the profile file), and the pair it replaces is exactly the partner pair.
- After reception, the lag-4 pass reads symbols s and s + 4 for s = 0 to 7. Each cycle
  pair reads one word of each bank, leading samples (symbols s, s + 1) on one cycle and
  lagging samples (s + 4, s + 5) on the next, one product a cycle, 2,048 cycles in all.

The three sums go through the shared ``angle_unit`` in the order lag 1, 2, 4, and
``freq_estimator`` resolves them into one NCO step (see Arithmetic).

Buffer reads in stage one, which count towards the error counts: symbols 0 to 10 are read
once for lag 1, and the lag-4 pass reads symbols 0 to 3 and 8 to 11 once and symbols 4 to
7 twice.

Stage two
---------

Passes run in the order hypothesis 0 to N - 1, and for each hypothesis the enabled roots in
increasing index, where N = hyp_count_m1 + 1. A pass whose root is not loaded is not run
(its report carries zeros). A pass puts the twelve symbols through the engine twice:

- Forward frame F_s: the samples of symbol s (bank s mod 2, words 256 (s / 2) to
  256 (s / 2) + 255) are derotated by the NCO and transformed. The output leaves in
  bit-reversed order. Each preamble bin k (0 to 69 and 187 to 255, b = (k + 69) mod 256) is
  multiplied by root bin b, narrowed to 16 bits and written to bank s mod 2 at word 1536 + b.
- Inverse frame I_s: the products of symbol s are read back in natural bin order k = 0 to
  255, with zeros for bins 70 to 186, and transformed with the inverse engine. The squared
  magnitude of output delay bin d is added into profile bin d. The profile is written
  afresh by I_0 and complete after I_11, whose values go straight to the peak search.

Frame order. The engine input takes one frame of 256 consecutive samples at a time. After
each forward frame the sequencer issues the inverse frame of the forward frame before it,
so the steady order is F_0 I_11' F_1 I_0 F_2 I_1 ... F_11 I_10, where I_11' belongs to the
previous pass. When no forward frame can follow (no pass left, or no output room for the
next pass), the last pending inverse frame is issued at once. An inverse frame I_s never
starts before the last product of F_s is written. In steady state that holds by itself, since
I_s starts 768 cycles after F_s and the engine latency is about 300 cycles. After an empty
slot it holds I_s back by about 50 cycles (review finding R1).

Bank use. While F_s's products go to bank s mod 2, the engine input is I_(s-1) or F_(s+1), both
from the other bank, so each bank sees at most one access a cycle. This needs forward and
inverse reads to have the same lead ahead of the engine input, so ``derotator`` delays the
inverse inputs and the zero bins exactly as much as it delays forward samples (R5). Each
bank wrapper asserts that it never sees two accesses in one cycle.

A pass costs 24 frames of 256 cycles, 6,144 cycles, in steady state.

Arithmetic
----------

Every result is bit-exact to the reference model (model/prach_model.py), which follows
this section. Notation:

- ``rhe(v, k)``: v divided by 2^k, rounded to the nearest integer, ties to even. For k = 0
  it is v. It is applied at every place where low bits are dropped.
- ``sat(v, w)``: v limited to the w-bit two's-complement range [-2^(w-1), 2^(w-1) - 1].
- ``wrap(v, w)``: v modulo 2^w, read as a w-bit two's-complement number.
- A complex product (a + jb)(c + jd) is (ac - bd) + j(ad + bc), computed exactly.

Samples and root bins are 16-bit two's complement. FFT data is 18 bits. Phase is 24 bits,
one turn being 2^24.

SECDED code
~~~~~~~~~~~

The 39-bit word is data d[31:0] at bits 31 to 0 and check bits c[6:0] at bits 38 to 32.
Give the data bits the Hamming positions 3, 5, 6, 7, 9, ... 38 (the integers from 3 up that
are not powers of two, in increasing order, d[0] at 3). Check bit c[j] for j = 0 to 5 is the
XOR of the data bits whose position has bit j set. c[6] is the XOR of d[31:0] and c[5:0].
Decoding recomputes c[5:0] and forms the syndrome s (6 bits, recomputed XOR stored) and the
overall parity p (XOR of all 39 stored bits):

- s = 0 and p = 0: no error.
- p = 1 and s = 0: error in c[6]. Counted as corrected; data as stored.
- p = 1 and s a power of two: error in that check bit. Counted as corrected; data as stored.
- p = 1 and s the position of a data bit: that bit is inverted. Counted as corrected.
- any other case (s nonzero with p = 0, or p = 1 with s above 38): uncorrectable.
  Counted as uncorrectable; data as stored.

Every decode of a buffer read counts, for samples and products alike. The counts restart at
each occasion and saturate at 65535.

Stage one
~~~~~~~~~

Each correlator sums exact products in 48-bit signed registers (no overflow is possible).

``angle_unit`` turns a sum (X, Y) into a phase a in [0, 2^24):

1. ax = abs(X), ay = abs(Y). If both are 0, a = 0.
2. swap = (ay > ax); num = min(ax, ay), den = max(ax, ay).
3. r = rhe(num * 2^16 / den) as an exact quotient rounded half to even, 0 to 65536.
4. i = r >> 10 (0 to 64), f = r mod 1024. The table ``ATAN[i] = round(2^24 * atan(i / 64) /
   (2 pi))`` for i = 0 to 64, rounded half away from zero (values 0 to 2^21). Then
   t = ATAN[i] + rhe((ATAN[i + 1] - ATAN[i]) * f, 10) for i below 64, and t = ATAN[64]
   for i = 64.
5. If swap, t = 2^22 - t. If X < 0, t = 2^23 - t. If Y < 0, t = -t. a = t mod 2^24.

``freq_estimator`` takes the angles a1, a2, a4 of lags 1, 2 and 4:

- e1 = wrap(a1, 24)
- e2 = 2 e1 + wrap(a2 - 2 e1, 24)
- e4 = 2 e2 + wrap(a4 - 2 e2, 24)
- estimate = wrap(rhe(e4, 10), 24)

The estimate is the NCO step that removes the measured offset: C_L has the angle of
x[m] conj(x[m + 256 L]), which is minus 256 L times the offset per sample.

Hypothesis h of N uses step_h = wrap(estimate + hyp_step * (h - floor(N / 2)), 24).

NCO and derotator
~~~~~~~~~~~~~~~~~

Within a pass the phase of forward sample m = 256 s + i is p_m = step_h * m mod 2^24 (p_0 = 0,
p_(m+1) = p_m + step_h). Sine and cosine use the table SIN[k] = round(32767 * sin(pi k / 512))
for k = 0 to 256, rounded half away from zero, and linear interpolation:

- q = p >> 22 (quadrant), u = p mod 2^22, k = u >> 14 (0 to 255), f = u mod 2^14.
- sq = SIN[k] + rhe((SIN[k + 1] - SIN[k]) * f, 14)
- cq = SIN[256 - k] + rhe((SIN[255 - k] - SIN[256 - k]) * f, 14)
- q = 0: (cos, sin) = (cq, sq); q = 1: (-sq, cq); q = 2: (-cq, -sq); q = 3: (sq, -cq).

The derotator output for sample x is y = sat(rhe(x * (cos + j sin), 15), 18) in each part,
18-bit FFT data. An inverse input is the stored 16-bit product, sign-extended to 18 bits,
or 0 for bins 70 to 186.

FFT
~~~

The engine is a radix-2^2 decimation-in-frequency pipeline of four stage pairs with
spans L = 256, 64, 16 and 4. Its output position t holds frequency bin bitrev8(t). Within each
block of L consecutive values (the whole frame for the first pair), with x_q[n] the value at
place q L / 4 + n for q = 0 to 3 and n = 0 to L / 4 - 1:

1. First butterfly (span L / 2), saturated: a_0 = sat(x_0 + x_2, 18), a_1 = sat(x_1 + x_3, 18),
   b_0 = sat(x_0 - x_2, 18), b_1 = sat(x_1 - x_3, 18).
2. Rotation of b_1 by -j (forward) or +j (inverse): -j (u + jv) = v - ju, +j (u + jv) = -v + ju,
   exactly, in 19 bits.
3. Second butterfly (span L / 4), scaled by one half and saturated: y_0 = sat(rhe(a_0 + a_1, 1), 18),
   y_1 = sat(rhe(a_0 - a_1, 1), 18), y_2 = sat(rhe(b_0 + b_1', 1), 18), y_3 = sat(rhe(b_0 - b_1', 1), 18).
   Only y_2 and y_3 can reach 2^17, where a part of b_1 saturated at -2^17 and its rotation gives +2^17.
4. Twiddle, except in the last pair: y_q[n] is multiplied by W^(e) with e = n * r(q) * 256 / L and
   r(0..3) = 0, 2, 1, 3, as y' = sat(rhe(y * W, 16), 18) in each part. The table is
   TW[e] = (round(65536 cos(2 pi e / 256)), -round(65536 sin(2 pi e / 256))) for the forward
   engine, rounded half away from zero, and its conjugate for the inverse engine.
5. The four sub-blocks of L / 4 values go on to the next pair.

The result is the FFT (or the inverse FFT without the 1/256) scaled by 1/16.

Root multiply and narrowing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a forward output Y (18 bits) at preamble bin k with root bin R (16 bits, as loaded):
P18 = sat(rhe(Y * R, 15), 18) and the stored product P16 = sat(rhe(P18, 1), 16), in each part.

Profile, peak and detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an inverse output z at delay bin d: power = rhe(re^2 + im^2, 8), at most 2^27. The profile
bin is the sum over the twelve symbols, at most 12 * 2^27, so 32 bits never overflow. The
window sum is the exact sum over 2^window_log2 bins, 40 bits. Peak, tie rule and detection
are as in doc/interface.rst.

Units and their connections
---------------------------

All control signals are active high. ``rst`` is the local synchronous reset from the reset
tree. A stream is a group of signals qualified by its ``valid``; no stream inside the block
has back-pressure, because the schedule guarantees room. Frame tags travel with the data:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``inverse``
     - 1
     - inverse frame
   * - ``symbol``
     - 4
     - symbol s, 0 to 11
   * - ``root``
     - 3
     - root of the pass

The package ``prach_pkg`` holds the sizes, the tag type ``frame_tag_t`` (``{root, symbol,
inverse}``, 8 bits) and the configuration type ``config_t``.

``stream_in``
  Takes ``s_axis``. Holds ``config_t cfg`` (static between occasions). Outputs the sample
  stream ``smp_valid``, ``smp_index[11:0]`` (n), ``smp_data[31:0]``; the root write stream
  ``root_wr_valid``, ``root_wr_addr[7:0]``, ``root_wr_data[127:0]`` (four bins, bin 4j at bits
  31:0); ``root_cfg_active`` while a root packet is received; the echo push ``echo_valid``,
  ``echo_data[63:0]``; the output credit requests ``credit_take[1:0]`` (beats reserved this
  cycle) and ``credit_return`` (one beat given back); ``occasion_start`` (samples header
  taken), ``occasion_abort`` (short samples packet) and ``samples_done`` (4096th sample
  taken). Inputs ``input_open`` (from ``sequencer``) and ``credits_free[3:0]`` (from
  ``report_out``).

``occasion_buffer``
  Computes m from ``smp_index`` and ``cfg.offset``, writes samples, issues the lag-1 reads and
  runs the lag-4 pass on ``lag4_start``. Outputs to ``stage_one``: ``rx_valid``,
  ``rx_index[11:0]`` (m, preamble samples only), ``rx_sample[31:0]``, and the pair stream
  ``pair_valid``, ``pair_lag4`` (0 for lag 1), ``pair_lead[31:0]`` (x[m]),
  ``pair_trail[31:0]`` (x[m + 256 L]), and ``lag4_done``. Stage-two read requests come from
  ``sequencer`` (``s2_req_valid``, ``s2_req_zero``, ``s2_req_first``, ``s2_req_tag``,
  ``s2_req_addr[10:0]``, bank = symbol mod 2) and return as ``s2_rd_valid``, ``s2_rd_zero``,
  ``s2_rd_first``, ``s2_rd_tag``, ``s2_rd_data[31:0]``, a fixed number of cycles later (zero
  requests read nothing and return data 0). Product writes come from ``root_multiply``
  (``prod_valid``, ``prod_bank``, ``prod_addr[10:0]``, ``prod_data[31:0]``). Outputs
  ``ecc_corrected[15:0]`` and ``ecc_uncorrectable[15:0]``, cleared by ``occasion_start``.

``stage_one``
  Takes ``rx_*``, ``pair_*`` and ``lag4_done`` from the buffer and ``occasion_start``. Uses the
  lag-2 delay line through the ``lag_*`` ports of ``fft_engine`` and ``profile_accumulator``,
  and drives ``lag_mode`` high from ``occasion_start`` until the lag-2 sum is complete. Outputs ``estimate[23:0]`` with ``estimate_valid`` (one pulse an
  occasion, after ``lag4_done``).

``nco`` and ``derotator``
  ``nco`` takes ``s2_rd_*`` (advancing on forward, non-zero samples), ``pass_step[23:0]`` and
  restarts its phase at the first sample of each F_0 with the step held in ``pass_step``. It
  gives cosine and sine aligned for ``derotator``, which outputs the engine input stream
  ``fft_in_valid``, ``fft_in_first``, ``fft_in_tag``, ``fft_in_re[17:0]``, ``fft_in_im[17:0]``.
  The delay from ``s2_rd`` to ``fft_in`` is the same for every frame kind.

``fft_engine``
  Takes ``fft_in_*``, gives ``fft_out_valid``, ``fft_out_first``, ``fft_out_tag``,
  ``fft_out_index[7:0]`` (output position t), ``fft_out_re``, ``fft_out_im`` a fixed latency
  later. A frame is 256 consecutive valid samples starting with ``first``; a new frame may
  start any time after the previous one's last sample. Ports ``lag_mode``, ``lag_wr_valid``,
  ``lag_wr_addr[6:0]``, ``lag_wr_data[63:0]``, ``lag_rd_valid``, ``lag_rd_addr[6:0]``,
  ``lag_rd_data[63:0]``, ``lag_rd_data_valid`` give ``stage_one`` the FFT delay 128 file while the engine is idle.

``root_multiply``
  Holds the root store, written by ``root_wr_*``. For forward frames it reads the root bin,
  multiplies, narrows, and issues ``prod_*`` writes, and pulses ``product_done`` with
  ``product_symbol[3:0]`` after the last product of a frame (output position 255).

``profile_accumulator``
  Holds the profile file. For inverse frames it accumulates the power of each delay bin and,
  for symbol 11, outputs the final profile stream ``final_valid``, ``final_first``,
  ``final_last``, ``final_bin[7:0]``, ``final_value[31:0]`` in output order. Has ``lag_*`` ports
  like ``fft_engine``.

``peak_search``
  Latches ``threshold``, ``window_start`` and ``window_log2`` at ``occasion_start``. Outputs
  ``result_valid``, ``result_bin[7:0]``, ``result_peak[31:0]``, ``result_sum[39:0]``,
  ``result_detect`` once for each pass after ``final_last``.

``report_out``
  Holds the output queue (eight beats) and the credit count. Takes echo pushes, the header
  push (``header_valid``, ``header_data[63:0]``), pass descriptors (``desc_valid``, ``desc_hyp[3:0]``,
  ``desc_root[2:0]``, ``desc_loaded``; each takes two credits), results from ``peak_search``, and
  ``trailer_request``. It emits each pass's beats in descriptor order, the trailer with the
  error counts after the last descriptor, and pulses ``trailer_queued``. ``busy`` is high
  while anything is queued or pending.

``sequencer``
  Runs the occasion: idle, receive, lag-4 pass, angles, stage two, drain. Counts occasions,
  builds the pass list, reserves two credits for each pass through its descriptor, issues the
  frame schedule as ``s2_req_*`` and ``pass_step``, and drives ``input_open``,
  ``lag4_start``, ``header_*``, ``desc_*``, ``trailer_request`` and the region clock-gate enables.

Clocking, gating and reset
--------------------------

Three region gates, each a ``clock_gate`` enabled by ``sequencer`` from registers, with the
local reset ORed in:

.. list-table::
   :header-rows: 1

   * - region
     - units
     - enabled while
   * - west
     - ``occasion_buffer``, ``stage_one``
     - an occasion starts or is in flight
   * - engine
     - ``nco``, ``derotator``, ``fft_engine``
     - an occasion starts or is in flight
   * - east
     - ``root_multiply``, ``profile_accumulator``, ``peak_search``
     - an occasion starts or is in flight, or a root packet is being written

A region's units see every event that concerns them while their gate is open. In particular
the gates open in the cycle of ``occasion_start``, so ``peak_search`` can latch its
configuration then, and the east gate follows ``root_cfg_active`` so that root writes reach
the root store between occasions.

``stream_in``, ``sequencer``, ``report_out`` and the reset tree run on the free clock.
``report_out`` has no region gate because a report can wait at the output for any time
after its occasion has ended; its queue and output registers load only on a push or a
transfer, so fine gates stop them when nothing moves. Below the region gates,
every register bank with an enable sits behind a fine gate inferred by synthesis, and
every macro's clock is gated in its wrapper by the access enable of that cycle. ``scan_en``
is the test enable of every gate.

Every flip-flop is a scan flip-flop with a synchronous reset, because the kit has no scan
flip-flop with an asynchronous one. After global placement the 11,982 flip-flops are cut into
eight bands of about 1,500 from south to north, and each band is stitched from west to east,
from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop has an inverting output only,
so each chain inverts once for every flip-flop.

The clock pin is on the west edge. The tree builder makes a balanced tree from the pin with
buffers on M5, and every macro's clock gate hangs on that register tree at the branch that
brings its pin nearest the mean register arrival. After routing the insertion delay is
about 363 ps at SS with 26 ps of skew, and the port registers at both ends are within 11 ps
of the mean (limit 45 ps), so the separate trunk to the middle of the strip that the first
plan had foreseen was not needed.

``rst_n`` is registered at the west edge and spread by ``reset_stage`` registers, one level
for each region, so the local resets arrive two cycles after ``rst_n``. Control registers are
reset and datapath registers are not. The access and read valids in the macro wrappers
(``delay_file``, ``root_store``, ``buffer_bank``) are control registers and take their region's
reset: a region clock runs only as many edges as its reset lasts, so a valid left in a wrapper
would come out as a read return when the region next wakes. ``s_axis_tready`` is the ready
register gated by the pin register and by ``stream_in``'s local reset, so the port is low from
the cycle after ``rst_n`` is first sampled low.

When the clocks run
~~~~~~~~~~~~~~~~~~~

A region gate is open in the cycle of ``occasion_start``, in every cycle while the sequencer is
out of its idle state, and while its local reset is high. The east gate is also open while
``root_cfg_active`` is high, from the header of a root packet to five cycles after its last
beat. Configuration packets other than roots, echoes and a report waiting at the output open
no gate. In the idle run the three gates open only under the first reset, and the east gate
for the root packet of the configuration; none opens in the 50,000 idle cycles.

Every macro clock pin sits behind its region gate and a gate in its wrapper. The wrapper gate
takes the registered access enable that also drives the macro's enable pin, so a clock pin
rises only in a cycle with an access on that port, and at every rising edge the enable pin is
high unless ``scan_en`` is. Each read is captured by the wrapper's output register in the next
cycle, and that register loads in no other cycle.

.. list-table::
   :header-rows: 1

   * - macro
     - region
     - clock pin and enable
     - the pin rises for
     - read data goes to
   * - buffer banks A and B, 2048x39 (``u_bank_a``, ``u_bank_b``)
     - west
     - ``clk``, ``ce_in``
     - a sample write or a product write to the bank, a lag-1 read of the other bank during
       reception, each cycle of the lag-4 pass (both banks), a stage-two read that is not a
       zero bin
     - the decoders, then the lag-1 or lag-4 correlator or the derotator
   * - root store, 256x128 (``u_root_store``)
     - east
     - ``clk``, ``ce_in``
     - a root write (four bins), a lookup for each of the 139 preamble bins of a forward frame
     - the product of that bin
   * - FFT delay 128 file, 128x64 (``u_delay128``)
     - engine
     - ``wclk``, ``wen_in``; ``rclk``, ``ren_in``
     - every cycle in which the first stage pair's half delay moves (a write, and the read of
       the word due three cycles later), and the lag-2 writes and reads of stage one in lag mode
     - the first stage pair, or stage one in lag mode
   * - FFT delay 64 file, 64x64 (``u_delay64``)
     - engine
     - ``wclk``, ``wen_in``; ``rclk``, ``ren_in``
     - every cycle in which the first stage pair's quarter delay moves (a write and a read)
     - the first stage pair
   * - profile file, 128x64 (``u_profile``)
     - east
     - ``wclk``, ``wen_in``; ``rclk``, ``ren_in``
     - a write at each odd output position of an inverse frame, a read at each even position
       of I_1 to I_11 (I_0 writes the profile afresh and reads nothing), and the lag-2 writes
       and reads of stage one in lag mode
     - the accumulator, or stage one in lag mode

The macro models (tb/models) check the clock pin rule on every rising edge in every run but
the scan shift simulation, so it holds in the RTL runs and in the gate-level runs of both
netlists. The gate and
the pin are driven by the same register, so the rule holds from any start state and across
every reset. The testbench can see neither a region gate opening outside the cycles above nor
a wrapper's output register loading without a read: the region's units see idle inputs and
the macro output holds the last read, so only the power changes.

Floorplan
---------

The block is a strip of 6:1 whose outline follows from the first synthesis at 53%
utilization. The standard cells take 9,002 um2 and the six macros 8,974 um2, so the core is
462.24 by 73.44 um inside a die of 466.56 by 77.76 um (a 2.16 um margin of eight rows).

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - place
     - orientation
   * - buffer bank A
     - ``u_buffer.u_bank_a``
     - west end, north edge
     - R90, pins facing the channel
   * - buffer bank B
     - ``u_buffer.u_bank_b``
     - west end, south edge
     - R270, pins facing the channel
   * - FFT delay 128 and 64
     - ``u_fft.u_delay128``, ``u_fft.u_delay64``
     - north edge, about x = 220 um, above the first stage pairs
     - R0
   * - root store
     - ``u_root_multiply.u_root_store``
     - south edge, about x = 290 um
     - R270
   * - profile file
     - ``u_profile.u_profile``
     - north edge, about x = 370 um
     - R0

Two macros must be turned. The die is 77.76 um tall, against 166.6 um for a 2048x39 bank
and 84 um for the 256x128 root store, so neither fits upright between the long edges. The
register files (33.6 and 28 um tall) stand upright. A turned bank is 166.6 um long and
20.33 um tall, so the two banks leave a channel of 28.5 um between them for the buffer logic.

The kit's abstracts of the two SRAMs put every signal pin on M4 at the macro's west edge and
cover M1 to M4 with their obstruction. Turned by 90 degrees, an M4 pin lies across the M4
tracks and is shut in by the macro's own M4 from the sides, so the router finds no access
point (451 pins in the first routing, runs/r03). The flow therefore routes to a
run-time copy of the two abstracts with each signal pin on M5, which a turned pin meets
along its length (scripts/turned_macro_lef.py). Routing, LVS and the macro checks of every
layout in runs/ used these M5-pin abstracts. The real macros must offer the same M5 access
where they are turned, which the integration notes state as a requirement.

Signal pins sit on the west edge (``clk``, ``rst_n``,
``s_axis_*``, ``scan_en``, ``scan_in``) and the east edge (``m_axis_*``, ``scan_out``), none on
the long edges. Signals route on M2 to M7. M8 and M9 carry the supply mesh, and the block's
supply pins are its M9 straps. Every macro has a 2.16 um halo free of rows, and taps stand
every 25 um so that no cell is more than 30 um from one.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - first synthesis
   * - cells
     - 50,000
     - 60,099 (11,982 flip-flops, 2,000 clock gates)
   * - standard-cell area
     - 7,000 um2
     - 9,002 um2
   * - macro area
     - 8,974 um2
     - 8,974 um2

The FFT engine alone has about 26,000 cells, of which the three twiddle multipliers take
16,000 and the flip-flop delay lines of 32 samples and less 2,268 flip-flops; stage one has
about 13,000. The planned size is corrected to 60,000; the function is unchanged.

Number of correlators. Size moves most with ``NUM_CORRELATORS``. One ``diff_correlator``
synthesizes alone to 4,140 cells (451 flip-flops), or 4,395 with the first-sum hold that
correlator 0 carries, so one correlator would give about 56,000 cells and three about
64,000. We keep two. With one, stage one needs a further pass over the buffer and an
occasion takes about 15,400 cycles, so the quarter-rate period of four occasions exceeds the
60,000 cycles of the power run (review finding R12). Three would save one pass of 2,054
cycles for about 4,100 more cells, which the cycle budget does not need. The lag assignment
in stage one is written for two, and any other value stops elaboration.

Cycle budget at SS. Of the 909 ps period, 27 ps go to setup uncertainty, about 45 ps to the
scan flip-flop's clock-to-output and 30 ps to its setup, and the 5% derate takes about
40 ps of the rest, so each stage has about 700 ps of logic and wire. Multipliers of 16 to 18
bits therefore take two or three stages, accumulators of 48 bits are split with a registered
carry, and every macro has a register on each side.

Cycle counts, one sample a cycle: receiving an occasion takes 4,096 cycles, the lag-4 pass
2,054, the three angles about 40, and stage two 6,144 cycles for each pass in steady state
plus about 600 cycles of fill and drain. The testbench measures 12,746 cycles between the
headers of one-pass occasions back to back and ``pass_cycles`` = 6,193 for an occasion of
eight passes (limit 6,400).

Faster grade
------------

The same block also serves a faster grade: ``clk`` at 1.25 GHz (800 ps) at SS 0.63 V 100 C,
with 5% OCV and 27 ps of setup and 8 ps of hold uncertainty, in the same outline and pin map.
The function, the port budgets (320 ps west and 450 ps east, now 40% and 56% of the period),
scan shift at 100 MHz, the layers, the shares and the power ratios are as for 909 ps. Static
drop is at most 2.2% on each rail at both grades, the block's share in the integration notes,
and the assumed macro power grows by 909/800. One layout is built at 800 ps and signed off at
both grades: ``prach`` at 909 ps and ``prach_fast`` at 800 ps. The two configurations differ
in their limits, their design description (the clock alone) and the period that their
functional mode gives the constraints.

Where 800 ps fails on release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r09 timed the release 1.0.1 layout at 800 ps in ``func``, setup at SS and hold at FF, on
the sign-off's extraction. The sign-off found 474 of 26,394 endpoints failing setup, worst
-65.7 ps; hold passes. Grouped by unit and cause (``make endpoints``, on the layout tool's timer,
which reads 503):

.. list-table::
   :header-rows: 1

   * - unit
     - cause
     - failing
     - beyond -33 ps
     - worst (ps)
   * - FFT stage pair 16, twiddle multiply
     - multiplier
     - 61
     - 11
     - -68.3
   * - ``peak_search``, threshold product
     - multiplier
     - 33
     - 7
     - -65.9
   * - ``root_multiply``
     - multiplier, logic depth
     - 37
     - 7
     - -61.2
   * - ``report_out``, behind ``m_axis_tready``
     - port
     - 12
     - 6
     - -61.1
   * - ``derotator``
     - multiplier, logic depth
     - 35
     - 2
     - -50.7
   * - ``freq_estimator``
     - logic depth
     - 9
     - 2
     - -49.8
   * - ``profile_accumulator``
     - multiplier
     - 24
     - 6
     - -49.3
   * - FFT stage pair 64, twiddle multiply
     - multiplier
     - 52
     - 9
     - -48.1
   * - ``diff_correlator`` 0 and 1
     - multiplier, logic depth
     - 90
     - 6
     - -46.4
   * - ``angle_unit``
     - multiplier, logic depth
     - 11
     - 1
     - -39.8
   * - the rest: ``nco``, ``sequencer``, FFT pairs 256, 16 and 4 (butterflies, pair 256's
       multiply), the short delays (delay2, delay4), ``peak_search``'s compares
     - logic depth; multiplier in 16, wire in 5, port in 1
     - 139
     - 0
     - -29.0

Apart from the 13 port paths, every failing path runs from a register to a register, 13 to 30
cells deep, with at most 24 ps of wire; 24 of them run from ``nco`` into ``derotator``, the
others stay inside one unit, and five in the first stage pair are bound by wire (ends 85 to
111 um apart). The gating checks (setup to a clock gate's enable) leave -15.4 ps at the output
register's gate, whose enable was the queue's pop and so ``m_axis_tready``, and +10.5 ps at the
input beat registers' gate, whose enable was ``s_axis_tvalid``: that is the west input's +10 ps. The SRAM read paths keep 404 ps
and the paths into the macros 267 ps with the 10% derate on their typical views; the east
outputs keep 130 ps and ``s_axis_tready`` 96 ps. The drop at the scaled macro power is 2.45%
on VDD and 2.48% on VSS, worst at the 64-word FFT delay file.

The multipliers and adders were mapped for 909 ps, with the failing paths mostly in LVT and
RVT cells (11.4% of the release's cells are SLVT). So the plan first maps the design again at 800 ps,
and pipelines a unit only where the layout at 800 ps still misses in it.

Path budget at 800 ps
~~~~~~~~~~~~~~~~~~~~~

From r09's worst path at SS (``u_peak.total[10]`` to ``u_peak.part[1][23]``): 800 ps less 27 ps of
uncertainty, 33 ps of setup and 84 ps of clock to QN leave 656 ps. On that path the launch
clock arrives 54 ps after the capture clock and the reconvergence credit gives 38 ps back, so
639 ps were left for its 705 ps of logic and wire, the 5% late derate included, and it missed
by 66 ps. We budget about 640 ps of derated logic and wire for each stage at 800 ps, against
about 750 ps at 909 ps. A wire along the strip with its repeaters takes 0.66 ps
per um (median of 128 register-to-register paths of 100 um or more through buffers alone, run
r09), so a signal that crosses the 466 um strip in one stage would spend about 310 ps on the
wire alone. The crossings therefore keep their two register stages (``CROSS_STAGES``), which at
most about 230 um each take about 150 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - change for 800 ps
     - reason
     - budget of its worst stage
   * - ``report_out``
     - ``m_axis_tready`` registered at the east edge ahead of the credit logic: the queue pops
       into a two-entry output stage whenever the stage had room at the last edge
     - r09: port to credit count -61.1 ps; gating -15.4 ps
     - port: 800 - 450 = 350 ps of input budget for a read pointer, a two-bit count and the
       valid register; the credit logic has a whole stage
   * - ``stream_in``
     - the beat registers' clock gate enabled by ``s_axis_tready`` (a register, a cycle
       ahead) instead of ``s_axis_tvalid`` and ``s_axis_tready``
     - r09: gating check +10.5 ps from ``s_axis_tvalid``
     - port: 800 - 320 = 480 ps for beat_valid, the counters and four gates (below)
   * - multipliers in the FFT pairs, ``root_multiply``, ``derotator``, ``profile_accumulator``,
       ``peak_search``, ``diff_correlator``, ``angle_unit``
     - none: mapped again at 800 ps, with SLVT where the paths need it (at most 32%)
     - r09 misses by up to 68 ps on a mapping for 909 ps; r10 and r11 meet at 800 ps
     - one partial-product register stage of 17 to 24 cells in 640 ps
   * - ``freq_estimator``, ``nco``, ``sequencer``, FFT short delays
     - none
     - r09 misses by up to 50 ps; r10 and r11 meet
     - 16 to 30 cells of adders and compares in 640 ps
   * - crossings along the strip
     - none: two stages as before
     - r09: 0.66 ps per um
     - 150 ps of wire a stage

Output stage and the interface. doc/interface.rst is unchanged. ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tvalid`` come from the stage's registers (the data and last flag
through a two-way select by the read pointer), and hold until the beat transfers. The select
adds a level of logic to the 66 east outputs, which kept 130 ps at 800 ps when driven from
flip-flops (r09), and since the select is not a buffer the clock-tree stage now puts a buffer
at every output port that no buffer drives, and one in front of every input port that meets
logic. On run r11's layout the east outputs keep 81.1 ps of setup at 800 ps and 190.1 ps at
909 ps, and ``m_axis_tready`` keeps 26.8 ps and 135.8 ps (review finding H6). A beat moves from the
queue to the stage in any cycle in which the stage held fewer than two beats at the last edge;
with ``m_axis_tready`` high the stage holds one beat, takes one and gives one each cycle, so
queued beats still leave one in every cycle. The queue returns a credit when its beat moves to
the stage, as it did when the beat moved to the old output register, and a full stage holds at
most one beat more than that register did. The stage's pointers, count, valid register and
its two last flags are reset, so ``m_axis_tvalid`` and ``m_axis_tlast`` are known from reset
on, as with the old output register (review finding H1); the data bits are not reset.

Clock-gate enables. A gate's enable is checked against the gate's own clock, which arrives
ahead of the registers' clock, so an enable must be ready early. Of the 2,012 gating checks at
800 ps on the release 1.0.1 layout, 24 start at a port: 12 at ``m_axis_tready`` (worst -15.4
ps) and 12 at ``s_axis_tvalid`` (worst +10.5 ps). The two changes above compute the enables
of the first 12 and of the beat registers' 8 a cycle ahead from registers (the stage's room,
and ``s_axis_tready``). Four gates still take ``s_axis_tvalid`` into their enables: those of
``payload_count`` and ``credit_hold``, which count taken beats and cannot know of a beat before
it is offered (review finding H2). On run r11's layout they keep 111.8 ps at 800 ps and
220.8 ps at 909 ps, so they stay. Every other gate's enable comes from registers.

Latency and ``pass_cycles``. Neither change adds a cycle: a queued beat reaches the port in
the cycle after its pop as before, and a beat is taken in the cycle it is offered. The bench
measures ``pass_cycles`` = 6,193 at both periods (limit 6,400), as for release 1.0.1.

Flip-flops, cells and utilization. The output stage adds 69 flip-flops (a second beat of 65
bits, the stage's pointers and count). Synthesis at 800 ps gives 60,682 cells (12,051
flip-flops) and 17,955 um2 of cell area, against 60,099 cells and 17,866 um2 for release 1.0.1,
so the outline stays frozen. Utilization is 57% after placement, 58% after the tree and 58%
when routed (run r11), against 56%, 57% and 58% for release 1.0.1.

Floorplan and grid. The outline, pin map, macro places and orientations, keep-outs and layers
are unchanged: no 800 ps path reaches a macro within less than 267 ps of slack, so no macro
moves. Each upright register file gets M6 straps of its own every 2.7 um over its M5 straps,
which met the core's M6 only every 10.8 um (r09's worst drop).

Extraction. The ECO stage after routing repairs on parasitics extracted from the routed DEF as
the sign-off extracts them (OpenRCX with the platform's rules), and the final checks and views
read the same extraction of the final DEF. The layout's own extraction read long nets about a
tenth lighter, which left the release 1.0.1 flow up to 15 ps kinder than the sign-off.

RTL freeze
----------

Release 1.0.1's RTL was frozen at commit 9d73428, and the one change after it (commit 7e0fbbd,
review finding F4) added no logic. For the faster grade the RTL is frozen again at commit
faf0beb, once placed timing at 800 ps was within 5% of the period (+5.7 ps, run r11). Each
change since release 1.0.1 has its reason:

.. list-table::
   :header-rows: 1

   * - commit
     - unit
     - change
     - reason
   * - 9425189
     - ``report_out``
     - ``m_axis_tready`` registered at the east edge ahead of the credit logic: a two-entry
       output stage
     - r09: ``m_axis_tready`` to the credit count -61.1 ps, gating -15.4 ps at 800 ps
   * - a15ed25
     - ``stream_in``
     - the beat registers' clock gate enabled by ``s_axis_tready``
     - r09: gating check from ``s_axis_tvalid`` +10.5 ps at 800 ps
   * - faf0beb
     - ``report_out``
     - the output stage's last flags reset
     - review finding H1: ``m_axis_tlast`` unknown after reset
   * - 028c05e
     - ``peak_search``
     - ECO 1's tie-break in window order, as release 1.2.0 made it by ECO (release 1.3.0)
     - the interface's tie rule (section Output beats), which holds since release 1.2.0

The bench's twelve runs pass bit-exact at 909 and 800 ps on this RTL, with ``pass_cycles`` =
6,193; backpressure_deep replaced the backpressure run for a mutant that the output stage let
survive (doc/verification.rst, section Mutants).

ECO 1
-----

This section records how release 1.2.0 was made; from release 1.3.0 the change is in the RTL,
and the ECO's patch, scripts and configurations are in release 1.2.0's commit, 8c8dfa5. Release
1.2.0 changes one rule of the interface: where several bins of the search window hold
the largest value, the first bin in window order wins, where release 1.1.0 reports the lowest
bin number (doc/interface.rst, section Output beats). The L1 controller takes the reported bin
as a delay counted from the window start, and the two rules differ only where the window wraps
past bin 255. The change is made as a functional ECO on release 1.1.0's routed layout, before
fill (the ECO stage's database of run r12), and not as a new layout:

- The frozen design's files stay as at commit 72e20cc, so that ``make`` still rebuilds release
  1.1.0's database. eco/eco1.patch changes ``peak_search``, the model's rule and its case
  generator in a copy under build/eco1/src.
- The copy is synthesized with the frozen script and settings. Its netlist is the reference of
  the sign-off's ``equiv`` check and of our own equivalence job. It shows which function to
  build, and flow/eco1_edit.tcl builds it by hand in the start database.
- The ECO adds no register, so the clock tree and the scan chains stay as they are.
- prach_eco1 (909 ps) and prach_fast_eco1 (800 ps) sign it off. Their design descriptions
  (design_eco1.json, design_fast_eco1.json) name the patched copy and differ in the clock
  alone.

The logic
~~~~~~~~~

In ``peak_search`` a profile value is taken as the new peak by

.. code-block:: systemverilog

   take = in_window && (in_first || !found || (in_value > peak)
                        || ((in_value == peak) && (in_offset < peak_offset)));

where ``in_offset`` and ``peak_offset`` are ``in_bin`` and ``peak_bin`` less ``window_start``,
modulo 256. Release 1.1.0 compared ``in_bin < peak_bin`` in the last term. For two different
bins a and b, the order of their offsets differs from their own order exactly where one of them
lies below ``window_start`` and the other does not, whatever the window. So the two rules differ
only on a tie of the values (found, not the first value, in the window) where
``lt(in_bin, window_start) xor lt(peak_bin, window_start)`` holds, and there the old rule takes
the value where ``in_bin`` is the bin below ``window_start`` and the new rule where ``peak_bin``
is. Neither the offsets nor a register are needed.

``take`` feeds the seven clock gates of ``peak`` and ``peak_bin`` through one net (their enable,
``in_valid && take``). Its driver is one AND-OR gate (OA331): ``in_valid`` and ``in_window``
AND an OR of three branches, ``in_first || !found``, the 32-bit greater-than (its deepest
cone, from ``in_value`` and ``peak`` alone), and the tie branch (values and bins). The bin
compare is not a net of its own: synthesis split it between the tie branch's four-input OR and
a term that shares a gate with the value equality (``in_bin[7] && !peak_bin[7]``). The ECO
therefore changes the tie branch at the driver's input, off the greater-than cone:

    branch = (old_branch && !(tie && wrap && in_below)) || (tie && wrap && peak_below)

with ``tie`` = values equal, ``in_valid``, ``in_window`` and ``found`` high and ``in_first``
low, ``in_below`` and ``peak_below`` the two compares with ``window_start`` and ``wrap`` their
XOR. The branch is cleared where the old rule takes and the new one does not, and set where the
new rule takes, and is otherwise the old one.

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 8 INVx1
     - ``window_start`` true, from its registers' QN (shared by both compares)
   * - 2 x 15: 5 AND2x2, 4 MAJx2, 3 OA22x2, 3 AO21x1
     - ``lt(bin, window_start)`` for ``in_bin`` and ``peak_bin``, from the bins' QN: a
       lookahead tree of three levels, where a pair of bits merges as MAJ (less at the upper
       bit, or equal there and less below) and OA22 (not greater at either bit)
   * - 1 XOR2x1
     - ``wrap``
   * - 32 XNOR2x1, 10 AND4x1
     - ``in_value == peak`` from both QN, in two levels of AND4
   * - 1 NOR3x1, 1 AND4x1
     - ``tie``
   * - 1 NAND3x1, 1 AND3x1, 1 AO21x1
     - the new branch, which drives the driver's tie input in place of the old branch

That is 86 cells of 11.1 um2, all RVT, and 86 new nets. The script finds the registers by name,
the clock gates from the registers' clock pins, and the tie input as the one input of the
enable's driver whose fan-in reaches the bin registers, so it does not depend on the netlist's
generated names.

The first attempt (run r13) put an XOR on the net of the bin compare that the tie branch's OR
reads, on the assumption that it held the whole compare. The sign-off's ``equiv`` check found
``peak_bin``'s next state different from the patched copy's, which is how the split above came
to light: the edit took the wrong bin where the later bin has bit 7 set, the earlier has it
clear and the window start lies between them. No case had such a tie, so syndrome_eco1 was
added, which fails on that netlist.

Timing
~~~~~~

The paths that the change lengthens, on run r12's layout with the sign-off's extraction
(scripts/eco1_paths.tcl, setup at SS and hold at FF, each corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - path (worst)
     - setup SS at 800 ps
     - setup SS at 909 ps
     - hold FF
   * - clock-gate enables of ``peak`` and ``peak_bin`` (``take``), from ``peak[3]`` through
       the greater-than
     - +82.0 ps
     - +191.0 ps
     - +86.7 ps
   * - the tie branch, from ``peak_bin[2]`` to the same enables
     - +184.4 ps
     - +293.4 ps
     - +110.2 ps
   * - whole block
     - +22.5 ps
     - +131.5 ps
     - +2.1 ps

The new logic sits on the tie branch alone. The tie branch keeps 102.4 ps more than the
enable's worst path at 800 ps, so we budget the added logic at 100 ps of derated delay on that
branch: the enable's worst path then still runs through the greater-than. The equality is three
cells deep behind the registers (XNOR and two AND4) and the new branch three more (AND4, NAND3
or AND3, AO21). Each compare is four cells deep, five from ``window_start`` with its inverter,
and the XOR of the two and the branch follow. That is about as deep as the old tie branch, so
we expect about 60 ps. The 64 new loads on the QN nets of ``in_value`` and ``peak``
slow the greater-than too, and we allow 20 ps for that. The paths from ``window_start`` are new
and no deeper. Every new path is longer than the ones it joins, so hold gains there, but the
93 rerouted QN nets also change the wire delay of existing short paths, such as ``in_bin`` to
``peak_bin``'s D, so hold is timed again on those. After the
incremental route the changed paths are timed again on the sign-off's extraction at both
periods, before the final stage, and the new cells alone may then take a faster threshold
voltage (their outline and pins stay, so no wire changes). Should 800 ps fail with the start
cells fixed, we would first restructure the added logic, then resize start cells on the path,
and only then move start cells near the change, each listed under the [frozen] table's
``except`` with its reason.

The ECO's targets
~~~~~~~~~~~~~~~~~

Each figure follows from the size of the change:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - from
   * - cells added
     - 86
     - the table above, no buffer (the new nets are local and short)
   * - cells removed
     - 0
     - the old branch keeps its driver and takes the new AO21 as its load
   * - cells resized
     - 0
     - no start cell lies on a path that loses more than the budget
   * - cells moved
     - 0
     - every start cell is locked while the new cells are legalized into free sites beside
       their drivers and loads
   * - nets rerouted
     - 197
     - 93 start nets change pins: the QN nets of the 8 ``in_bin``, 8 ``peak_bin``, 8
       ``window_start``, 32 ``in_value`` and 32 ``peak`` registers and of ``in_valid``,
       ``in_window``, ``found`` and ``in_first`` gain loads, and the old branch changes its load.
       The 86 new nets are routed for the first time. The detailed router may also move
       neighbours of the new wires, for which we allow a tenth of those 179 nets
   * - kept by the [frozen] check
     - ports, pins, pin_order, outline, clock_tree, placement, and the wires on M8, M9 and the
       vias V7 to V9
     - the ECO adds gates, so logic, netlist and base_layers cannot hold. The scan chains are
       not a class of the check: a project check compares the chain description of the start
       netlist with the ECO's (``make check-eco1-chains``).

The specification's targets never give way. The ECO's own targets give way before them, in the
order of the last paragraph above, and each step that gives way is recorded in a run.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench reads its vectors under tests/cases by test name, so the ECO's cases are new files
  there, written by the patched generator. fullscale_eco1 extends fullscale with ties across the
  wrap (zero samples with window 200 and ``window_log2`` 7, and noise whose maximum sits in bins
  95 and 225 with window 200 and ``window_log2`` 8). config_eco1 extends config with a tie
  inside a window that does not wrap (bins 223 and 224 of window 112, ``window_log2`` 7), where
  both rules agree. syndrome_eco1 extends syndrome with two ties in which the later bin has bit
  7 set and the window start lies between the bins (209 and 86 in window 150/8, 241 and 49 in
  window 180/7). The ECO's descriptions run them in the place of fullscale, config and
  syndrome, so they keep twelve runs and drop no case.
- The change is shown once (``make check-eco1-seen``): fullscale_eco1 fails on release 1.1.0's
  final netlist, and the register-by-register job between release 1.1.0's synthesized netlist
  and the patched copy's ends NOT EQUIVALENT at the clock gates of ``peak`` and ``peak_bin``.
  The job on the outputs alone cannot serve, since the first beat that differs comes more than
  10,000 cycles after reset.
- Equivalence proves the edit: the sign-off's ``equiv`` check compares the ECO's netlist with
  the patched copy's synthesis register by register, and so does our own job
  (build/eco1/equivalence_eco1.pass), which ``make signoff`` runs ahead of the sign-off. The
  bench's ties demonstrate the change but cannot prove the edit: a one-bit wiring slip in the
  compares passes most of them (review finding K3).
- Mutants and coverage run on the patched RTL (prach_eco1), in CI too.

Spare cells
-----------

Release 1.3.0 is a new base layout that carries islands of spare cells, so that a later change
of function can be made in metal alone. ECO 1 is in the RTL from this release on. The outline,
the ports and pins, the macros' places, the grid, the constraints and the flow's stages are
those of release 1.2.0, and the pins are taken from release 1.2.0's final DEF (flow/pins.tcl,
written by scripts/pin_table.py), since place_pins would move them with the new netlist.

Where the islands go
~~~~~~~~~~~~~~~~~~~~

Every logic cell must lie within 35 um (Manhattan, cell centre to island centre) of an island.
The flow places islands to 34 um and keeps 1 um for legalization.

- The core is 73.44 um tall. Where its rows span the whole height (east of the buffer banks),
  islands stand in two rows at a quarter and three quarters of the span. A cell is then at most
  18.4 um from the nearer row, which leaves 15.6 um sideways, so the islands of a row may be
  31.3 um apart.
- Between the buffer banks the rows span 28.1 um (y = 24.8 to 52.9 um). One island row in the
  middle is at most 14.0 um from any cell there, so these islands may be 39.9 um apart.
- flow/spares.tcl cuts the core from west to east into slabs of these widths, then spreads each
  run of slabs of the same kind evenly over its length with as few slabs as the narrowest
  allows. The channel gets 4 islands 39.9 um apart, the east part 10 slabs of 30.3 um.
- An island whose place falls on a macro moves up or down to the nearest row. Where that leaves
  row area out of reach, the first point left out gets an island of its own, and an island whose
  every row point another island reaches is dropped.
- The islands are placed after global placement and before the chains are stitched, so the
  logic is where the islands must reach and the spare flip-flops join the chains by place.

The result is 24 islands: 4 in the channel and 20 east of it, one of which stands above the
small register file in place of one dropped below it (run r15). The reach bound sets the pitch
everywhere, since the logic fills the rows from end to end. Density decides how much an island
serves, not where it goes: on the final layout of run r18, 12,559 of 67,565 logic cells
reach one island alone and the rest two or more.

What an island holds
~~~~~~~~~~~~~~~~~~~~

A later change is expected to be a small piece of control logic a few bits wide: a compare of a
few bits, an extra term in an enable, a state bit or two. We size the island for one reference
change, so that it fits even where a cell reaches a single island: a 4-bit equality (4 XNOR2,
2 NAND2, 1 NOR2), an enable term (AOI21 and INV), and two state bits with load and hold (2
AOI22, 2 INV, 2 OAI21, 2 NAND2, 1 NOR2, 1 XOR2), with a buffer for a long net and two
flip-flops. That is 20 gates and two flip-flops (``spare_change`` in flow/settings.tcl). Each
island holds:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - reference change
   * - inv
     - INVx1
     - 4
     - 3
   * - nand2
     - NAND2x1
     - 4
     - 4
   * - nor2
     - NOR2x1
     - 3
     - 2
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 2 each
     - 1, 2
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - 2, 1
     - 2, 0
   * - xor2, xnor2
     - XOR2x1, XNOR2x1
     - 2, 4
     - 1, 4
   * - buf
     - BUFx4
     - 1
     - 1
   * - sdfh
     - SDFHx1
     - 2
     - 2
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 1 each
     -

That is 25 gates, 2 flip-flops and 2 tie cells, 29 cells an island and 696 in all, 1.0% of the
placed cells (run r15). All are RVT, the block's most common flavour, so that a spare adds no
SLVT leakage while it waits.

- The inputs of NAND2, AOI21, AOI22 and XNOR2 spares are tied high, and every other input, the
  flip-flops' D included, low, each by the island's own tie cells (30 and 27 pins). The
  combinational spares' outputs stay open.
- The spare flip-flops take the clock from the tree as every flip-flop does, and scan_en at SE.
  They are stitched into the eight chains by place like the rest, so the interface's scan rule
  holds and a flip-flop that a later change takes is already on a chain.
- Instances are named ``spare_<island>_<kind>_<n>``, for example ``spare_12_nand2_1``, and the
  islands are numbered from west to east, so that a later script finds them by query.
- The spares are locked after detailed placement and keep their cells and places through every
  later stage. The spares and the tie nets are dont_touch, so that repair neither resizes nor
  buffers them (a spare flip-flop that ended chain 0 was upsized for scan_out before). The tree
  builder gets the flip-flops free, since it stops at a clock sink that it may not touch.

Capacity
~~~~~~~~

Each island takes the reference change by itself, so every logic cell, and so every unit, has
the reference change within 35 um. The census checks this by kind for every logic cell against
the spares of all the islands it reaches, and fails where one kind falls short.

The islands cannot take larger changes:

- An 8-bit equality needs 8 XOR-type cells, which only cells that reach two islands have.
- A change of ECO 1's size needs new base layers. ECO 1 added 86 cells in one place; rebuilt
  from the islands' kinds it needs about 120 cells, 33 of them XOR or XNOR, where the five
  islands within reach of the peak search's registers hold 30 XOR-type cells and 125 gates in
  all.
- A change on a path with little slack. A spare is an x1 RVT gate up to 35 um from the logic, so
  a detour through an island adds roughly 45 to 60 ps at SS. The seven clock-gate enables of the
  peak search have about 67 to 73 ps at 800 ps, so one gate in series there is marginal and two
  do not fit. Such paths need a new base layout.

We give no unit a larger pool. The units most likely to change (``peak_search``, ``sequencer``,
``stream_in``) reach five, eight and nine islands, and a pool large enough for a change like
ECO 1 would cost more area and leakage than it saves.

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

- The census (scripts/spare_census.py) reads the placed and the final DEF and netlist: the count
  by kind in each island against the table above, the ties, the open outputs, the flip-flops'
  clock, scan enable and chain, the spread of each island (every spare within 5 um of its
  centre), the reach bound, and the reference change by kind. On the final layout it also
  compares each spare's cell and place with the placed layout's. CI runs it on the placed
  layout and ``make signoff`` on the final one. ``make check-spares-bad`` shows it failing on a
  layout without its last island (reach), with a spare's input left open, and with one XNOR2 an
  island (the reference change).
- ``make views`` writes the spare table (island, instance, cell, location), and the integration
  notes say how a metal-only change uses the spares.
- A metal-only change starts from a rebuild of release 1.3.0, which must equal the masks that
  were made. The release run writes a record of the base (the final DEF's components, fill
  included, and each GDS base layer, as digests, with the tool versions and thread counts), and
  ``make check-base`` compares a rebuild with it.

Timing and power
~~~~~~~~~~~~~~~~

The spares add no logic to any functional path. ECO 1's tie logic is now synthesized with the
rest of ``peak_search``. The 48 spare flip-flops add 0.4% to the clock tree's sinks, but run on
the free clock, and the tree builder gives many of them leaf buffers of their own. The power
ratios, the SLVT share and the gated-flip-flop share are judged with the spares in, and the
release run gives the spares' share of leakage and clock power.

The first layout with spares (run r17) dropped 2.34% on VSS at 800 ps, over the faster grade's
2.2%, at the ends of the rows that stop at the upright register files. Those rows run 8.6 um
past the last M5 strap of each rail, so the rail end is fed from one side only, and that layout
had put the 128-word file's macro clock buffers and a 12x tree buffer there, in a corner that
drew 1.48 mW against release 1.2.0's 0.85 mW. The grid stays as release 1.2.0 has it. Instead,
placement blockages keep every cell out of the last 4.32 um of rail on both sides of each
upright file (``rail_end_keepout``), 0.8% of the free core, so that the buffers and logic there
sit within 4.3 um of a strap; the next layout dropped 1.41% and 1.53% (run r18).

ECO 2
-----

This section records release 1.4.0. Its patch, scripts, cases and sign-off configurations stay
in the tree and run at release 1.4.0's commit, d2f8d40. Release 1.5.0 carries the rule in the
RTL (section Release 1.5.0).

Release 1.4.0 changes one rule of the interface: a detection packet whose ``window_log2`` is 0
or 1 is a bad field (status 4), as one above 8 is, so the echo says so and the configuration
stays as it was (doc/interface.rst, section Echoes and malformed packets). With one bin the
detection flag is set whenever the threshold is below 1.0 and the peak is not zero, so such a
window is a configuration error of the L1 controller. The change is made in metal alone on
release 1.3.0's base layers, as a chip team does once those masks are made:

- The frozen design files stay as at release 1.3.0, so that ``make`` rebuilds its layout.
  eco/eco2.patch changes ``stream_in``, the model's rule and the case generator in a copy under
  build/eco2/src, which is synthesized with the frozen script and settings. That netlist is the
  reference of the sign-off's ``equiv`` check and of our own equivalence job.
- The rebuild must equal release 1.3.0's base record in every layer, routing included
  (``make check-base-start``), before any edit. The record holds digests only: the components by
  row band, each base layer, and M1 as merged geometry, so that a via added or removed on a pin
  does not count as a change of M1.
- flow/eco2_edit.tcl connects three spare gates on the rebuilt database and routes the changed
  nets on M2 to M7. No cell is added, removed, resized or moved, and no repair step runs after
  the edit.
- prach_eco2 (909 ps) and prach_fast_eco2 (800 ps) sign it off with the locked limits of prach
  and prach_fast, a [frozen] table (ports, pins, pin order, outline, placement, base layers and
  clock tree against the rebuild, and the grid's layers M8, M9, V7 and V8) and goals of no cell
  added, removed, resized or moved and at most the nine nets of the change rerouted.
- Our equivalence job proves the ECO's final netlist equal to the patched copy's synthesized
  netlist register by register; no spare flip-flop is used, so the job takes all 48 out of their
  chains as before.

The mapped netlist
~~~~~~~~~~~~~~~~~~

In ``stream_in`` the bad-field term of a configuration packet's first payload beat is

.. code-block:: systemverilog

   beat_field_bad = ((packet_type == PKT_DETECT) && (beat_data[3:0] > 4'd8))
                    || ((packet_type == PKT_SETUP) && (beat_data[10:0] > 11'(MAX_OFFSET)));

In release 1.3.0's netlist it is one AO32 gate (``remap4055``, net ``_039454_``). Its B pair is
the detection term: B1 is the packet type's decode (``_025665_``, an AND4 of the ``packet_type``
registers) and B2 is ``window_log2 > 8`` (``net3986``, a NOR2 of ``beat_data[3]``'s QN and
``beat_data[2:0] == 0``). The A triple is the setup packet's offset compare. ``net3986`` has no
other load. The term drives ``field_bad``, the configuration's apply enable and the echo status,
so its cone ends at 76 registers: 74 ``cfg`` bits, ``field_bad`` and one ``echo_data`` bit. The
register-by-register job between release 1.3.0's synthesized netlist and the patched copy's finds
30 of them different (the 28 detection fields, ``field_bad`` and the echo's status bit), and
every other register equal.

The change replaces B2 with ``window_log2 > 8 || window_log2 < 2``:

.. code-block:: text

   below_2_high = NOR2(beat_data[3], beat_data[1])              // high where bits 3 and 1 are 0
   in_range     = AOI21(A1 = below_2_high, A2 = !beat_data[2], B = net3986)
   out_of_range = INV(in_range)                                  // to remap4055 pin B2

so ``out_of_range = (!b3 && !b2 && !b1) || (window_log2 > 8)``. The packet type's decode and the
setup term are left as they are, and the term keeps its AO32 driver and fanout.

.. list-table::
   :header-rows: 1

   * - net of release 1.3.0
     - what it carries
     - read or driven
   * - ``net876`` (INVx3 ``rebuffer876``)
     - ``beat_data[3]``, true
     - read by the NOR2
   * - ``net869`` (INVx3 ``rebuffer869``)
     - ``beat_data[1]``, true
     - read by the NOR2
   * - ``net871`` (BUFx2 ``rebuffer871``)
     - ``beat_data[2]``, inverted
     - read by the AOI21
   * - ``net3986`` (NOR2 ``remap4054``)
     - ``window_log2 > 8``
     - read by the AOI21, no longer by the AO32
   * - pin B2 of ``remap4055``
     - the detection term's window input
     - driven by the INV

The script finds these by query, not by name: ``field_bad``'s D input gives the AO32, the one B
input whose fan-in registers are exactly ``beat_data[3:0]`` gives the window input, and the
true and inverted bits are the inverter or buffer outputs on each register's QN whose driver lies
nearest to the island (flow/eco2_nets.tcl). It stops where the structure differs.

The spares
~~~~~~~~~~

Nine islands lie within reach of ``stream_in``. The term sits at x = 395 um, y = 28 um, and
island 19 (centre near x = 388 um, y = 20 um) is the nearest, within 15 um of the AO32 and 9 um
of the drivers of ``net876`` and ``net871``. The change takes, from island 19:

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - inputs freed from
     - in the island / in the reference change
   * - ``spare_19_nor2_1``
     - NOR2x1
     - TIELO (A, B)
     - 3 / 2
   * - ``spare_19_aoi21_1``
     - AOI21x1
     - TIEHI (A1, A2, B)
     - 2 / 1
   * - ``spare_19_inv_1``
     - INVx1
     - TIELO (A)
     - 4 / 3

Each kind is one the island holds beyond the reference change, so every logic cell still has the
full reference change within reach after the edit (the census says so on the ECO's layout). A
NAND2 form of the same term needs a NAND2 or an OAI21, of which the island holds exactly the
reference change's count, and would leave the logic cells that reach island 19 alone short. Each
spare drives one input (NOR2 to AOI21, AOI21 to INV, INV to the AO32), and the term keeps its
AO32x1 driver with its three loads, so no x1 spare drives a large load and no BUFx4 is needed.
eco/eco2_spares.txt lists the three, for the census and the spare table.

Timing
~~~~~~

The term's paths have a lot of slack. On run r18's sign-off timing table at 800 ps and SS the
worst setup endpoint in the term's cone is ``cfg[42]`` at +204.6 ps (a path from
``beat_data[21]`` that does not pass the term), and the worst path through the term runs from
``beat_data[1]`` to ``cfg[51]`` at +219.3 ps. ``u_stream_in``'s worst setup slack at 800 ps is
+75.8 ps, at ``s_axis_tready``'s register, which the change does not reach. The review's
estimate of 45 to 60 ps a detour is for one gate; this change puts three gates and the wires to
island 19 in series with B2, and bit 1's driver is 26 um from the island.

scripts/eco2_paths.tcl times, on the sign-off's extraction at both periods (setup at SS, hold at
FF), the paths through the term's window input, through each tap's driver and one of its earlier
loads, and through the compare:

.. list-table::
   :header-rows: 1

   * - group
     - 800 ps SS, before / after
     - 909 ps SS, before / after
     - hold at FF, before / after
   * - window input of the term
     - +219.2 / +123.6 ps
     - +328.2 / +232.6 ps
     - +51.0 / +61.7 ps
   * - ``beat_data[3]`` true (``net876``)
     - +396.2 / +391.4 ps
     - +505.2 / +500.4 ps
     - +73.1 / +75.2 ps
   * - ``beat_data[2]`` inverted (``net871``)
     - +212.1 / +205.0 ps
     - +321.1 / +314.0 ps
     - +76.6 / +79.9 ps
   * - ``beat_data[1]`` true (``net869``)
     - +169.4 / +123.6 ps
     - +278.4 / +232.6 ps
     - +52.4 / +59.7 ps
   * - whole block
     - +16.7 / +16.7 ps
     - +125.7 / +125.7 ps
     - +6.2 / +6.2 ps

"Before" is release 1.3.0's final layout and "after" both the incremental route and the ECO's
final layout, which are the same wires (run r19). The detour costs 96 ps at SS and leaves
+123.6 ps at 800 ps. Through ``net869``'s earlier load the worst path now runs on through the
compare into the new term; its path to ``clockgate$_6`` loses 23.4 ps (+169.4 to +146.0 ps), and
the other taps' earlier paths lose 5 to 7 ps. Hold grows on every group, since the new wires lie
on the paths; on two loads of ``net876`` outside these groups hold falls by up to 2.7 ps and stays
above +72 ps.

Routing and masks
~~~~~~~~~~~~~~~~~

The nine nets that gained or lost a pin (four taps, three new nets and the island's two tie nets)
lose their wires and are routed again on M2 to M7; the router leaves M1, the cells and the grid on
M8 and M9 as they are, and the flow has no metal fill. Two taps already ran up to M6, so any route
of them changes V1 to M6; the router also took M7 for two nets. The change remakes 12 of the 21
routing masks: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. M1, V7, M8, V8 and M9 and every
base layer stay. Run r19 tried and dropped three ways to fewer masks: M6 as the detailed router's
top (it ripped up neighbours and changed V6 and M7 anyway), M4 as its top (it did not close), and
a form of the term that reads only nets on M2 to M4 from islands 17 and 19 (it missed setup at
800 ps by 2.2 ps).

Release 1.5.0
-------------

Three defects in how the block leaves a reset or enters scan shift change the RTL and the macro
models, so release 1.5.0 is a new layout rather than a third metal-only change:

- ``s_axis_tready`` is gated by the pin register and ``stream_in``'s local reset (section
  Clocking, gating and reset). Before, a beat offered after a reset of one or two cycles could
  transfer while the reset was still on its way and be lost.
- The access and read valids of ``delay_file`` and ``root_store`` take their region's reset.
  Before, a valid left in a wrapper by a reset of one to three cycles, or its power-up value,
  came out as a stale read return at the next occasion or root packet.
- The macro models check each clock pin against its enable unless the block's ``scan_en`` is
  high, instead of a plusarg that switched the check off for a whole run.

The RTL also carries ECO 2's rule. The layout is built from synthesis by the same flow, at
800 ps, with release 1.3.0's outline, pins, macro places, grid, spare islands and constraints.
Its cells move, so every mask is new; the abstract stays release 1.2.0's. The release run writes
the new layout's base record (runs/r22_base_record.json), against which the next metal-only
change starts.

RTL files
---------

rtl/prach_pkg.sv, rtl/prach.sv, rtl/reset_stage.sv, rtl/clock_gate.sv, rtl/stream_in.sv,
rtl/occasion_buffer.sv, rtl/buffer_bank.sv, rtl/secded_encode.sv, rtl/secded_decode.sv,
rtl/stage_one.sv, rtl/diff_correlator.sv, rtl/lag_delay.sv, rtl/angle_unit.sv,
rtl/freq_estimator.sv, rtl/nco.sv, rtl/derotator.sv, rtl/fft_engine.sv, rtl/fft_stage_pair.sv,
rtl/fft_twiddle.sv, rtl/fft_complex_multiply.sv, rtl/fft_delay_line.sv, rtl/fft_frame_delay.sv,
rtl/delay_file.sv, rtl/root_multiply.sv, rtl/root_store.sv,
rtl/profile_accumulator.sv, rtl/peak_search.sv, rtl/report_out.sv, rtl/sequencer.sv.
