028: release 1.8, both levels filled and the strip held to the kit's density rules
==================================================================================

Release 1.8 adds fill to the GDS of both levels after streaming and holds
the strip to the kit's density rules, global and in 800 um windows, so that
it can go into the chip as a hard block. The databases, netlists, cells and
routed wires are release 1.7's. Timing, power and drop are measured again
with the fill, the hand-off views are written from an extraction that sees
it, and the metal-only edit stage fills again after its edit.

Release state
-------------

A fresh clone of commit b037fd9 with an empty build folder built both
levels to their filled GDS in 253 s and ran ``make signoff`` in 54 min 51 s
and ``make signoff-fast`` beside it in 52 min 25 s (each with a sign-off
lock of its own, on a machine that also ran other jobs). Both ended with
exit 0:

.. code-block:: text

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
   fill rc: 0 figures miss, tables in build/fill_rc/table.fill.md
   own checks: 10 passed, 0 failed
   SIGNOFF PASS ec_partition_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   fill rc: 0 figures miss, tables in build/fill_rc_150/table_150.fill.md
   own checks: 9 passed, 0 failed

The top's DRC ran the kit's density deck at both grades and passed. The
traffic runs passed their goals, the register classes hold both fast
windows, and all 20 bad inputs failed as they must, two of them new
(``fill-bands-fails`` and ``fill-rc-fails``). The clone's DEFs and
netlists of both levels have release 1.7's sha256 (as built from 5058a0d),
and its filled GDS equal the project tree's byte for byte:

.. code-block:: text

   1085dd340aa04cad...  partition/final.def     847bc0ac4ec9e3f4...  partition/final.v
   d126bf8f3d940268...  top/final.def           a41cdfa0ed25a27f...  top/final.v
   102134980f6a6800...  partition/final.gds     83bd793ccfd6a325...  top/final.gds

