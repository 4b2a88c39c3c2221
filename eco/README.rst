Metal-only ECOs
===============

A change after tape-out may touch metal and vias alone, so it is made by
reconnecting the spare cells that release 1.2 placed in both levels. The
ECOs here work on copies under ``build/eco``. ``rtl/``, ``tb/``, ``model/``
and the flow stay release 1.2's, so ``make`` still builds the release 1.2
layouts that every edit starts from.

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

Run 020 in the run records has the trial's results.

Release 1.3: hold of every line
-------------------------------

Release 1.3 adds ADAPT_HOLD_ALL to the top, in metal alone on the routed
release 1.2 top. The partition is release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Role
   * - ``hold_all/rtl.patch``, ``hold_all/tb.patch``, ``hold_all/model.patch``
     - the change to the RTL (register, ID, the OR into the merged ``can``
       stage's hold bit), to the bench and to the reference model.
       ``make hold-all-src`` applies them to copies of ``rtl/``, ``tb/`` and
       ``model/``
   * - ``hold_all/gangkhar_ec_hold_all_tb.sv``
     - a bench of its own for the hold of every line, and for settings
       writes against messages that wait behind a window or another message
   * - ``hold_all/find_nets.py``
     - finds nets of the release netlist that already compute a wanted
       function of named registers (the write strobe, the start of an
       access, the decode of address bits 7 to 4 and of address 0x00, RAM
       data valid, write data bit 0), by evaluating each net's cone with the
       cells' Liberty functions
   * - ``hold_all/report.tcl``
     - before the edit: the leaves of the synchronized core reset that
       clears ADAPT_HOLD0 and ADAPT_HOLD1 with their loads and recovery and
       removal slack, each spare flop with its nearest leaf that has room
       under the fanout limit of 8, and the chosen flop and leaf
   * - ``hold_all/edit.tcl``
     - the edit, sourced by ``metal_edit.tcl``: the new register in the
       chosen spare flop, and the decode, load, read data and hold bit logic
       in the nearest free spare gates, on the found nets
   * - ``hold_all/paths.tcl``
     - setup and hold slack of the paths that the change adds, in each mode
       and corner
   * - ``hold_all/rerouted.py``
     - the nets whose wiring differs between the release and the edited
       DEF, with their length on each layer
   * - ``hold_all/picture.tcl``
     - a picture of the edited region, used spares and their new nets in one
       colour, the edited registers in another and free spares in a third
   * - ``hold_all/bench.mk``
     - ``make hold-all-cases``, which writes the new bench's case files with
       the patched model, and ``make hold-all-replay``, which replays them
       against it
   * - ``hold_all/release_digests.py``, ``hold_all/release-1.2.digests``
     - the release 1.2 views under the edit (partition netlist, DEF and GDS,
       its abstracts, and the top's netlist, DEF and GDS) and their check
       against the digests of run 020
   * - ``hold_all.mk``
     - the make targets of all the above
   * - ``release.mk``
     - points the top's sign-off, the own checks, the hand-off views and
       CI's function checks at the edited top

The stages run in order. ``hold-all-src`` makes the patched copies, and
``hold-all-synth`` synthesizes the patched RTL whole with the release's
script and settings, as the reference that the edited top is proven
against. ``hold-all-report`` finds the nets and writes the reset leaves and
the choice of flop, and ``hold-all-edit`` makes the edit on the release 1.2
top. ``hold-all-parasitics``, ``hold-all-timing``, ``hold-all-paths`` and
``hold-all-gds`` then extract, time and stream out the edited top, and
``hold-all-equiv-routed`` proves its routed netlist equal to the patched RTL,
with the partitions as black boxes. ``hold-all-base-check`` holds the
release 1.2 views to their digests, and ``hold-all-base-check-fails`` shows
that it fails on a changed digest.

``signoff/gangkhar_ec_hold_all.toml`` signs the edited top off with the
top's locked limits. Its design file, ``designs/gangkhar_ec_hold_all.json``,
lists the patched copies, and its ``files.synth`` is the netlist of
``hold-all-synth``, so equivalence, the bench and the gate-level runs judge
release 1.3's function. Its ``[frozen]`` table takes release 1.2's
``build/top/final.def`` as the start and keeps the base layers, ports, pins,
pin order and outline, and its goals allow no cell added, removed, resized
or moved. Run 021 in the run records has the figures.
