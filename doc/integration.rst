=======================
Gangkhar-EC integration
=======================

Gangkhar-EC is a strip of 7,599.36 x 827.82 um placed between the transmit
precoders to the north and the receive path to the south. The sample ports
sit near the middle of the long edges, the register port and the test pins at
the west end, and the supply taps on TopMetal2 along the centerline. This page
collects what the chip needs to place, connect, time, power and test the
strip. Port lists, the register map and the exact transfer rules are in the
interface specification, and the design itself in the specification.

Release 1.9
===========

Release 1.9 mends the register port after a register reset. A RAM_DATA0
read that still waits for the correlation RAM when ``reg_rst_n`` is pulsed
is now abandoned at once, so the first access after the release is
performed with its own address and data, as the interface specification's
reset table gives. Release 1.8 could acknowledge that access with the
fetched word and never perform it. The ports, the register map, the ID
(0xEC04), every port edge outside that case, the partition and its views
are release 1.8's. The top is rebuilt from synthesis on. For the chip:

- The strip's views are new: GDS, LEF, Liberty, netlists, SPEF, SDC, the
  spare-cell list and the virus IR maps (run 029). The outline, the pins,
  the supply taps and the fill rules at the outline are unchanged.
- With fill, setup closes at the slow corner with +0.426 ns in the top at
  6.666 ns and +1.260 ns at 7.5 ns, and the partition and the flat strip
  keep +0.345 ns and +1.179 ns. Hold closes with +0.129 ns in the top.
- The strip takes 207.7 mW in the virus and 154.2 mW in traffic at
  133.33 MHz with fill, and 233.7 and 173.5 mW at 150 MHz. The drop at
  1.25 times virus power is release 1.8's (see Supply).
- A driver that repeats a RAM read after a register reset writes RAM_ADDR
  and reads RAM_DATA0 again. A RAM_DATA0 read cut by the reset may have
  loaded RAM_DATA1 to RAM_DATA3 or not.

Release 1.8
===========

Release 1.8 fills both levels. The strip goes into the chip as a hard block
that carries its own metal and Activ fill and meets the kit's density rules,
global and in every 800 um window, so the chip's fill must keep out of the
strip's outline. The RTL, the netlists, the cells, the routed wires, the
outline, the pins and the supply taps are release 1.7's, and so is the GDS
once its fill datatype (22) is taken out. For the chip:

- The GDS of both levels is new and filled (see Fill). Every other view is
  written again from an extraction that sees the fill: SPEF, Liberty and
  SDC. A view written without fill would be optimistic by 10 to 134 ps on
  the clock insertion alone (run 028).
- The SDC now comes for both grades, ``LEVEL_MODE_CORNER.sdc`` at 7.5 ns
  and ``LEVEL_150_MODE_CORNER.sdc`` at 6.666 ns. Each level's Liberty is
  written at 6.666 ns and serves both grades, since written at 7.5 ns it
  differs in at most one table entry, by 0.01 ps.
- With fill, setup closes at the slow corner with +0.345 ns in the partition,
  +0.455 ns in the top and +0.345 ns flat at 6.666 ns, and +1.179 ns,
  +1.289 ns and +1.179 ns at 7.5 ns. Hold closes with +0.077 ns, +0.131 ns
  and +0.106 ns at the fast corner.
- The strip takes 208.0 mW in the virus and 154.5 mW in traffic at
  133.33 MHz with fill (206.2 and 153.0 mW without), and 234.0 and 173.8 mW
  at 150 MHz. At 1.25 times virus power it takes 0.43% of VDD and 0.37% of
  VSS at 133.33 MHz and 0.48% and 0.42% at 150 MHz (see Supply).
- The clock arrives later with fill. At the slow corner the strip's
  ``core_clk`` reaches the top's registers at 2.486 to 2.890 ns (2.457 to
  2.803 ns without fill) and the partition pins at 1.229 to 1.316 ns, and
  ``reg_clk`` reaches its registers at 1.330 to 2.187 ns (see Clocks).

Release 1.7
===========

Release 1.7 adds the fast grade. ``core_clk`` may run at 133.33 MHz (the
standard grade) or at 150 MHz (6.666 ns, the fast grade, for lines at
585.9 kBd), with the same layouts, views, outline, pins, supply taps and
port budgets in nanoseconds. ``reg_clk`` and scan shift stay at 25 MHz, and
capture runs at the functional rate. Both levels were rebuilt for 6.666 ns
and pass sign-off at both grades with nothing pending (run 027). The
function, the ports, the register map, the ID (0xEC04), the latency of 7
cycles and every SRAM access edge are release 1.6's. For the chip:

