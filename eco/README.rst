Metal-only ECOs
===============

A change after tape-out may touch metal and vias alone, so it is made by
reconnecting the spare cells that each level holds (placed since release
1.2, with antenna diodes in the top's groups since release 1.7). The ECOs
here work on copies under ``build/eco`` of the layouts that ``make`` builds
from ``rtl/`` and the flow.

Edit stage and trial
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Role
   * - ``metal_edit.tcl``
     - the edit stage of every metal-only ECO. It reads a level's routed
       database with its parasitics, sources an edit script that moves pins
       between nets, routes the changed nets again and writes the edited
       database, DEF and netlist to a folder of its own. The router's
       antenna cure is off, since it adds diodes. A net that breaks the
       antenna rule gets the nearest free spare diode and is routed again,
       for at most three rounds. The stage stops if any cell was added,
       removed, moved or resized (fill included), after the edit script and
       after each route
   * - ``trial_buffer.tcl``
     - a trial edit that puts the spare buffer nearest to a register input
       with setup and hold margin in series on that input, and wires the
       nearest spare diode onto the buffer's input net where the level has
       spare diodes (the top). It is part of no release
   * - ``trial_antenna.tcl``
     - a trial edit at the top that joins ``spare_g29_inv0``'s input to
       ``net3535``, whose driver stands in the south channel, 653 um west and
       499 um south. The router takes the new branch on a long Metal4 run
       that reaches the driver only through Metal5, which breaks the antenna
       rule at the net's gates, so the stage must cure it with a spare diode
   * - ``base_layers.py``
     - the base-layer check: every layer and datatype of the edited GDS
       outside the metal stack, compared flat with the released GDS
   * - ``move_fill.py``
     - a copy of a GDS with one fill square moved, the bad input of the
       base-layer check
   * - ``eco.mk``
     - the make targets below

After the edit, each level is streamed to ``unfilled.gds`` and filled again
by the level's fill script with ``carry`` set to the release's
``fill.gds``. The Activ and GatPoly fill is then copied from the release
unchanged and only the metal fill is made again around the new wires. The
top is merged with the released partition's filled GDS before its own fill.

Base layers
-----------

A metal-only edit may change Metal1 to TopMetal2 and the vias between them
(GDS layers 8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133 and 134), in
every datatype. Every other layer and datatype found in either GDS is a base
layer and must stay as released, since it is made by a mask that the edit
does not buy again. On release 1.7 these are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Content
   * - 1/0, 5/0, 6/0
     - Activ, GatPoly and Cont of the cells and SRAMs
   * - 14/0, 31/0
     - pSD and NWell
   * - 16/0, 25/0, 99/31
     - the kit's recognition layers of the digital cells, the SRAMs and
       the antenna diodes
   * - 63/0, 189/4
     - cell texts and the placement boundaries

The filled release adds the Activ fill (1/22) at the top. GatPoly fill
(5/22) would be compared the same way, but the strip needs none.
The check reads both GDS files and compares each layer flattened, in tiles
of 400 um on several threads, so the partitions' cells count at the top
through the merged hierarchy like the top's own shapes. It fails on any
shape in the XOR of a layer, on a changed text, and on a GDS without Activ,
GatPoly or Cont. On release 1.7 it takes about 35 s at the partition and
150 s at the top.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make eco-trial``
     - the trial buffer edit of each level, stream and fill, the base-layer
       check, and a sign-off of ``frozen``, ``routing``, ``antenna``,
       ``drc``, ``lvs``, ``equiv`` and ``slack`` against the release layout
       with the grade's configuration, and ``slack`` with the other
       grade's. At the top ``drc`` includes the kit's density rules. The
       edited layout is then timed with fill like the release, by the slack
       of both grades on a copy of the edited DEF that holds the edited metal
       fill as grounded wires
   * - ``make eco-base-layers``
     - the base-layer check of both trial edits alone
   * - ``make eco-antenna-trial``
     - the antenna trial edit at the top. It fails unless the stage found
       an antenna violation after the first route, wired a spare diode and
       then routed clean, and then runs the base-layer check and the
       grade's sign-off of the same checks as ``eco-trial``
   * - ``make eco-edit-fails``
     - the edit stage on an edit that adds a buffer
       (``tests/cases/eco_added_buffer.tcl``), where it must stop
   * - ``make eco-base-layers-fails``
     - the base-layer check on the top's edited GDS with its lowest Activ
       fill square moved 0.5 um east, where it must fail on 1/22 alone

The top's trials need the partition's whole sign-off run first
(``make signoff-partition``), because the top's LVS takes the partition's
GDS as clean only from that run. The run records have the trial's results
for each rebuilt base, run 020 for release 1.2.

In releases 1.5 and 1.6 the top's trial stopped in the edit stage, because
the router cured two antenna violations with diodes of its own. Release 1.7
turns that cure off and gives the top spare diodes.

Release 1.3's edit
------------------

Release 1.3 added ADAPT_HOLD_ALL in metal alone on the routed release 1.2
top. Its patches and edit stages (``eco/hold_all``) are kept at its commit,
e59e43b, which builds release 1.2 and applies the edit. Release 1.4 folds
its RTL into ``rtl/`` and rebuilds both levels.
