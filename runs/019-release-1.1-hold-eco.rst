019: release 1.1, the adaptation hold as an ECO
================================================

Release 1.1 adds a per-line adaptation hold (ADAPT_HOLD0 and ADAPT_HOLD1, ID
0xEC02) to the routed release 1.0 top. The partitions, their RTL and their
layouts stay as released, and so does ``rtl/``: the change is a patch in
``eco/`` on a copy of the top's RTL, and the layout change is a scripted stage
on the release database.

How the release base is kept
----------------------------

The flow rebuilds the release 1.0 layouts from the committed files, as run
018 did, so no netlist or database is committed. ``eco/release-1.0.digests``
holds the SHA-256 of the release views that the ECO builds on, written by
``eco/release_digests.py --write`` from run 018's build: both levels' routed
DEF and netlist, the partition's abstract and Liberty views, the top's
synthesized netlist and both GDS files. A GDS records the time it was
written, so its digest is taken with the dates of its BGNLIB and BGNSTR
records zeroed, and every other byte counts. ``make eco-base-check`` holds
the build to the list, and ``make eco-base-check-fails`` shows it failing on
a changed digest. All eleven views of this build equal release 1.0's.

The ECO
-------

The logic that the change adds (``eco/hold_patch.sv``) is synthesized alone:
230 cells, 39 of them registers (the 32 hold bits, the hold bit of the merged
``can`` stage, one for each of the solver queue's four entries, and two of the
tag pipeline). Its inputs are release nets taken at register outputs, and
three groups of release D pins are cut and driven by it: ``tag_flag[1]``,
``read_hold[15:0]`` and ``difference[25:1]`` of the noise estimator (bit 0 of
the difference has no register in either netlist). The new registers take
the names that the new RTL gives them when it is synthesized whole, so the
equivalence checks pair them.

``eco/hold_edit.tcl`` puts the cells into the routed release top. Fillers
leave, every release cell is set firm, and the new cells go to the mean place
of the release cells and new cells that they connect to, then into the
nearest free sites. Each input reads the buffered copy of its signal whose
driver is nearest. Each new register hangs on the nearest ``core_clk`` leaf,
``scan_en`` branch and (for the hold bits) reset branch that still has room
under the library's fanout limit of 8, and joins the scan chain of the
nearest release register of its own group. All 39 landed in chain 16, now
1,126 flops. Only the nets whose pins changed lose their wires, and the
router wires them again. ``eco/hold_repair.tcl`` then repairs fanout, slew
and capacitance, setup to 0.3 ns on the new paths and hold to 0.08 ns, on
the extracted wires, with every release cell firm and untouchable, and routes
the changed nets again.

The first attempt hung every new register on the leaf of its nearest
release register. Sign-off failed six fanout items: one leaf buffer drove 37
pins and one reset branch 38, against 8. The leaves, reset branches and
``scan_en`` branches are now chosen by their room, and the repair stage fixes
the fanout and slew of the touched nets that remain.

Results
-------

From sign-off's frozen check against the release 1.0 DEF, and the stage
logs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells added
     - 363: 230 of the patch, 58 buffers of the fanout and slew repair, 75
       hold buffers
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - Release instances moved, and how far
     - none (both stages stop if one moves)
   * - Nets routed again
     - 726 of 29,868
   * - Cell area
     - 474,780 um2 (release 469,064 um2)
   * - Routing violations, antenna violations
     - 0, 0

Setup and hold, from sign-off at every mode and corner (release 1.0 from run
018):

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 19 19

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.612 ns
     - +0.314 ns
     - +0.368 ns
     - +0.368 ns
   * - func, typ
     - +2.953 ns
     - +2.950 ns
     - +0.220 ns
     - +0.221 ns
   * - func, fast
     - +3.261 ns
     - +3.260 ns
     - +0.133 ns
     - +0.137 ns
   * - capture, slow
     - +0.612 ns
     - +0.314 ns
     - +0.368 ns
     - +0.368 ns
   * - capture, typ
     - +2.953 ns
     - +2.950 ns
     - +0.220 ns
     - +0.221 ns
   * - capture, fast
     - +3.261 ns
     - +3.260 ns
     - +0.133 ns
     - +0.137 ns
   * - shift, slow
     - +2.464 ns
     - +1.726 ns
     - +0.368 ns
     - +0.368 ns
   * - shift, typ
     - +4.485 ns
     - +4.057 ns
     - +0.220 ns
     - +0.221 ns
   * - shift, fast
     - +5.618 ns
     - +5.355 ns
     - +0.133 ns
     - +0.137 ns