- The views are new at both levels: GDS, LEF, Liberty, netlists, SPEF, SDC,
  the spare-cell lists and the virus IR maps. The SDC is written at the
  standard grade's period. At the fast grade the chip's constraints take
  ``core_clk`` at 6.666 ns with the same port budgets in nanoseconds.
- Setup closes at the slow corner with +0.450 ns in the partition and
  +0.491 ns in the top at 6.666 ns, and +1.284 ns and +1.325 ns at 7.5 ns.
  Hold closes with +0.079 ns and +0.128 ns at the fast corner.
- A register write raised after ``core_clk`` edge ``E`` is performed at
  ``E+12`` to ``E+18`` at 150 MHz, against ``E+11`` to ``E+16`` at
  133.33 MHz, as the interface specification gives.
- The strip takes 206.2 mW in the virus and 153.0 mW in traffic at
  133.33 MHz (204.6 and 151.7 mW in release 1.6), and 232.0 mW and
  172.2 mW at 150 MHz. At 1.25 times virus power it takes 0.42% of
  VDD and 0.37% of VSS at 133.33 MHz and 0.47% and 0.41% at 150 MHz (see Supply).
- The rebuilt strip keeps release 1.2's spare cells (245 gates, 16 flops
  and their ties) and adds two spare antenna diodes to each of its 35
  spare groups, 70 in all, so that a metal-only fix can cure an antenna
  violation without a new cell. A partition's spares stay 84 gates and 4
  flops. The spare-cell view lists the diodes with the other spares.

Release 1.6
===========

Release 1.6 rebuilds the partition from its RTL with tap lanes that take
less power, and rebuilds the top on the new partition views. The top's RTL
is unchanged. The function, the ports, the register map, the ID (0xEC04),
the latency of 7 cycles, the outline, the pins and the supply taps are
release 1.5's. Every SRAM sees the same accesses on the same edges. For the
chip:

- The views are new at both levels: GDS, LEF, Liberty, netlists, SPEF, SDC,
  the spare-cell lists and the virus IR maps, all from run 025. The
  strip's Liberty carries the timing of the rebuilt levels.
- The strip takes 204.6 mW in the virus and 151.7 mW in traffic, against
  210.4 and 153.7 mW in release 1.5 (see Power). A partition takes 46.6 mW
  in the virus (47.9 mW).
- At 1.25 times virus power the strip takes 0.42% of VDD and 0.36% of VSS
  from its taps to its worst cell (0.44% and 0.40% in release 1.5), so the
  chip's grid may take a little more (see Supply).
- Setup closes with +0.439 ns in the partition, +0.528 ns in the top and
  +0.439 ns flat at the slow corner in func and capture, and hold with
  +0.093 ns, +0.123 ns and +0.097 ns at the fast corner. Shift closes.
- A partition's four scan chains now hold 676 flops each, where release
  1.5 had 690, 690, 690 and 689 (see Test).
- Both levels pass sign-off, with every power goal met and nothing pending.

Release 1.5
===========

Release 1.5 changes no cell, wire or netlist, so the layouts, the views, the
function, the ports, the register map and the ID (0xEC04) are release 1.4's.
It corrects what the power and drop figures are measured on. The virus and
traffic runs were too short for every tap to fill with data, and lanes 1
and 2 of each partition carried almost none, so release 1.4's figures for the
supply grid and the power budget were low. Both runs now last 130 samples
a line, and power is counted over the last 32, when every tap and every term
of the solver holds data. For the chip:

- Its power figures are from run 024. The strip takes 210.4 mW in the
  virus and 153.7 mW in traffic, where release 1.4 gave 134.5 and 92.8 mW.
- The drop figures come from the same runs. At 1.25 times virus power the
  strip itself takes 0.44% of VDD and 0.40% of VSS.
- The virus IR maps are drawn again from these runs. Every other view is
  unchanged.
- The partition's virus standard-cell power is 19.9% below release 1.3's,
  0.038 mW short of the 20% target, so neither level of release 1.5 is
  signed off. This changes none of the figures that the chip uses.

Release 1.4
===========

Release 1.4 rebuilds both levels with clock gates. On the short workloads of
the time the strip took 27% less power in the virus and 35% less in traffic,
and over release 1.5's steady windows it takes 18.9% and 24.0% less. The
function, the ports, the register map and the ID (0xEC04) are release 1.3's,
and so are the outline, the pins and the supply taps. For the chip:

- The views are new at both levels: GDS, LEF, Liberty, netlists and SPEF.
  The strip's Liberty carries the new clock insertion delay (see Clocks).
- ``scan_en`` now also reaches the test enable of every clock gate. It must
  be high for the whole of shift, as before, and low in functional mode.