Commit 0527a99, which adds only a note to ``eco/README.rst`` and leaves
every build input as it was, was pulled into the clone while ``make
signoff`` ran. In the same clone ``signoff run --release`` then gave
SIGNOFF PASS for all four configurations (ec_partition and
ec_partition_150 29 passed, gangkhar_ec and gangkhar_ec_150 30 passed, the
record check passing on runs/signoff.csv). ``make handoff`` and ``make
handoff-check`` passed, 72 of 72 read back against sign-off's timing of the
filled copies, and the four bad inputs of the hand-off failed as they must.
``make cases-check`` wrote 18 standard and 44 fast case files, all equal.
``make eco-trial`` and ``make GRADE=fast eco-trial`` passed, and ``make
eco-antenna-trial``, ``make eco-base-layers-fails`` and ``make
eco-edit-fails`` did as they must. ``.ci/run`` on another clone (of
f659ae5, which adds documents and the fill picture's target) with an empty
HOME gave 16 passed and 0 failed in 523 s.

In the project's tree, with the lock, the four configurations gave SIGNOFF
PASS (ec_partition and ec_partition_150 30 passed, gangkhar_ec and
gangkhar_ec_150 31 passed). ``signoff/pending`` is empty, and
runs/signoff.csv is unchanged from release 1.7, since the databases are.

Release 1.7's unfilled strip
----------------------------

Sign-off's DRC with the kit's density deck, now locked for both top
configurations, failed on the unfilled strip of release 1.7 in 1,206 s, on
12 rules:

.. code-block:: text

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
   fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M2Fil.h: 36 of '5.18. M2Fil.h: ...'   (and M3Fil.h, M4Fil.h, M5Fil.h, 36 each)
   fail rule/M2.j .. M5.j, TM1.c: global Metal2 to Metal5 and TopMetal1 density

They stood in ``signoff/pending`` with their figures until the fill closed
them. The kit's deck alone, on one thread, took 1 min 27 s on the partition
and 17 min 52 s on the strip, most of it in the window rules.

Fill
----

The kit's fill scripts fill only inside a seal ring and fill TopMetal1 and
TopMetal2 together (DR-73), so ``flow/fill/fill.py`` is our own, on the
kit's rule values, with its settings in ``flow/fill/settings.toml``. The
specification's fill section derives the shapes, pitches, bands and
keep-outs. Each layer is filled in tiles on four threads. Metal1, Metal5 and
TopMetal1 take boxes on grids, larger first. Metal2 to Metal4 and Activ are
cut as slabs from the free area, because their free space lies in strips
between the wires that are narrower than a grid box: boxes on grids reached
only 26 to 30% on Metal2 and Metal3, slabs 38 to 44%. GatPoly gets no fill,
since the cells give 21.4% and 23.1% against 15%, and its room serves Activ.
The same input gives the same GDS byte for byte.

.. list-table:: Densities from the kit's deck, release 1.7 unfilled and release 1.8 filled
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Layer
     - Rule
     - Partition
     - Strip
     - Fill shapes, partition and top
   * - Activ
     - 35 to 55%
     - 36.1 (no fill)
     - 34.0 to 35.9
     - none, 5,379
   * - GatPoly
     - 15% or more
     - 21.4 (no fill)
     - 23.1 (no fill)
     - none
   * - Metal1
     - 35 to 60%
     - 30.4 to 41.0
     - 26.5 to 44.1
     - 13,371, 70,785
   * - Metal2
     - 35 to 60%
     - 19.5 to 38.2
     - 14.7 to 44.0
     - 16,973, 59,953
   * - Metal3
     - 35 to 60%
     - 22.7 to 41.2
     - 19.6 to 42.5
     - 15,555, 41,549
   * - Metal4
     - 35 to 60%
     - 19.6 to 46.2
     - 15.0 to 47.9
     - 17,379, 58,284
   * - Metal5
     - 35 to 60%
     - 12.9 to 48.5
     - 17.0 to 45.6
     - 37,750, 50,893
   * - TopMetal1
     - 25 to 70%
     - 5.7 to 36.9
     - 12.8 to 40.1
     - 3,814, 8,631
   * - TopMetal2
     - 25 to 70%
     - 0
     - 69.5 (no fill)
     - none

The strip needed 0.07 mm2 more Activ for 35%. Its fill adds 0.123 mm2, 1.75
times that, for 35.9%, and that is all the room outside the cells, the
partitions' 1.5 um Activ keep-out and the RAMs' keep-outs. The strip passes
every global and window rule of the deck. The partition alone breaks only
TM2.c, since its TopMetal2 is the top's.

The first sign-off DRC of the filled partition failed on M2Fil.a1 to
M4Fil.a1 (328, 227 and 38 shapes under 1.0 um), M2Fil.b to M4Fil.b (71, 50
and 18 spaces under 0.42 um) and off-grid fill on Metal2 to Metal4 (1,999,
1,857 and 2,421). The tiles' margins were off the 5 nm grid, and opening a
slab with square corners left diagonal necks that the width and space
checks flag. The margins are now on the grid, slabs with a width or space
fault are dropped, and the script stops on any vertex off the grid. The next
DRC passed.

In the fresh clone's ``make signoff`` and ``make signoff-fast``, each
check's time is counted from the start of its sign-off run, with other runs
beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - DRC
     - of which density
     - LVS
   * - ec_partition, ec_partition_150
     - 530 s, 638 s
     - (not run at the partition)
     - 196 s, 316 s
   * - gangkhar_ec, gangkhar_ec_150
     - 1,242 s, 1,034 s
     - 749 s, 641 s (one thread)
     - 669 s, 562 s

No run needed ``patience``.

Bands and the band check
------------------------

``make fill-bands`` reads every fill shape of both levels' GDS against each
partition outline and the strip's own, from the DEFs' placements:

.. code-block:: text

   bands: Metal2      127845 shapes, band 0.50 um, smallest distance 0.500 um (u_part0, ...)  ok
   bands: Metal5      201893 shapes, band 0.50 um, smallest distance 0.580 um (u_part0, ...)  ok
   bands: TopMetal1    23887 shapes, band 2.00 um, smallest distance 2.340 um (u_part0, ...)  ok
   bands: passed on build/top/final.gds

``make fill-bands-fails`` moves one Metal3 shape 0.2 um from the outline,
and gives a GDS without fill, and the check fails on both (DR-69).

Extraction and fill
-------------------

Sign-off extracts from the DEF. To find out whether it sees fill placed in
the database, 13,334 rectangles on Metal2 and Metal3 went into a copy of the
partition's DEF twice. As a ``FILLS`` section they changed nothing: the sum
of the slow SPEF's net totals stayed at 112.038 pF and setup at
+1.2842 ns. As wires of VSS they gave 112.272 pF and +1.2830 ns. Fill placed
in the database as fill is therefore not seen, so the fill stays in the GDS
and timing, power and drop with fill are measured on copies. On VSS the
floating shapes fail the grid's connectivity check before sign-off's drop
analysis, so the copies put every metal fill shape on a ground net of its
own (``FILL``), which the extraction treats like VSS (117.626 pF at typical
both ways on a stand-in fill). A special net of use SIGNAL was not seen.
Each copy is read back and compared with the fill GDS layer by layer (no
area apart on 140,029 partition and 394,212 top boxes).

Copies without fill give sign-off's own figures exactly, at both levels and
both grades, for slack, power, drop, the own flat timing and drop checks and
every path class.

Timing and power with fill
--------------------------

``make fill-rc`` and ``make GRADE=fast fill-rc``, each about 14 minutes:

.. list-table:: Before fill (sign-off) and with fill (filled copies)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 133.33 MHz
     - with fill
     - 150 MHz
     - with fill
   * - Partition setup, func and capture (ns)
     - +1.284
     - +1.179
     - +0.450
     - +0.345
   * - Top setup (ns)
     - +1.325
     - +1.289
     - +0.491
     - +0.455
   * - Flat setup (ns)
     - +1.284
     - +1.179
     - +0.450
     - +0.345
   * - Hold, partition, top, flat (ns)
     - +0.079, +0.128, +0.104
     - +0.077, +0.131, +0.106
     - same
     - same
   * - Partition virus standard cells (mW, goal 24.080 at 133.33 MHz)
     - 23.616
     - 23.984
     - 26.570
     - 26.985
   * - Top virus standard cells (mW, goal 30.716)
     - 14.024
     - 14.260
     - 15.772
     - 16.038
   * - Strip virus power (mW, 259.371)
     - 206.244
     - 207.967
     - 232.039
     - 233.977
   * - Partition and top traffic standard cells (mW)
     - 19.024, 13.364
     - 19.328, 13.591
     - 21.403, 15.030
     - 21.746, 15.285
   * - Strip traffic power (mW, 202.260)
     - 153.018
     - 154.473
     - 172.153
     - 173.790
   * - Drop sums at 1.25 times virus, VDD and VSS (2%)
     - 0.42, 0.37%
     - 0.43, 0.37%
     - 0.47, 0.41%
     - 0.48, 0.42%
   * - Top at the partition pins (0.45%)
     - 0.26, 0.22%
     - 0.26, 0.22%
     - 0.29, 0.25%
     - 0.30, 0.25%
   * - Wire capacitance at slow, partition and top (pF)
     - 125.48, 560.20
     - 141.20, 601.37
     -
     -

The fast grade's configurations carry no power goals, so their power is
reported and not judged. Of the partition's 0.368 mW, 0.138 mW is in the
clock tree (3.925 to 4.063 mW). The tightest figure is the partition's virus
standard cells at 133.33 MHz, with 0.096 mW left under the goal, so no
keep-out was widened (DR-70). ``make fill-rc-fails`` sets the filled
partition's func setup 1 ps under the margin and fails:

.. code-block:: text

   FAIL fill rc: partition setup func slow: 0.2490, under +0.25

.. list-table:: Worst setup by path class at 6.666 ns, slow corner, func (capture the same)
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Level
     - Class
     - Before (ns)
     - With fill (ns)
     - Loss (ps)
   * - partition
     - error former (worst)
     - +0.450
     - +0.345
     - 105
   * - partition
     - lane update stages
     - +0.480
     - +0.430
     - 50
   * - partition
     - accumulator
     - +0.547
     - +0.466
     - 81
   * - partition
     - lane sum
     - +0.699
     - +0.598
     - 100
   * - partition
     - pass control
     - +1.479
     - +1.227
     - 252
   * - partition
     - update store
     - +1.916
     - +1.675
     - 240
   * - top
     - solver (worst)
     - +0.491
     - +0.455
     - 36
   * - top
     - RAM inputs
     - +0.780
     - +0.619
     - 162
   * - top
     - bus stages
     - +1.204
     - +0.964
     - 240
   * - flat
     - top: bus stages
     - +1.205
     - +0.840
     - 364
   * - flat
     - partition: reset
     - +2.250
     - +1.906
     - 344

At 7.5 ns every class loses the same number of picoseconds, since the
period moves only the required time. The largest losses fall on long wires
with slack to spare: the bus stages
across the strip, the partition's pass control and update store. The worst
classes lose about 100 ps, and none comes near the margin.

Sign-off's placement check fails on the filled partition copies, because it
takes Metal1 fill wires over the rows as blockages. The fill touches no
drawn Metal1, and ``make fill-rc`` reads only the slack, power, drop and
goals of those runs.

Hand-off views with fill
------------------------

The hand-off now runs the flow's own extraction on the filled copies and
writes the SPEF, both levels' Liberty and the SDC from it. Written from the
unfilled SPEF, the partition's Liberty equals the top's abstract byte for
byte, so fill is the only difference between what the top's sign-off reads
and what is handed off. Fill moves the clock insertion by far more than the
5 ps that a view may be optimistic by (DR-71), at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pins
     - Without fill (ns)
     - With fill (ns)
     - Change (ps)
   * - strip ``core_clk``, top registers
     - 2.457 to 2.803
     - 2.486 to 2.890
     - +29, +87
   * - strip ``core_clk``, partition clock pins
     - 1.193 to 1.280
     - 1.229 to 1.316
     - +36, +36
   * - strip ``reg_clk``, registers
     - 1.230 to 2.053
     - 1.330 to 2.187
     - +100, +134
   * - partition ``core_clk``, registers (own tree)
     - 1.260 to 1.521
     - 1.346 to 1.609
     - +86, +88

The partition's port arcs change by up to 206 ps (clock to output, slow) and
101 ps (setup). ``make handoff-check`` reads the views back against
sign-off's slack on the filled copies at both grades: the partition within
1.6 ps and the strip within 0.2 ps, the partition's arcs within 1.3 ps, and
the strip's arcs at most 11.3 ps pessimistic and 1.9 ps optimistic.
``handoff-unfilled-fails`` holds views written without fill to the filled
arcs and fails at both levels (partition -204.1 ps at ``scan_out[3]``, strip
-659.7 ps at ``scan_out[15]``), and ``handoff-fill-fails`` holds each
level's GDS before fill to its fill and fails.

The SDC now comes at both periods, ``LEVEL_MODE_CORNER.sdc`` at 7.5 ns and
``LEVEL_150_MODE_CORNER.sdc`` at 6.666 ns. The strip's fast files differ
only in the period, the scan and test ports' half-period budgets outside
shift and the ``set_max_delay`` of the resets and register-port crossings.
Both Liberty views are written at 6.666 ns. Written again at 7.5 ns they
differ in at most one of about 54,000 numbers, by 0.01 ps, so each serves
both grades.

Metal-only edits after fill
---------------------------

The edit stage (``eco/metal_edit.tcl``) is unchanged. After it, each edited
level is streamed to ``unfilled.gds`` and filled again with the released
``fill.gds`` carried over for Activ and GatPoly, so only the metal fill is
made again around the new wires. The top is merged with the released
partition's filled GDS first.

Sign-off's frozen check compares databases, and its DRC holds the GDS to the
database, so neither sees a changed Activ fill (DR-72). ``eco/base_layers.py``
compares every layer and datatype outside Metal1 to TopMetal2 and their
vias, fill included, flat in 400 um tiles, between the edited and the
released GDS: Activ, GatPoly, Cont, pSD, NWell, the recognition layers,
cell texts and boundaries, and at the top Activ fill (1/22). It takes 35 s
at the partition and 150 s at the top on an idle machine. ``make
eco-base-layers-fails`` moves the top's lowest Activ fill square 0.5 um
east, and the check fails on 1/22 alone:

.. code-block:: text

   base layers: changed 1/22 Activ.filler: 2 shapes differ, 0 texts near (3.250, 56.740) um

In the fresh clone ``make eco-trial`` (38 min) and ``make GRADE=fast
eco-trial`` (47 min) passed at both levels. Each edited level was filled
again with the released Activ fill carried over, its base layers equal the
release's (10 layer and datatype pairs at the partition, 11 at the top with
the Activ fill), and frozen, routing, antenna, DRC (at the top with the
density rules), LVS, equivalence and slack passed with the grade's
configuration, and slack with the other's. Timed with its fill like the
release, the edited partition has +1.179 ns and +0.345 ns of setup and
+0.077 ns of hold, and the edited top +1.289 ns, +0.455 ns and +0.131 ns,
the release's figures with fill.

