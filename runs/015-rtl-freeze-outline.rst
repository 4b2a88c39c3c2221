015: partition outline at RTL freeze
====================================

The RTL is frozen at three tap lanes. The partition's outline had been
estimated for four lanes (a 1,694.88 x 676.62 um core), and the routed design
of run 013 used only 43.3% of it by our definition: 330,087 um2 of standard
cells over the core less the four banks (385,067 um2). We recomputed the
outline from that routed area at 53% and 2.5:1 and rebuilt both levels from
the same synthesized netlists, first in a separate checkout. The partition
passed its whole sign-off with the new outline at once. The top failed one
item with the settings alone, and passed once its clock-tree stage held the
input port nets, so the outline was fixed in the settings together with that
change (commit 2afcfd5).

Derivation
----------

A 2.5:1 core that holds 330,087 um2 at 53% beside the banks needs
330,087 / 0.53 + 385,067 = 1,007,871 um2, which is 1,587.35 x 634.94 um. We
rounded this up to 3,307 sites by 168 rows (1,587.36 x 635.04 um), 52.99% on
the old area. The routed figure of that outline came out over the target,
because the tree and the hold repair in the smaller core added 1,700 um2::

   utilization: 53.3% of the core less banks (limit 53.0%), 71.1% with banks
   areas: cells 331787 um2, banks 385067 um2, core 1008037 um2

Its global route also left two gcell edges over (Metal2 and Metal4 in the
centre channel, at (792, 288) um), though detailed routing finished clean. We
repeated the step from 331,787 um2, which gives 1,589.87 x 635.95 um and
rounds up to 3,313 sites by 169 rows (1,590.24 x 638.82 um). At 168 rows the
same area would need 3,317 sites for exactly 53.0%, with nothing left for the
repair to vary by, so we kept the extra row and an aspect of 2.49:1. The
second outline routed at 52.4% with no overflow. With margins the partition
is 1,599.84 x 646.38 um, and the strip shortens from 8,017.92 x 865.62 um to
7,599.36 x 827.82 um.

Fit of the banks and the centre channel
---------------------------------------

Two banks side by side take 1,405.66 um of the 1,590.24 um core, which leaves
a centre channel 184.58 um wide. The 200 signal ports sit at its two ends
between 20 um insets, on 144.58 um of each edge (132 at the north end and 68
at the south end). The two bank rows take 273.94 um of the height, and the
10 um pin strips leave the lane channel 345 um of free rows. Pass control,
lane sum, error former and update store take 74,600 um2, which is 65% of the
centre channel. The placer now puts most of them at the east end of the lane
channel, which holds no lane at three lanes, and only 10,000 um2 of them stay
in the centre channel. The tightest global-route spot is at the west edge of
that channel at 84%. The floorplan check passes on the placed partition.

The top's centre column keeps 1,200 um. Between its RAM bands and their
12 um halos it now has 1,200 x 470 um (0.56 mm2), and the routed top places
0.28 mm2 of its cells there.

The top's failure
-----------------

The top's whole sign-off with the new partition size failed one item::

   FAIL  electrical   27 of 28 items passed, 64 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   SIGNOFF FAIL gangkhar_ec (not signed off): 28 passed; failed: electrical

After placement ``core_rst_n`` drives one port buffer (``sg13g2_buf_4``). The
repair in the clock-tree stage handed three of the twelve ``RESET_B`` pins of
the reset stages (``g_reset[2].u_stage1``, for example) back to the port net
and added buffers on it, and routing kept that. The run 014 layout did not
show this. The fix we tried marks the nets of every input
port other than the clocks as do-not-touch in the clock-tree stage, just
before ``repair_design``, so that the repair can't rebuffer them. With that
change the port drives its single buffer through to the final layout, and the
top's whole sign-off passed. The change went into the top's clock-tree script
with the outline.

Results
-------

The partition flow ran in 15 s and the top's in 73 s. The whole sign-off took
493 s for the partition (DRC the longest check at 491 s), 416 s for the
failing top run and 460 s for the top with the port nets held. ``make checks``
on those layouts ended with ``own checks: 6 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Before (runs 013, 014)
     - First outline
     - Frozen outline, settings alone
     - Port nets held
   * - Partition core (um)
     - 1,694.88 x 676.62
     - 1,587.36 x 635.04
     - 1,590.24 x 638.82
     - same
   * - Partition cell area, routed
     - 330,087 um2
     - 331,787 um2
     - 330,850 um2
     - same
   * - Utilization, core less banks
     - 43.3%
     - 53.3%
     - 52.4%
     - same
   * - Utilization, sign-off (cells and banks over the core)
     - 62.4%
     - 71.1%
     - 70.5%
     - same
   * - Partition setup, slow (ns)
     - +0.435
     - +0.404 (flow)
     - +0.406
     - same
   * - Partition hold, fast (ns)
     - +0.024
     - +0.056 (flow)
     - +0.023
     - same
   * - Partition global-route overflow
     - 0
     - 2 edges
     - 0
     - same
   * - Partition DRC, LVS
     - 0, pass
     - 0 (router)
     - 0, pass
     - same
   * - Partition static IR drop, virus
     - 0.069%
     -
     - 0.066%
     - same
   * - Partition verdict
     - PASS
     - not run
     - PASS
     - same
   * - Top setup, slow (ns)
     - +0.175
     -
     - +0.670
     - +0.506
   * - Top setup, shift (ns)
     - +2.806
     -
     - +2.438
     - +2.596
   * - Top hold, fast (ns)
     - +0.118
     -
     - +0.114
     - +0.120
   * - Top global-route overflow
     - 1 edge
     -
     - 0
     - 0
   * - Top DRC, LVS
     - 0, pass
     -
     - 0, pass
     - 0, pass
   * - Top static IR drop, virus
     - 0.320%
     -
     - 0.356%
     - 0.356%
   * - Top cell area
     - 464,508 um2
     -
     - 471,327 um2
     - 470,949 um2
   * - Top verdict
     - PASS
     -
     - FAIL (port_buffers)
     - PASS

With the port nets held, the flat timing of the top with four partition
netlists gave setup +0.405 ns and hold +0.091 ns, and the IR drop of both
levels added at 1.25 times virus power was 0.51% on VDD and 0.41% on VSS
(0.44% at the top's clock buffers and SRAM pins, 0.21% at the partition
supply pins).

The sign-off runs in the table were made in the separate checkout, where the
lock check found nothing to compare against and stood as not applicable. After
the change landed, ``make signoff`` rebuilt both levels in the project's own
tree from the committed files and repeated both whole runs, with the lock
compared: both gave SIGNOFF PASS with the figures above, within the record
check's 2%. The first outline was routed but not signed off, and its figures
marked (flow) are the router's own timing.