- Between cancelled samples ``can_line`` and ``can_data`` hold the last
  sample (see Power).
- Run 023 gave release 1.4's first power figures, which release 1.5
  replaces.

Release 1.3
===========

Release 1.3 adds a hold of every line in one register write. It is made in
metal alone on release 1.2's routed top, with the spare cells that release
1.2 placed, and the partition is release 1.2's. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.3 against release 1.2
   * - ID
     - 0xEC04 (0xEC03 in release 1.2, 0xEC02 in release 1.1, 0xEC01 in
       release 1.0)
   * - Register map
     - ADAPT_HOLD_ALL is new at 0x05 (read and write, 0 after a core reset,
       kept through ``reg_rst_n`` alone). Bit 0 holds every line, and bits
       15:1 read 0 and ignore writes. Every other register is unchanged
   * - Adaptation hold
     - a sample is held when its line's bit in ADAPT_HOLD0 or ADAPT_HOLD1 is
       1 or ADAPT_HOLD_ALL[0] is 1. Both are read at the same edge, so the
       write rule of the hold is unchanged, and a held sample behaves as in
       release 1.2
   * - Strip layout
     - release 1.2's top with connections changed in metal and vias: one
       spare flop and 20 spare gates now carry ADAPT_HOLD_ALL. No cell was
       added, removed, moved or resized, fill included
   * - Partition
     - unchanged: its netlist, routed DEF, GDS, abstract and timing views
       are release 1.2's
   * - Pins, outline, supply taps
     - unchanged: the same 152 pins of the strip and the same partition
       pins at the same places, the same 7,599.36 x 827.82 um outline, the
       same twelve TopMetal2 taps
   * - Port budgets, latency, clocks
     - unchanged budgets, still 7 cycles from ``rx`` to ``can``, and the same
       clock ports
   * - Views
     - the strip's views (GDS, netlists, abstract, parasitics, constraints,
       timing views and spare view) are written again from the edited top.
       The strip's Liberty arcs come from its edited timing, and the
       partition's views are release 1.2's. The spare view marks the used
       spares

To freeze the whole node in one write, write 1 to ADAPT_HOLD_ALL. Every
sample whose ``R+5`` comes after the write is held, so one sample divides
all 32 lines. Release 1.2 needed two writes for this, to ADAPT_HOLD0 and
ADAPT_HOLD1, about 48 ``core_clk`` cycles apart. Each line's coefficients
then change at most once more, and 200 ``core_clk`` cycles after ``reg_ack``
the whole node is parked while its references keep to the schedule, as for
one line below (`Register port for software`_). Write 0 to release it, and
each line follows its own bit in ADAPT_HOLD0 and ADAPT_HOLD1 again. Those
registers keep their contents while ADAPT_HOLD_ALL is 1. ADAPT_HOLD_ALL is 0
after a core reset, so it is written again with the rest of the
configuration.

Run 021 in the run records has the figures of the edited strip:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.3
   * - Spare gates used and left
     - 20 used (5 NAND2, 4 NOR2, 3 AOI21, 4 INV, 3 MUX2, 1 BUF), 225 left
   * - Spare flops used and left
     - 1 used (``spare_f13``, ADAPT_HOLD_ALL), 15 left
   * - Setup and hold of the new paths, slow and fast corners
     - setup +2.465 ns or more at the slow corner, hold +0.314 ns or more at
       the fast corner
   * - Worst setup and hold of the strip, every mode
     - setup +0.771 ns (func and capture) and +1.906 ns (shift) at the slow
       corner, hold +0.122 ns at the fast corner
   * - Static IR drop of VDD and VSS at 1.25 times virus power
     - 0.51% and 0.44%, both levels added (as in release 1.2)
   * - Virus power of the strip
     - 185.0 mW at the typical corner (as in release 1.2)

Release 1.2
===========

Release 1.2 rebuilds both levels from the RTL with spare cells in each, as
the base for later metal-only fixes, and mends how the solver reads its
settings. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.2 against release 1.1
   * - ID
     - 0xEC03 (0xEC02 in release 1.1, 0xEC01 in release 1.0)
   * - Settings writes
     - CONTROL, BOUND_FIXED, NOISE_CFG and DELTA_CFG are taken once per error
       message, at its start, so a write never splits a message. In release
       1.1 a DELTA_CFG write could give one message a step from the old
       ``d`` in one term and the new ``d`` in the other.
   * - Register map
     - unchanged, with release 1.1's ADAPT_HOLD0 and ADAPT_HOLD1
   * - Spare cells
     - 84 gates and 4 flops in each partition, 245 gates and 16 flops in the
       strip, named ``spare_*``, with the view ``LEVEL_spares.csv`` (below)
   * - Views
     - every view of both levels is new, from the rebuilt layouts
   * - Pins, outline, supply taps
     - unchanged: the same 152 pins of the strip and the same partition
       pins at the same places, the same 7,599.36 x 827.82 um outline, the
       same twelve TopMetal2 taps
   * - Port budgets, latency, clocks
     - unchanged budgets, still 7 cycles from ``rx`` to ``can``, and the same
       clock ports