The worst setup path in func and capture is now a new one, from
``u_part3``'s ``can_valid`` through the merged ``can`` stage's line to the
hold bit's register ``can_stage[39]`` (+0.314 ns). In shift it is the
register port's address into ``read_hold[3]``, which now passes the read-back
of the hold words, against its 7.5 ns bound. Flat timing of the strip with
the four partition netlists gives setup +0.315 ns and hold +0.103 ns.

The new registers see the clock at 2.824 to 3.025 ns at the slow corner and
1.079 to 1.162 ns at the fast corner, inside the spread of the release's top
registers (2.744 to 3.042 ns at slow). On their ``core_clk`` paths the skew
(capture less launch arrival) is -0.200 to +0.017 ns at slow and -0.061 to
+0.060 ns at fast. ``make eco-report`` lists every new register.

The ECO's routed netlist was proven equal to the new RTL in full
(``make equiv-eco``, exit 0, partitions as black boxes, scan held off), and
sign-off's equivalence and RTL comparisons passed. The partitions are the
release's: their DEF, netlist and GDS equal run 018's (``make
eco-base-check``), and the top places the same cell at the same four places.

.. image:: ../doc/images/gangkhar_ec_eco_region.png
   :width: 600

The picture shows the west half of the centre column, between
``u_corr_ram`` (north) and ``u_noise_ram`` (south), with the new cells in
green. The hold bits and their decoding sit at the column's north-west
corner, the end nearest the register port's holding registers, and the rest
sits in the middle of the column among the solver's queue and noise
estimator.

Verification
------------

The fourth review found DR-24 to DR-31 (the design review table), of which
the serious one moved the hold bit's read point from the solver's take to the
merged ``can`` stage. The bench adds five runs as an extra bench of the same
module: one line held and released while adapting, every line held under
full-scale traffic, a set and a clear in each phase of an update, 32 writes
at both edges of the read point, and the resets against the hold bits. The
regport run now walks ADAPT_HOLD0 and ADAPT_HOLD1 with the other registers.
Each new run fails on release 1.0's RTL. Line and branch coverage are 99.41%
and 98.86%, and 29 of 30 mutants are caught (18 of 20 in control), with one
mutant drawn in the new logic, caught by regport.

Sign-off
--------

The first whole run in the project's tree wrote the record rows of
``gangkhar_ec_eco``::

   SIGNOFF PASS gangkhar_ec_eco: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        5 of 5 items passed
   goals cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0)

We then cloned commit 002a380 into an empty folder with an empty build folder
and ran, in order: ``make signoff``, which rebuilt both levels and the ECO
from the committed files, ran the whole sign-off of each and then the own
checks, the base digests and the ECO's proof (21 minutes); ``signoff run
--release`` on both levels; and ``make handoff-check handoff-arcs-fails
handoff-clocks``. Every step passed, and the ECO's DEF and netlist have the
same checksums as in the project's tree::

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec_eco: 31 passed; not applicable: lock, rebuilt, faults
   own checks: 6 passed, 0 failed
   equivalence of gangkhar_ec (build/eco/top/final.v): exit 0

   signoff run signoff/ec_partition.toml --release
   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/gangkhar_ec_eco.toml --release
   SIGNOFF PASS gangkhar_ec_eco: 31 passed; not applicable: lock, rebuilt, faults

The lock is not applicable in a clone without the project's lock folder
beside it, as in CI, and passed in the project's tree. At the release the
extra bench does not count, and the main bench alone still reaches 99.4% of
lines and 98.9% of branches and catches 29 of 30 mutants (18 of 20 in
control). ``make handoff-check`` passed all 44 lines. The kit's extra DRC
rules ran on the ECO's layout in a run of their own (``make
signoff-top-extra``, 2,573 s) with no marker. CI (``.ci/run`` on a fresh
clone with an empty HOME) gave 16 passed, 0 failed.

Not checked
-----------

A held message's gains and shift are zero, but its enable is clear, so this
is not seen at the ports and no test checks it. The hold bits' scan
behaviour is covered by the scan shift check only. Hold writes against bursts
of received samples less than two cycles apart are not tested; the model
reports them as a hazard.
