r10: first layout at 800 ps
===========================

After r09 we asked whether the multipliers and adders that missed at 800 ps need pipeline
stages, or only a mapping for 800 ps. We synthesized and laid out at 800 ps twice, judging at
placement, the tree and global routing: first the RTL of release 1.0.1 unchanged, then with
``m_axis_tready`` registered in ``report_out`` (commit 9425189), routed, and timed on the routed
wires extracted as the sign-off extracts them (the new ECO stage's input). Both ran
``make THREADS=8`` through the stages named below on the release 1.0.1 grid.

.. list-table::
   :header-rows: 1

   * - figure (layout tool's timer, SS setup, FF hold)
     - RTL of 1.0.1
     - ``report_out`` changed
   * - synthesis at 800 ps: cells, flip-flops
     - 61,137, 11,982
     - not kept, 12,051
   * - placement: worst setup (ideal clock)
     - +3.5 ps
     - +8.6 ps
   * - after the tree: setup, hold
     - +19.5 ps, +10.0 ps
     - +6.6 ps, +10.0 ps
   * - global routes: setup before and after repair
     - not run
     - -12.1 ps, +14.3 ps
   * - routed, sign-off extraction: setup, hold
     - not run
     - +14.2 ps, +3.9 ps
   * - utilization after placement and after the tree
     - 57%, 58%
     - 57%, 58%

Mapped for 800 ps, the same RTL meets at placement and after the tree, with 5.3% of its cells
in SLVT at placement (release 1.0.1: 5.8% at placement, 11.4% when routed). The multipliers that
missed by up to 68 ps in r09 were mapped for 909 ps, and a mapping for 800 ps closes them. The
port path behind ``m_axis_tready`` is the one that a mapping cannot mend, and with it
registered the routed layout keeps +14.2 ps of setup on the sign-off's extraction. The ECO stage then resized 34 cells and added 100 hold buffers
for the FF corner's +3.9 ps.

So no multiplier or adder gets a pipeline stage. The grid change and the ``stream_in`` change
follow in r11. This run was not signed off; the layout's timer reads the port budgets a few
ps apart from the sign-off's (tools/README.rst).