Release 1.1 added the per-line adaptation hold (ADAPT_HOLD0 and ADAPT_HOLD1)
as an ECO on the routed release 1.0 top. Release 1.2 holds it in the RTL.

Views
=====

``make handoff`` builds every view of both levels from the committed files,
under ``build/handoff/gangkhar_ec`` and ``build/handoff/ec_partition``, and
``make handoff-check`` reads each one back. Release 1.2's views come from
run 020 in the run records. From release 1.3 the strip's views come from its
edited top (run 021), and the partition's stay release 1.2's. Release 1.4's
views come from run 023, and release 1.5 changes only the IR maps, which
come from its release runs (run 024). Release 1.6's views of both levels
come from run 025. Release 1.8's views of both levels come from run 028,
and release 1.9's from run 029, the partition's unchanged. They are written
from an extraction of each level's DEF with its metal fill added as
grounded wires, because the database holds no fill.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - Files (``LEVEL`` is gangkhar_ec or ec_partition)
     - How it is read back
   * - Layout
     - ``LEVEL.gds``, filled
     - the same file as the one that sign-off's DRC, LVS and (at the top)
       density passed, its fill equal shape for shape to what the level's
       fill stage wrote, and nothing on TopMetal2 from the fill
   * - Netlist
     - ``LEVEL.v``, and ``LEVEL_supply.v`` with supply pins
     - ``LEVEL.v`` proven equal to the RTL by the equivalence check (the
       partitions as black boxes at the top); ``LEVEL_supply.v`` linked, its
       cells counted against the layout and every supply pin connected
   * - Abstract
     - ``LEVEL.lef``
     - size and every pin held to the layout; the strip's six VDD and six VSS
       taps present on TopMetal2
   * - Timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - each port arc held to the level's routed timing with fill at each
       corner. The partition's agree within 1.3 ps. The strip's are never
       optimistic by more than 1.6 ps, and pessimistic by up to 12.1 ps
       (the register port's hold arcs). Written once at 6.666 ns for both grades, and
       compared with the same view written at 7.5 ns
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted with the level's metal fill as grounded wires, and read in
       every timing session, with no loaded net left out
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc`` (7.5 ns) and ``LEVEL_150_MODE_CORNER.sdc``
       (6.666 ns) for the modes func, shift and capture
     - netlist, parasitics and SDC timed in each mode and corner give
       sign-off's worst setup and hold on the filled copy within 5 ps
       (largest difference 1.6 ps) at the grade's period; no file sources
       another
   * - Virus IR maps
     - ``LEVEL_VDD.png``, ``LEVEL_VSS.png``
     - drawn by ``make ir-maps`` from sign-off's drop of the same layout in
       the virus window
   * - Spare cells
     - ``LEVEL_spares.csv``: level, instance, type, x and y of its origin in
       um, orientation, state (free, used or tie)
     - every spare of the layout listed with its type and place, none
       listed that the layout lacks, and each one's state as the layout
       has it: free while every functional input is on a tie net, used
       once one has left the ties. A spare flop's reset is on the
       synchronized reset from release 1.4, so only its data input counts.
       A spare antenna diode (``sg13g2_antennanp``, in the strip from
       release 1.7) is free while its pin is open and used once the pin is
       on a net. Each free spare flop's clock net and reset net have at
       most 7 loads

The SDC is written once for each corner, because its port budgets count from
the clock arrival of a port register, and that arrival differs by corner.
The strip's Liberty is a func-mode model: ``scan_in`` has no arcs, and
exceptions given with ``-to`` or ``-through`` are left out. Its 258 arcs a
corner were compared with the strip's routed timing (run 020). The largest
differences are +9.8 ps at the slow corner and +5.8 ps at typ, both on the
register port's hold arcs, and -3.7 ps at fast on ``scan_out``, all on the
safe side. The hold arcs come from the layout tool's timing, one gate's slew
above OpenROAD's, and the view's tables for the drive-1 buffers at the
``scan_out`` pins keep three load points, so at 20 fF it is later than the
layout. No arc is optimistic by more than 2.1 ps.

Each step of the top reads one model of the partition. The top's layout and
sign-off read the partition's timing views without fill, which are
optimistic on the paths across the partition's pins by up to 206 ps (clock
to output) and 101 ps (setup) at the slow corner. The flat timing with fill
covers those paths.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Partition model
   * - The top's layout stages and sign-off's timing
     - ``build/top/abstract``, the views without fill, at 6.666 ns
   * - The top's sign-off DRC, LVS and density
     - the partition's filled GDS
   * - The top's power in sign-off and with fill
     - the partition's own virus or traffic run, without and with fill
   * - Flat timing with fill (``make fill-rc``)
     - the partition's netlist and its SPEF with fill at each instance
   * - The hand-off's strip Liberty and SDC, and their read-back
     - the hand-off's partition views, with fill

