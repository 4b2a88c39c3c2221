014: top grid, RAM halo, GDS merge and the whole sign-off run
==============================================================

The layout of run 011 passed sign-off's timing and layout groups. Four more
changes came before the whole run: the TopMetal2 grid for the drop at the
clock buffers, the RAM halo for the last overflow, hold at the scan ports,
and the GDS merge for LVS.

Static drop
-----------

Sign-off's drop at virus power, with each partition at the 39.3 mW of its
own run, was 0.524% on VDD and 0.576% on VSS, both at clock buffers of the
north channel (clock_tap_clock_north_west_4, x = 1454 um). That is within
the top's 0.6% for a rail but over its 0.45% for clock buffers and SRAM
supply pins. The drop was nearly even along the strip, 5 to 7 mV in both
channels, so the straps that carry current from the six taps were the cause
and not the rails. Each trial below is one layout with the partitions' power
given as 39.3 mW each:

.. list-table::
   :header-rows: 1

   * - TopMetal2 width / gap (um)
     - TopMetal1 width / pitch (um)
     - VDD drop
     - VSS drop
   * - 10 / 10
     - 4 / 60
     - 0.524%
     - 0.576%
   * - 14 / 6
     - 4 / 60
     - 0.422%
     - 0.449%
   * - 10 / 10
     - 4 / 30
     - 0.471%
     - 0.510%
   * - 14 / 6
     - 6 / 60
     - 0.379%
     - 0.426%
   * - 16 / 6
     - 4 / 30
     - 0.326%
     - 0.286%

We took 16 um straps with 6 um gaps and TopMetal1 every 30 um. The TM2.bR
check reads 6.00 um for the closest facing pair. Setup at the slow corner
stayed within 0.1 ns.

Overflow and hold
-----------------

The two gcell edges left at global route lay under ``u_corr_ram``'s pins
(capacity 1 and 4, one track over each). A 12 um halo instead of 8 cleared
them. On the next partition the repaired route had one edge over by one
track in the solver (capacity 16, usage 17), which detailed routing closed.

Sign-off read the worst hold at 0.025 ns, in shift at the fast corner, on
scan_in[16] into the first flop of its chain. The flow mode false-pathed
the scan ports, so its hold repair never saw that path. The flow mode now
drops only their setup, and routed hold is repaired to 0.08 ns. Sign-off's
worst hold then read 0.118 ns.

LVS
---

The first LVS of the merged GDS stopped inside sign-off::

   AttributeError("'NoneType' object has no attribute 'begin_shapes_rec'")

The partition's GDS carries its own copies of the kit's cells, and the merge
had joined them with the top's cells of the same name, so the top's cells
sat below the black box that LVS takes out. The merge now renames every cell
of the partition's GDS below its top cell. LVS then compared every pin and
port, and failed only on::

   fail gds/macros: 1 macros differ from their own GDS files: ec_partition

since the partition's GDS had been written again after the top's merge. The
top was then rebuilt on that GDS.

Antennas
--------

Besides check_antennas, which reads no antenna values inside the partition,
we ran the kit's antenna deck with the diodes of the partition edges counted
and the higher-metal driver credit left out, on the GDS before the last
rebuild. It found no marker in any of its 31 rules (14 minutes on 4 threads).

Whole run
---------

The whole run came after the partition's own whole run had passed on the
same GDS, and it took 13 minutes::

   PASS  drc          3 of 3 items passed, 446 s
   PASS  lvs          11 of 11 items passed, 450 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and capture, slow
     - +0.175 ns
   * - Setup slack, shift, slow
     - +2.806 ns
   * - Hold slack, every mode, fast
     - +0.118 ns
   * - Static drop at virus power, VDD and VSS
     - 0.320% and 0.286%, worst at a clock buffer (clock_split9746)
   * - Power at virus workload (partitions at 35.92 mW each)
     - 182.5 mW
   * - Clock latency, skew, port skew, slew at typical
     - 2.47 ns, 0.30 ns, 0.095 ns, 54 ps
   * - Router violations, DRC markers, LVS faults
     - 0, 0 (590 rules), 0
   * - Placed cells and cell area
     - 29,469 and 464,508 um2 (75.4% with the macros)

The drop at clock buffers and SRAM supply pins is not a separate figure of
sign-off. The worst drop of both rails is at a clock buffer, so the top's
0.45% for those pins holds too.

The project's own checks passed on this layout. Flat timing across both
levels read +0.175 ns setup and +0.087 ns hold, and the drop at 1.25 times
virus power, both levels added, was 0.47% (VDD) and 0.44% (VSS) on a rail and
0.39% at the top's clock and SRAM pins.

A separate run of the kit's extra DRC rules on the same GDS had finished
four of its six decks after 80 minutes, with no marker (extra1, extra2, extra4
and extra5). The other two were still running and were stopped. Not checked:
those two decks, and the density rules.
