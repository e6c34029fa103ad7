r09: the release 1.0.1 layout timed at 800 ps
=============================================

We timed the routed layout of release 1.0.1 (commit d45c6d9, run r08) at the faster grade's
800 ps, unchanged, to find what the faster grade needs. The sign-off ran
``signoff run signoff/prach_fast.toml --only timing`` and ``--only power,ir`` on the r08 build
(with the configuration of commit a87410b copied in), and ``make endpoints`` grouped the
failing endpoints on the same database and the views' parasitics, which equal the sign-off's.

Setup at SS misses and everything else in the timing group passes:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 434 s
           fail setup/func/SS: -0.065656 ns (at least 0), u_peak.total[10]$_DFFE_PP_/QN to
           u_peak.part[1][23]$_DFFE_PP_/D; 474 of 26394 endpoints miss, by 7.183 ns in all
   PASS  electrical, parasitics, corners, exceptions, constrained, clocks, sdc
   PASS  power        3 of 3 items passed, 793 s
   FAIL  ir           0 of 2 items passed, 1189 s
           fail drop/VDD: 2.4473 % (at most 2.2), 15.4 mV at u_fft.u_delay64.g_64.u_macro (236.284, 61.488)
           fail drop/VSS: 2.4762 % (at most 2.2), 15.6 mV at u_fft.u_delay64.g_64.u_macro (236.284, 61.488)

``make endpoints`` reads 503 failing endpoints with the layout tool's timer (the same setup,
29 more endpoints within a few ps of zero), 57 of them beyond -33 ps, that is, failing at 833 ps
too. By unit and cause (the rules are in scripts/endpoint_groups.py):

.. code-block:: text

   unit                           cause        count  < -33  worst ps  cells
   fft pair 16 twiddle multiply   multiplier      61     11     -68.3     21
   peak                           multiplier      33      7     -65.9     21
   root_multiply                  logic depth      7      2     -61.2     16
   report                         port            12      6     -61.1      9
   root_multiply                  multiplier      30      5     -57.7     19
   derotator                      multiplier      24      2     -50.7     21
   freq_estimator                 logic depth      9      2     -49.8     24
   profile                        multiplier      23      6     -49.3     21
   fft pair 64 twiddle multiply   multiplier      51      9     -48.1     17
   diff_correlator 0              multiplier      37      3     -46.4     19
   angle_unit                     multiplier       4      1     -39.8     18
   diff_correlator 1              multiplier      37      3     -37.5     23
   (19 more groups, none beyond -33 ps: nco -29.0, sequencer -25.3, pair 256 -24.1,
    pair 256 wire-bound -21.1, the short FFT delays -13.8, one port path into a gate -15.4)
   by cause: multiplier 315, logic depth 170, port 13, wire 5

Worst paths:

.. code-block:: text

   -68.3 u_fft.u_pair16.g_twiddle.u_twiddle.magnitude_im[1] -> ...u_multiply.re_mim_low[25]
         (21 cells, 715 ps in cells, 9 in wires, 27 um apart)
   -65.9 u_peak.total[10] -> u_peak.part[1][23] (21 cells, 702 ps in cells, 3 in wires)
   -61.2 u_root_multiply.re_im_low[14] -> u_root_multiply.sum_im[34] (16 cells, 671 ps in cells)
   -61.1 m_axis_tready -> u_report.free_count[3] (9 cells, 277 ps in cells, 6 in wires)

Apart from the 13 port paths, every failing path runs from a register to a register 13 to 30
cells deep with at most 24 ps of wire. The paths are mostly LVT and RVT: the release was mapped
for 909 ps and has 11.4% of its cells in SLVT. Only five paths, in the first stage pair, are bound
by wire. A wire along the strip with its repeaters takes 0.66 ps per um (median of 128
register-to-register paths of 100 um or more through buffers alone; the longest such path is
144 um, since every signal that crosses the strip passes two register stages).

Also looked at, from the sign-off's tables:

- The gating checks. Of 2,012, 24 start at a port: 12 at ``m_axis_tready`` (worst -15.4 ps, the
  output register's gate, enabled by the queue's pop) and 12 at ``s_axis_tvalid`` (worst
  +10.5 ps, the input beat registers' gate). That is the west input's +10 ps.
- The SRAM read paths with the 10% derate on their typical views keep 404 ps, and the paths
  into the macros 267 ps.
- The ports under the same absolute budgets: ``m_axis_tready`` -61.4 ps, the east outputs
  +130.5 ps, ``s_axis_tready`` +96.1 ps, the west inputs +10.5 ps; at FF hold, every port keeps
  37 ps or more.
- Hold at FF passes everywhere.

What followed: the two port paths became RTL changes (``m_axis_tready`` registered ahead of
the credit logic in ``report_out``, the beat registers' gate enabled by ``s_axis_tready`` in
``stream_in``); the multipliers and adders were left to a new mapping at 800 ps (runs r10 and
r11 show it closes them); and each upright register file got M6 straps of its own for the drop.