Fill
====

Both levels carry metal fill on Metal1 to TopMetal1, and the strip carries
Activ fill where no cell stands, all on datatype 22 in each level's own top
cell. The chip's fill must keep out of the strip's outline. Nothing is
filled on TopMetal2, because the strip's straps alone give 69.5% against the
70% maximum. The strip passes the kit's density rules, global and in every
800 um window. The densities without fill are release 1.8's unfilled strip
(run 028), and those with fill release 1.9's (run 029):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Rule
     - Strip without fill
     - Strip with fill
   * - Activ
     - 35 to 55%
     - 34.0%
     - 35.9%
   * - GatPoly
     - 15% or more
     - 23.1%
     - 23.1% (no fill)
   * - Metal1 to Metal5
     - 35 to 60%
     - 26.5, 14.7, 19.6, 15.0, 17.0%
     - 44.2, 44.1, 42.5, 48.2, 45.5%
   * - TopMetal1
     - 25 to 70%
     - 12.8%
     - 40.0%
   * - TopMetal2
     - 25 to 70%
     - 69.5%
     - 69.5% (no fill)

Inside the strip, fill is kept 0.5 um (Metal1 to
Metal5) and 2 um (TopMetal1) from every partition outline on both sides, so
that the fill rules hold where the two levels meet.

Outline and pins
================

The strip's origin is its south-west corner. Every signal pin is a
rectangle at the die edge, 0.20 um wide and 0.72 um deep, and the LEF gives
each one under its port name (``PIN ref_data[3]``, with its ``LAYER`` and
``RECT``). The positions below are pin centres in um.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``ref_valid``, ``ref_line[4:0]``, ``ref_data[11:0]``
     - north
     - Metal4
     - x from 3,603.36 to 3,998.88
   * - ``rx_valid``, ``rx_line[4:0]``, ``rx_data[13:0]``
     - south
     - Metal4
     - x from 3,534.24 to 4,026.72
   * - ``can_valid``, ``can_line[4:0]``, ``can_update``, ``can_data[15:0]``
     - south
     - Metal4
     - x from 3,500.64 to 3,533.28
   * - ``core_clk``
     - south
     - Metal4
     - x 3,694.56
   * - ``core_rst_n``
     - south
     - Metal4
     - x 3,499.68
   * - register port (``reg_*``), ``reg_clk``, ``reg_rst_n``
     - west
     - Metal3
     - y from 709.38 to 746.34
   * - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``
     - west
     - Metal3
     - y from 2.10 to 58.38

The precoders' references therefore enter north of the solver column, and
the receive path's samples leave and enter south of it. The register port's
master and the test controller sit at the west end.

Supply
======

The strip is fed only through its twelve TopMetal2 taps, 16 um squares on
the strap pair that straddles the centerline (y = 413.91 um). They alternate
and start with VDD half a pitch from the west end, at a pitch of 633.28 um:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Net
     - Tap centres (x at y)
   * - VDD
     - 316.64, 1,583.20, 2,849.76, 4,116.32, 5,382.88, 6,649.44 at y = 424.91
   * - VSS
     - 949.92, 2,216.48, 3,483.04, 4,749.60, 6,016.16, 7,282.72 at y = 402.91

The chip's TopMetal2 must reach every tap. At 1.25 times virus power the
strip itself, partitions included and with its fill, takes 0.43% of VDD and
0.37% of VSS between its taps and its worst cell at 133.33 MHz, and 0.48%
and 0.42% at 150 MHz (run 029; 0.42%, 0.37%, 0.47% and 0.41% without
fill). Of the 2% allowed per rail, the chip's grid may therefore take
the rest at every tap, 1.57% on VDD and 1.63% on VSS at the standard grade
and 1.52% and 1.58% at the fast grade. The strip's worst clock buffer
or SRAM pin sees the same as its worst cell, against 1.5%. That is a
partition's clock buffer, with the top's drop at that partition's supply pin
included.

