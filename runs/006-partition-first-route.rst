006: first route of the partition, grid spacing
================================================

The first pass through the new stages (clock tree, repair, global and
detailed route) routed every signal net clean in three rounds, but the
router's final check then found 440 Metal5 spacing markers, all on the
supply nets and all on the TopMetal1 strap columns::

   violation type: Metal Spacing
       srcs: net:VSS
       bbox = (17.4350, 155.2900) - (19.3650, 155.4700) on Layer Metal5
   [WARNING DRT-9910] 440 violations are left after 3 rounds; this layout does not close.

Each marker is a 0.18 um gap between a Metal5 strap and the Metal5 pad of
the via stack from a Metal1 rail up to TopMetal1. The grid script meant the
straps to sit midway between two rails, but the grid generator counts a
strap's offset to its centre, not its edge, so every strap sat 1.19 um from
a rail instead of 1.89 um. Metal5 needs 0.21 um. We now give the offset as
half a row, in the core grid and in the extra straps along the pin edges.

.. list-table::
   :header-rows: 1

   * - Grid
     - Strap centre above its rail
     - Gap to the rail via pad
     - Router markers
   * - Before
     - 1.19 um
     - 0.18 um
     - 440
   * - After
     - 1.89 um
     - 0.88 um
     - 0

The same pass showed that our routed timing report read no wire
parasitics, because the extraction hands its result to the timer only with
``-for_timing``. It gave a routed hold of -0.421 ns into ``u_hist0`` at the
slow corner (the bank's hold time is 0.994 ns there), which went away once
the wires were annotated. The report script now extracts for timing.

Utilization after the tree and repair was 53.9% of the core less the banks,
over the 53% target. Run 007 records how we brought it down. DRC, LVS and
IR were not run on this pass.