The edit's antenna cure had never met a real fault. The new trial
``eco/trial_antenna.tcl`` joins ``spare_g29_inv0``'s input to ``net3535``,
whose driver stands 518 um south in the channel. The router takes the new
branch on one Metal4 run that reaches the driver only through Metal5, so at
Metal4 the gate sees the run without the driver's diffusion:

.. code-block:: text

   eco: 1 antenna violations on 1 nets after route 0
     (report: spare_g29_inv0/A, Metal4, cumulative area ratio 431.16, required 200.00, VIOLATED)
   eco: diode spare_g29_diode0 on net3535, 13.9 um from spare_g29_inv0
   eco: no antenna violation after route 1

In the fresh clone ``make eco-antenna-trial`` (25 min) found this fault
after the first route, wired the diode and routed clean, and the edited,
filled top passed the base-layer check and sign-off's antenna, DRC with the
density rules, LVS, frozen, routing, equivalence and slack.

Finding the fault took three tries. Six spare inverters joined to drivers
400 to 1,300 um away broke no rule, because the router lifts long runs to
the highest layer used, where the driver's diffusion joins too. Holding the
routing layers to Metal2 to Metal4 in the edit script reported 233
violations on untouched nets. Forty-nine spare inverters joined to random
far drivers gave seven violations, and the trial takes the largest. In that
run the cure once picked ``reg_addr[4]``, a net held with dont_touch, and
the stage stopped with ODB-0373 in place of wiring the diode. That weakness
of the stage stays open.

