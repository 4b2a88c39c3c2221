Release 1.1 ECO
===============

The adaptation hold of release 1.1 is made here, as a functional ECO on the
routed release 1.0 top. ``rtl/``, ``tb/`` and the flow stay as released, so
the build still makes the release 1.0 layouts, and ``make eco-base-check``
holds them to the digests of run 018. Everything below works on copies under
``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Role
   * - ``rtl.patch``
     - the change to the top's RTL (registers, ID, the hold bit carried from
       the merged ``can`` stage, the solver and the noise estimator). ``make
       eco-rtl`` applies it to a copy of ``rtl/``
   * - ``tb.patch``
     - the bench's register map, ID and new runs. ``make eco-tb`` applies it
       to a copy of ``tb/``
   * - ``hold_patch.sv``, ``hold_patch.sdc``
     - the logic that the change adds to the release netlist, written against
       its nets and synthesized alone
   * - ``patch_cells.py``
     - turns the synthesized patch into a cell list for the layout, with the
       new registers named as the new RTL names them
   * - ``hold_edit.tcl``
     - puts the patch cells into the routed release top, hooks up clock,
       reset, scan enable and scan chain, and routes the changed nets
   * - ``hold_repair.tcl``, ``hold_final.tcl``
     - repair of the new cells on the extracted wires, then fill and the
       final database
   * - ``hold_report.tcl``, ``hold_picture.tcl``
     - clock arrival and skew of the new registers, and a picture of the
       region
   * - ``release_digests.py``, ``release-1.0.digests``
     - the release views that the ECO builds on, and their check
   * - ``eco.mk``
     - the make targets of all the above

The stages run in order: ``eco-edit``, ``eco-repair``, ``eco-final``, then
``eco-gds`` and the extraction. Every release cell stays firm through them,
and both layout stages stop if one has moved. ``signoff/gangkhar_ec_eco.toml``
signs the result off with the top's locked limits, the release layout as its
frozen start, and the ECO's own targets of no cell moved, removed or resized.
Run 019 in the run records has the figures.
