Metal-only ECOs
===============

A change after tape-out may touch metal and vias alone, so it is made by
reconnecting the spare cells that each level holds (placed since release
1.2). The ECOs here work on copies under ``build/eco`` of the layouts that
``make`` builds from ``rtl/`` and the flow.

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
       between nets, stops if any cell was added, removed, moved or resized
       (fill included), routes the changed nets again and writes the edited
       database, DEF and netlist to a folder of its own
   * - ``trial_buffer.tcl``
     - a trial edit that puts the spare buffer nearest to a register input
       with setup and hold margin in series on that input. It is part of no
       release
   * - ``eco.mk``
     - ``make eco-trial``: the trial edit of each level, its GDS and a
       sign-off of ``frozen``, ``routing``, ``drc``, ``lvs``, ``equiv`` and
       ``slack`` against the release layout

Run 020 in the run records has the trial's results on release 1.2.

Release 1.3's edit
------------------

Release 1.3 added ADAPT_HOLD_ALL in metal alone on the routed release 1.2
top. Its patches and edit stages (``eco/hold_all``) are kept at its commit,
e59e43b, which builds release 1.2 and applies the edit. Release 1.4 folds
its RTL into ``rtl/`` and rebuilds both levels.
