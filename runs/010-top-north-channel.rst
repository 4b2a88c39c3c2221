010: top global route, north channel and centre column
=======================================================

The first global route of the placed strip (16-row channels, 840 um centre
column, density 0.85, the partitions as abstracts of the placed partition)
overflowed in the whole north channel between x = 800 and 5,000 um, worst at
u_part1's pins::

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
   fill, up to 228% near (2448.0, 720.0) um.
   Metal3          216324        152231           70.37%            17 /  0 / 20609
   Metal5          302920        133066           43.93%             7 /  0 / 5923

Changing the layer adjustments moved nothing (228%, 239% and 252% for Metal3
at 0.5, 0.2 and 0.1), so the shortage is in the floorplan. Every partition
has its own ref, window, update and status bus (132 signals), so beside
u_part1 the channel carries 264 of them on Metal3 and Metal5, against about
225 horizontal tracks in 60.48 um. We raised the north channel first. At 24
to 32 rows the channel cleared, and the worst spot moved into the centre
column, at the west edge and the pin edge of ``u_corr_ram``. The nets there
were the divider's and the correlation update's: at 840 um the column holds
only 0.44 mm2 between the RAM rows for 0.43 mm2 of cells, so the placer put
solver logic above the RAM and its nets crossed the RAM on TopMetal1.

Each trial below is one floorplan, placement and global route, with Metal3
at 0.5:

.. list-table::
   :header-rows: 1

   * - North rows
     - Column (um)
     - Density
     - Overflow (edges)
     - Worst gcell
     - Placed WNS (ns)
   * - 16
     - 840
     - 0.85
     - 28,953
     - 228%
     - -0.045
   * - 24
     - 840
     - 0.85
     - 3,346
     - 130%
     - +0.283
   * - 28
     - 840
     - 0.85
     - 1,814
     - 128%
     - +0.155
   * - 32
     - 840
     - 0.85
     - 1,128
     - 120%
     - +0.051
   * - 24
     - 1,080
     - 0.70
     - 1,916
     - 105%
     - +0.141
   * - 28
     - 1,200
     - 0.70
     - 284
     - 100%
     - +0.369
   * - 32
     - 1,080
     - 0.70
     - 95
     - 98%
     - +0.400
   * - 32
     - 1,200
     - 0.70
     - 2
     - 101%
     - +0.250

We took 32 rows (120.96 um) for the north channel, a 1,200 um column and a
density of 0.7. The derivation is in ``flow/top/settings.tcl``. The strip is
now 8,017.92 x 865.62 um. After the clock tree and repair the first route
overflowed 163 edges, about 100 of them at u_part1's pins, where the channel
holds few cells. Metal3 at 0.3 instead of 0.5 (the channels keep most of it
free) left 3 edges of one track each, at the corner of the column and
u_part2 and at the pin edge of ``u_corr_ram``, and the detailed router closed
them with no violation.

The same routes showed nets that the partitions cut: repair had built buffer
trees (scan_en, test_mode, reset fan-out) whose nets joined the two channels
straight across a partition, which the abstract closes on every layer. One
such net (net918, across u_part3) routed through the abstract with 95 edges of
zero capacity. The flow now finds such nets after each repair and sends them
through the centre column with a buffer pair at its edge (17 after
placement, 2 after the tree, none after global route).

Not checked here: the detailed route of the 840 um column, which we did not
run, and the spec's figures for the strip, which still give 60 um channels
and an 840 um column.