.. list-table:: Static drop in the virus window at 133.33 MHz, without fill (run 029)
   :header-rows: 1
   :widths: 40 30 30

   * - Place
     - VDD
     - VSS
   * - Partition alone, worst cell
     - 0.91 mV (0.076%)
     - 0.91 mV (0.076%)
   * - Top alone, worst point
     - 3.13 mV (0.261%), ``u_part3``'s supply pin
     - 2.62 mV (0.219%), ``u_part0``'s supply pin
   * - Both levels added, x 1.25
     - 0.42%
     - 0.37%
   * - Worst clock buffer or SRAM pin, both levels, x 1.25
     - 0.42%
     - 0.37%

The percentages are of the 1.2 V supply at the typical corner. The hand-off
IR maps show the same worst drops, 0.91 mV in the partition and 3.13 mV
(VDD) and 2.62 mV (VSS) in the top. The top's run counts each partition at
the power of the partition's own virus run. Release 1.6 gave 0.42% and 0.36%
over the same window (run 025).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Functional
     - Shift
     - Where it enters
   * - ``core_clk``
     - 133.33 MHz, or 150 MHz at the fast grade
     - 25 MHz
     - south edge, x 3,694.56 um
   * - ``reg_clk``
     - 25 MHz
     - 25 MHz
     - west end

``core_clk`` must be 256 times the line symbol rate, because every line gets
exactly 256 cycles per sample. ``reg_clk`` is asynchronous to ``core_clk`` and
may have any phase. The block uses the rising edges only.

The insertion delay from each clock port to the clock pins of the registers
is given below for the layouts of run 029, which are built for 6.666 ns and
judged at both grades, as late arrivals with the 5% derates, from the clock
figures of the hand-off views (``make handoff-clocks``), which are extracted
with the fill. Registers inside the partitions add the partition's own tree
(from its clock pin) to the strip's arrival at that pin. The banks' clocks
are advanced on purpose, as the specification explains, and are not counted
in the partition rows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins, ns
     - slow
     - typ
     - fast
   * - ``core_clk``, top registers
     - 2.502 to 2.890
     - 1.575 to 1.859
     - 1.071 to 1.270
   * - ``core_clk``, partition registers
     - 2.632 to 2.964
     - 1.681 to 1.865
     - 1.146 to 1.246
   * - ``reg_clk``, all 50 registers
     - 1.373 to 2.135
     - 0.871 to 1.350
     - 0.583 to 0.901

Without fill (``make handoff-fill-change``) the same rows read 2.471 to
2.799 ns, 2.490 to 2.840 ns and 1.282 to 2.032 ns at the slow corner.

The top's tree balances every clock gate on its own, and sets three groups
early on purpose: the reset synchronizer and stages by 0.15 ns, and the two
RAMs against the registers on their paths (the specification's clocks
section gives the offsets). All top registers, the reset stages included,
arrive within 0.388 ns of each other at the slow corner with fill (0.328 ns
without), against 0.840 ns with release 1.6's tree on release 1.6's RTL
built for 6.666 ns.
The clock arrivals are the same at both grades. Every path inside the strip is timed by sign-off with the real
arrivals, so the chip needs no allowance for these offsets.