What failed, and what was not checked
-------------------------------------

- The first fill broke the fill width, space and grid rules on Metal2 to
  Metal4 (above), and was mended before any release run.
- Putting the fill on VSS in the copies made sign-off's drop check stop on
  the grid's connectivity, so the copies use a ground net of their own.
- Sign-off's placement check fails on the filled copies, because it reads
  Metal1 fill over the rows as blockages; ``make fill-rc`` reads only the
  slack, power, drop and goals of those runs.
- Release 1.7's traffic runs in an old build folder no longer matched the
  layouts, so the figures before fill for traffic come from the unfilled
  copies' own traffic runs, which equal sign-off's.
- The antenna cure of the edit stage stopped with ODB-0373 when it chose a
  net held with dont_touch (``reg_addr[4]``) in a scratch edit. The stage is
  unchanged and this stays open.
- Timing and power with fill rest on grounded fill, a bound. Floating fill
  is not modelled.
- The top's sign-off reads the partition's views without fill, which are
  optimistic across the partition pins by up to 206 ps. The flat run with
  fill covers those paths.
- A stricter copy of the kit's antenna deck, which does not count a driver
  that only a higher metal joins, ran once by hand on the filled strip's
  GDS: no marker, 12 min. It is not part of the flow.
- The kit's extra DRC rules ran once on the filled release top
  (``make signoff-top-extra``): 921 rules (292 extra, 592 main and the 37 of
  the density deck), no marker, 2,665 s, with the partitions as black boxes
  that their own sign-off checked.
- GatPoly gets no fill, and the strip's Activ stands 0.9 points above its
  minimum with all the free room used.
