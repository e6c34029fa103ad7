r02: placement with stitched scan chains
========================================

The placement stage now stitches eight chains after global placement: the 11,982 scan
flip-flops are cut into eight bands of equal count from south to north, and each band is
walked from west to east between ``scan_in[i]`` and ``scan_out[i]`` (1,498 flip-flops in
chains 0 to 6, 1,496 in chain 7). The tie cells that held ``scan_out`` low were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - setup WNS at SS, ideal clock
     - +13.45 ps
     - +5.91 ps
   * - TNS
     - 0
     - 0
   * - cells
     - 62,732
     - 62,762
   * - placer's final overflow
     - 0.099
     - 0.099

Both equivalence proofs pass on this placement (synthesized netlist against the RTL, and
placed against synthesized register by register, with ``scan_en`` held low), and the
floorplan check holds all its rules (pins west and east only, macro places and
orientations, keep-outs, scan flip-flops and their enables, SLVT 3.7%). The picture is
r02_placed.png. Not checked: shift-mode timing of the chains, which needs the clock tree.