At the slow corner with fill the strip's arrival at each partition's clock
pin is 1.286 to 1.355 ns, and the partition's own tree adds 1.346 to
1.609 ns to its registers, 0.582 to 1.210 ns to its clock gates and 0.766 to
0.778 ns to its banks. The partition's bank read registers stay ungated and arrive within
0.074 ns of each other. The registers at the strip's sample ports arrive at
2.655 to 2.772 ns without fill, with a mean of 2.727 ns (the port figures of
``make checks-figures`` on sign-off's run), and the chip balances its
``core_clk`` against them. Fill makes the top's registers up to 91 ps later
at the slow corner, and the hand-off's SDC, written with fill, carries those
arrivals. Those of ``reg_clk`` arrive at 1.282 to 2.032 ns without fill, the
nine ungated registers first and the 41 behind the register port's two gates
after them. The register port's budgets are 20 ns of a 40 ns period, so the
0.75 ns between its registers is well inside them.

Resets and power-up
===================

Both resets are active low and may be asserted at any time without a clock.
Each is released inside the block through a two-flop synchronizer, so the
chip need not synchronize the release. Both clocks must run while a reset is
low, for at least 4 cycles of its clock (30 ns for ``core_rst_n``, 160 ns
for ``reg_rst_n``). ``core_rst_n`` and ``reg_rst_n`` are independent, and
either may be pulsed alone in operation.

After ``core_rst_n`` is released the block clears its memories. It accepts
neither samples nor register accesses until STATUS.ready is set, about 2 us
later (256 clear cycles plus the reset and status stages).

1. Apply the supplies and start ``core_clk`` and ``reg_clk``, with
   ``test_mode`` and ``scan_en`` low.
2. Hold ``core_rst_n`` and ``reg_rst_n`` low for at least their minimum
   lengths, then release them.
3. Read STATUS. The read is acknowledged when initialization has finished,
   and ready (bit 0) reads 1. A timeout of 10 us on this read is ample.
4. Write NOISE_CFG, DELTA_CFG, BOUND_FIXED and CONTROL where the reset values
   do not suit, and ADAPT_HOLD0 and ADAPT_HOLD1 for lines that must not adapt
   yet (or ADAPT_HOLD_ALL, for all of them).
5. Start the references and then the received samples on the nominal
   schedule.
6. Read STATUS from time to time, and write STATUS_CLEAR after handling an
   error.

Port timing
===========

The budgets in the interface's port table are external delays at the
strip's pins, measured from the rising edge of the port's clock at the pin,
with an ``sg13g2_buf_4`` driving each input and a 20 fF load on each output.
For the chip this means:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - The chip must
   * - ``ref_*``
     - deliver the inputs within 3.0 ns of the ``core_clk`` edge that
       launches them
   * - ``rx_*``
     - deliver the inputs within 3.4 ns
   * - ``can_*``
     - capture the outputs with no more than 3.0 ns of wire and setup
   * - ``reg_*``
     - keep its own path, in and out, within 20 ns of the 40 ns ``reg_clk``
       period
   * - ``scan_*``
     - keep its path within 20 ns of the 40 ns shift period

Every sample input is registered at the pin and every output comes from a
register. The cancelled sample of a received sample appears exactly 7 cycles
after it, against the 10 allowed.

Samples
=======

The transmit side sends one reference per line per symbol, round-robin in
line order, one every 8 cycles (line ``l`` at cycle ``8l`` of each 256-cycle
frame). The receive side sends each line's received sample 128 cycles after
its reference. A line starts when its first reference arrives, and received
samples sent before that are discarded without an error, so lines can be
brought up in any order. A line can be left idle by sending neither its
reference nor its received sample, and the other lines are not affected.

A partition's first reference sets its grid of 32-cycle windows, so the
references of each partition must keep one fixed phase. Any reference may
come up to 30 cycles after its place on that phase. Received samples may come
late by the margin given in the specification and still have their steps
applied. A sample outside these rules sets a sticky error bit in STATUS and
is dropped.

Register port for software
==========================

Every access is one four-phase handshake. The master raises ``reg_req`` with
the address, direction and write data, waits for ``reg_ack``, takes
``reg_rdata`` for a read, drops ``reg_req`` and waits for ``reg_ack`` to fall
before the next access. The master should never abandon an access: an access
issued during reset or initialization is simply acknowledged later.

* After a core reset every register is at its reset value, so the
  configuration (NOISE_CFG, DELTA_CFG, CONTROL, BOUND_FIXED, ADAPT_HOLD0,
  ADAPT_HOLD1 and ADAPT_HOLD_ALL) is written again. A line that software held
  is adapting again
  until then.
* After ``reg_rst_n`` alone, a write that was interrupted may or may not have
  been performed. Every register write can be repeated safely, so it is
  repeated.
* CONTROL, BOUND_FIXED, NOISE_CFG and DELTA_CFG may be written in traffic.
  Each error message uses the values that stood when the solver started it,
  so no step mixes an old setting with a new one (release 1.2 and later).
* The sticky bits in STATUS stay set until STATUS_CLEAR is written with bit 0
  set.
* A RAM word is read by writing RAM_ADDR, then reading RAM_DATA0 (which
  fetches the word) and RAM_DATA1 to RAM_DATA3.

To park line 21 with the taps that it holds, set bit 5 of ADAPT_HOLD1 (line
21 is bit ``21 - 16``), keeping the bits of the other lines. Its adaptation
stops from the first sample whose error message reads the bit, its
coefficients change at most once more, and 200 ``core_clk`` cycles after
``reg_ack`` the line is parked while its references keep to the schedule.
Clearing the bit lets it adapt again from the next sample. The exact edges
are in the interface specification.

For example, to read the correlation terms of line 5, write 0x000A to
RAM_ADDR and read RAM_DATA0 to RAM_DATA3. ``r00`` is bits 29:0 of the
assembled 64-bit word and ``r01`` bits 60:30, sign-extended. Writing 0x0105
to RAM_ADDR instead gives the noise word of line 5, with the mean in bits
23:0 (8 fraction bits) and the current bound in bits 39:24.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - ``test_mode``
     - 0 in operation. 1 in scan shift and capture, which holds both
       synchronized resets inactive so that the chains alone set the state.
   * - ``scan_en``
     - 1 while shifting, which also opens every clock gate. 0 in operation
       and in capture.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains, each of one clock domain, listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Chains
     - Clock
     - Flops
   * - ``4p`` to ``4p+3`` (``u_part<p>``)
     - ``core_clk``
     - 676 each in every partition, the four spare flops included
       (690, 690, 690 and 689 before release 1.6)
   * - 16 to 18
     - ``core_clk``
     - 1,152, 1,152 and 1,150, the 16 spare flops included (from release
       1.3 one of them is ADAPT_HOLD_ALL)
   * - 19
     - ``reg_clk``
     - 50

Shift runs both clocks at 25 MHz with ``test_mode`` and ``scan_en`` high. A
capture cycle drops ``scan_en`` with ``test_mode`` still high and pulses the
clocks at their functional rates. The longest chain takes 1,152
shift cycles to load. Every chain was shifted through in simulation on both
routed netlists (the own checks). The SRAMs are not scanned and their BIST
pins are tied off inside the block, so the test program must treat their
outputs as unknown in capture. Sign-off times shift at 40 ns and capture at
7.5 ns.

Every clock gate of both levels, those that synthesis places included, takes
``scan_en`` on its test enable. Shift therefore clocks every flop whatever
the gates' enables hold. In capture ``scan_en`` is low and each gate follows
its own enable, which comes from the loaded chains or the strip's inputs, so
the test program needs no extra control for the gates.

Power
=====

Sign-off's power at the typical corner (1.2 V, 25 C), from a simulation of
the final netlists with their parasitics, over 32 samples a line of steady
operation after a 98-sample fill (run 029, release 1.9 at 133.33 MHz, with
release 1.3's measured the same way in brackets):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload
     - One partition
     - Top alone
     - Strip
   * - Virus: every line updating every sample
     - 46.9 mW (54.1)
     - 18.3 mW (43.1)
     - 206.0 mW (259.4)
   * - Traffic: the bench's traffic run
     - 33.8 mW (40.1)
     - 17.6 mW (41.9)
     - 152.8 mW (202.3)
   * - Virus at 150 MHz (fast grade)
     - 52.8 mW
     - 20.6 mW
     - 231.7 mW
   * - Traffic at 150 MHz (fast grade)
     - 38.0 mW
     - 19.8 mW
     - 171.9 mW

With fill (run 029, measured on copies of both levels with the fill as
grounded wires) a partition takes 47.3 mW in the virus and 34.1 mW in
traffic, and the strip 207.7 mW and 154.2 mW at 133.33 MHz, and 233.7 mW
and 173.5 mW at 150 MHz, about 0.8% more. The chip should budget these
figures.

The top alone is the strip less its four partitions. The supply grid should
be sized for the virus row, and the IR limits hold at 1.25 times it. The
traffic row is the figure for the power budget. Activity comes from a run
without cell delays, so glitch power is left out of every row. Leakage at
the typical corner is 4.6 uW in each partition and 7.1 uW in the top's own
cells, spares included.

From release 1.4 clock gates at both levels stop the clock of registers
that hold their value, and release 1.6 gives the lanes' registers that load
once per pass gates of their own. Release 1.6's standard-cell power is 24.3%
(virus) and 25.9% (traffic) below release 1.3's in each partition, and 64.2%
and 64.7% below in the top's own cells. The three lanes of a partition take
17.4 mW in the virus, where they took 18.6 mW up to release 1.5. The banks
take 23.3 mW of a partition's 46.9 mW in the virus, with exactly release
1.3's own power. Release 1.7, built for 6.666 ns, takes 23.1% and 24.8%
less than release 1.3 in each partition's standard cells at 133.33 MHz, and
63.5% and 64.0% less in the top's own cells. Release 1.9's rebuilt top takes
64.2% and 64.7% less.

From release 1.4 ``make signoff`` runs both workloads at both levels. The
release configurations run the virus, and the traffic configurations
``signoff/ec_partition_traffic.toml`` and ``signoff/gangkhar_ec_traffic.toml``
run sign-off's power on the bench's traffic run, each with its own power
goals. Each workload is counted over its own steady window. The top's
traffic run counts each partition at the power of the partition's own
traffic run, so its strip figure is the strip's real traffic power.
``make signoff-traffic`` runs the two traffic configurations alone.

One effect of the gating is seen at the ports. Between cancelled samples
``can_line`` and ``can_data`` now hold the last sample, where release 1.3
drove zero. The interface gives them no meaning while ``can_valid`` is low,
so a receiver that follows ``can_valid`` sees no change.
