001: first placement of the partition
=====================================

The first full-size partition (21,118 cells, 3,217 scan flops) was placed on
the planned floorplan: a 1,694.88 x 676.62 um core, the history banks at the
north corners in R0, the coefficient banks at the south corners in MX, a
10 um placement blockage along every bank pin edge and the ports at the two
ends of the centre channel (`make partition`).

The placed design met 7.5 ns with +0.790 ns in func and capture. The worst
path runs from lane 3's sum register to the lane-sum adder in the centre
channel, a long wire, followed by the lane multipliers. A trial global route
had no overflow, and its tightest spot was the west lane channel, at 83% of
what detailed routing can fill.

Utilization was 52.5% of the core less the banks (68.5% counting them). A
scratch trial of a clock tree with setup and hold repair went to 54.1%, with
545 hold buffers and 751 clock buffers, so the outline must grow at RTL
freeze. Hold into the SRAM inputs (B_DIN) read -0.49 ns at the slow corner
already at placement, so the clock-tree stage needs hold margin and room for
delay cells along the pin edges.

Not run: clock tree, routing, fast-corner hold, IR drop.
