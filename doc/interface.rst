Siskin-PRACH interface
======================

The block takes samples and configuration packets on one 32-bit AXI4-Stream and returns
occasion reports and configuration echoes on one 64-bit AXI4-Stream. Everything is
synchronous to ``clk``. This note gives every port, packet, field and ordering rule that a
testbench or an integrator needs. The arithmetic behind the report values is defined in
the specification (doc/plan.rst, section Arithmetic) and in the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - the only clock, 909 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - west
     - input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of an input packet
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - the block takes the beat
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - output beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of an output packet
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - the receiver takes the beat
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable and test enable of every clock gate; low in functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs (low in the RTL, driven by the chains after stitching)

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both high. Once ``m_axis_tvalid`` is high it stays high, with
``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the beat transfers. The block takes
``s_axis`` beats in any pattern of ``s_axis_tvalid``. ``s_axis_tready`` may depend on the
block's state but never on ``s_axis_tvalid`` in the same cycle.

Input packets
-------------

Every input packet starts with a header beat. Bits 31 to 28 of the header give the packet
type. The payload beats follow, and ``s_axis_tlast`` marks the last beat of the packet.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - header fields
     - payload beats
   * - 1
     - samples
     - none
     - 4096 samples
   * - 2
     - root spectrum
     - bits 2 to 0: root index (0 to 6)
     - 139 bins
   * - 3
     - hypothesis grid
     - none
     - 1
   * - 4
     - detection
     - none
     - 1
   * - 5
     - occasion setup
     - none
     - 1

Header bits not listed are ignored. Types 0 and 6 to 15 are unknown.

A sample or a root bin is one complex value: bits 15 to 0 carry the real part and bits 31
to 16 the imaginary part, each 16-bit two's complement.

Configuration payloads:

.. list-table::
   :header-rows: 1

   * - packet
     - bits
     - field
     - meaning
   * - hypothesis grid
     - 23:0
     - ``hyp_step``
     - signed phase step between hypotheses, in units of 2^-24 turn per sample
   * - hypothesis grid
     - 27:24
     - ``hyp_count_m1``
     - number of hypotheses minus one (1 to 16 hypotheses)
   * - detection
     - 31:16
     - ``threshold``
     - unsigned, 4 integer and 12 fraction bits
   * - detection
     - 15:8
     - ``window_start``
     - first delay bin of the search window
   * - detection
     - 3:0
     - ``window_log2``
     - the window has 2^window_log2 bins (2 to 8 from release 1.4.0, 0 to 8 before)
   * - occasion setup
     - 10:0
     - ``offset``
     - place of the first preamble sample in the occasion (0 to 1024)
   * - occasion setup
     - 22:16
     - ``root_enable``
     - one bit for each root 0 to 6

A configuration packet's fields are those of its first payload beat. Other payload bits
are ignored. After reset the configuration is: one hypothesis with a step of 0, threshold
0x4000 (4.0), window start 0, window_log2 8, offset 0, no root enabled and no root loaded.
The contents of the root store are not reset.

Root packet
~~~~~~~~~~~

