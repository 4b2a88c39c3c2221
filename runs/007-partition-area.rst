007: partition area after the tree, hold buffers and tie cells
==============================================================

The clock tree and the repairs took the partition from 52.3% at placement
to 53.9% of the core less the banks, with the outline fixed at
1,694.88 x 676.62 um. Three items made up most of the growth:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - Clock tree, leaves on ``sg13g2_buf_4``
     - 545
     - 8,439
   * - Hold buffers at a 0.1 ns margin everywhere
     - 283
     - 3,781
   * - Tie cells, one per constant pin
     - 969
     - 7,033

Most hold buffers sat in front of the banks. The bank input hold time is
0.34 ns at the fast corner and up to 1.0 ns at the slow one, while the
banks' own inputs have over 4 ns of setup slack and their read data 1.35 ns.
We now move each bank clock pin up its branch of the tree to the net that
arrives about 0.65 ns before its leaf, within the fanout limit of 8. An
earlier bank edge helps both the bank inputs' hold and the read path. We
first tried a delay cell in front of each bank clock pin, which is the wrong
direction for hold, and it raised the hold buffers to 386.

The tie cells were mostly on the banks' BIST pins and unused port A write
pins, a few microns apart along each pin edge. The placement stage now lets
neighbours within 40 um share one tie, up to 8 loads. Without dont_touch
on the shared nets, the tree builder split them again (824 ties added).

Smaller steps: the tree's leaves use ``sg13g2_buf_2`` (clock slew at a
register stays under 150 ps at the slow corner), the general hold margin is
0.03 ns with 0.1 ns kept at the bank clock pins, and power recovery runs
before setup repair down to 0.15 ns of setup margin.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Clock cells (um2)
     - Hold buffers
     - Tie cells
     - Utilization
   * - Before
     - 8,439
     - 283
     - 969
     - 53.9%
   * - After
     - 6,020
     - 39
     - 145
     - 52.2%

The port buffers that run 008 added (198 cells, 1,437 um2) are included in
the final figure of 52.4%. Whether the tighter hold margin is enough was
left to sign-off, which read +0.059 ns at the fast corner in run 009.