The 139 bins are the conjugate of the root's spectrum at frequency bins -69 to +69, in that
order, as Q1.15 values. Bin b (0 to 138) is the signed frequency b - 69, which is FFT bin
(b - 69) mod 256. The block writes the bins into the root store as they arrive, so the
header clears the root's loaded flag at once. The flag is set again only when the packet
ends with exactly 139 payload beats. A packet that ends early leaves the root unloaded. A
packet that runs long stops writing after bin 143 (the root's last word), ignores the
remaining beats until ``tlast``, and leaves the root unloaded.

Samples packet
~~~~~~~~~~~~~~

A samples packet carries one occasion of 4096 samples, n = 0 to 4095. The preamble
starts at sample n = ``offset`` and has 12 symbols of 256 samples, so the preamble sample
m = (n - ``offset``) mod 4096 for m below 3072. The other 1024 samples are stored but not
used. The header of a samples packet starts an occasion with the configuration as it is at
that moment.

Echoes and malformed packets
----------------------------

Every configuration packet (types 2 to 5), every packet of an unknown type and every
samples packet of the wrong length produces exactly one echo beat. A samples packet of the
right length produces an occasion report instead and no echo. The echo status says what
happened:

.. list-table::
   :header-rows: 1

   * - status
     - name
     - cause
     - effect
   * - 0
     - ok
     - the packet had its exact length and valid fields
     - the configuration is applied at ``tlast``
   * - 1
     - short
     - ``tlast`` came before the expected payload length (a header beat with ``tlast`` is short)
     - no configuration change; a root stays unloaded; a samples packet ends its occasion with no report
   * - 2
     - long
     - no ``tlast`` on the last expected payload beat
     - no configuration change; the beats up to ``tlast`` are taken and dropped; a root stays unloaded
   * - 3
     - unknown
     - unknown packet type
     - the beats up to ``tlast`` are taken and dropped
   * - 4
     - bad field
     - root index 7 in a root header, ``window_log2`` below 2 or above 8, or ``offset`` above 1024
     - no configuration change; the beats up to ``tlast`` are taken and dropped

A window of one or two bins cannot be judged against its own mean, so a detection packet
with ``window_log2`` 0 or 1 is refused as a bad field, as one above 8 is. Releases 1.4.0 and
later follow this rule. Releases 1.3.0 and earlier accept ``window_log2`` 0 and 1 with status
ok and apply the window.

Where a packet has a bad field, the status is bad field whatever its length. A root packet
with index 7 writes nothing. A long samples packet still produces its occasion report from
the first 4096 samples; its remaining beats are taken and dropped after the input reopens
(see Order and flow control), and then the echo with status long follows.

Output beats
------------

Bits 63 to 60 of every output beat give its kind. Unlisted bits are zero.

.. list-table::
   :header-rows: 1

   * - kind
     - beat
     - bits
     - field
   * - 1
     - echo
     - 59:56
     - packet type as received
   * -
     -
     - 55:52
     - status (table above)
   * -
     -
     - 50:48
     - root index from the header (root packets, else 0)
   * -
     -
     - 47:32
     - payload beats received, saturating at 65535
   * -
     -
     - 31:0
     - the first payload beat (configuration packets of types 3 to 5, else 0)
   * - 2
     - occasion header
     - 59:44
     - number of occasions reported since reset, from 0, wrapping at 65536
   * -
     -
     - 43:36
     - number of passes (hypotheses times enabled roots)
   * -
     -
     - 23:0
     - frequency estimate, the NCO step per sample in units of 2^-24 turn
   * - 3
     - pass, first beat
     - 59:57
     - root index
   * -
     -
     - 56:53
     - hypothesis index (0 to hyp_count_m1)
   * -
     -
     - 52:45
     - peak delay bin (the bin number, 0 to 255)
   * -
     -
     - 44
     - detection flag
   * -
     -
     - 43
     - root loaded
   * -
     -
     - 39:0
     - window sum, unsigned
   * - 4
     - pass, second beat
     - 31:0
     - peak value, unsigned
   * - 5
     - occasion trailer
     - 31:16
     - corrected single-bit buffer errors in this occasion, saturating at 65535
   * -
     -
     - 15:0
     - uncorrectable buffer errors in this occasion, saturating at 65535

``m_axis_tlast`` is high on every echo and on the occasion trailer, and low on the other
beats. An occasion report is therefore one packet: the header, two beats for each pass, and
the trailer.

Passes are reported in the order hypothesis 0 to hyp_count_m1, and for each hypothesis
the enabled roots in increasing index. A pass whose root is enabled but not loaded is not
computed. Its beats report that root with the loaded bit low and zero in the bin,
detection flag, window sum and peak value.

Hypothesis h uses the NCO step ``estimate + hyp_step * (h - floor((hyp_count_m1 + 1) / 2))``
modulo 2^24.

The peak is the largest profile value in the search window, which is the delay bins
``window_start`` to ``window_start + 2^window_log2 - 1`` taken modulo 256. Where several bins
hold the largest value, the first of them in window order wins, that is, the bin whose offset
``(bin - window_start) mod 256`` is smallest, also where the window wraps past 255. The L1
controller counts the delay from the window start, ``(bin - window_start) mod 256``.
Releases 1.1.0 and earlier report the lowest bin number instead. The two rules differ only
where the window wraps. For an occasion of zero samples with ``window_start`` 200 and
``window_log2`` 7 every bin holds 0, and the report gives bin 200 (release 1.1.0: bin 0). The
detection flag is set when ``peak * 2^(window_log2 + 12) > threshold * window_sum``, that is,
when the peak exceeds the threshold times the window mean.

Order and flow control
----------------------

The block handles one input packet at a time, in order, and its outputs leave in the same
order. An echo leaves after the beats of its packet are taken. An occasion report follows
its samples packet.

- After the last beat of a samples packet (its 4096th payload beat) the input stops:
  ``s_axis_tready`` stays low until the occasion's trailer is queued for output and, for a
  packet that runs long, until the output has room for its echo. So no configuration can
  change under a running occasion. A configuration packet that is offered meanwhile waits,
  and takes effect from the next occasion.
- Output back-pressure never drops a beat. The output holds ten beats. Each occasion
  reserves room for its header and trailer when its samples header is taken, and room for a
  pass's two beats when the pass starts. A full output queue only holds the next pass back,
  and ``s_axis_tready`` stays low on a header beat until the output has room for two beats,
  the most that a packet reserves at its header.
- A pass that has started finishes while the output is stopped, so that its two beats are
  queued by the time the output moves again. Queued beats leave one in every cycle while
  ``m_axis_tready`` is high.
- A sample is taken at most once a cycle. The input never waits in the middle of a packet
  for any reason other than the stop after the samples above.

Throughput
----------

An occasion takes 4096 cycles to receive at one sample a cycle, about 2,100 cycles for the
stage-one pass and angles, and 6,144 cycles for each pass in steady state plus about 600
cycles of fill and drain. The figure ``pass_cycles`` is the number of cycles from the
transfer of the occasion header (kind 2) on ``m_axis_tdata`` to the transfer of the
occasion's last pass beat, divided by the number of passes, with ``m_axis_tready`` held
high. It is printed for occasions of eight or more passes and must not exceed 6,400.

Reset
-----

``rst_n`` is the one reset of the one clock domain. It is sampled on the rising edge of
``clk`` and reaches the block's registers through a short register tree.

- ``s_axis_tready`` is low from the first cycle after the edge at which ``rst_n`` is first
  sampled low. A beat that transfers at that edge is the last one taken, and it is lost with
  its packet.
- ``m_axis_tvalid`` falls at most two cycles after ``rst_n`` is first sampled low, because the
  reset is registered before it reaches the output. An output beat that transfers in those
  two cycles is the next beat in order.
- Both stay low while ``rst_n`` is low and for up to 8 cycles after it is first sampled high.
- A reset stops everything: the occasion in flight, any queued report and echo, and the
  packet being received are lost without a trace. A beat offered on ``s_axis`` in the first
  cycle after reset ends is held by the sender until ``s_axis_tready`` rises, and must be the
  header of a new packet.
- The configuration returns to its reset values and every root is unloaded. The occasion
  count restarts from 0.
- A reset of at least one cycle is enough.

Scan
----

With ``scan_en`` high every flip-flop is part of one of eight chains, from ``scan_in[i]``
to ``scan_out[i]``, and every clock gate passes the clock. Scan shift runs at 100 MHz.
The chains are stitched after placement; their order is in the layout's scan report.
