020: release 1.2, spare cells and settings once per message
===========================================================

Release 1.2 rebuilds both levels from their RTL with spare cells designed
in, as the base for later metal-only ECOs, and fixes how the solver reads its
settings (DR-36). Release 1.1's RTL and bench patches are folded into
``rtl/`` and ``tb/``, so the top is built whole with the adaptation hold for
the first time. The figures before are run 019's, whose partition was
release 1.0's.

Settings once per message
-------------------------

``ec_det`` read DELTA_CFG at ``S+2`` for ``a = r00 + d`` and at ``S+3`` for
``c = r11 + d`` (``S`` is the message's first correlation RAM read), and the
noise estimator read ``k`` at ``S+3`` and ``mult``, CONTROL[0] and
BOUND_FIXED at ``S+5``. The solver now takes all four registers and the
line's restart bit at ``S`` and carries them with the message, which costs
138 registers (3,350 to 3,488 in the top). The restart pulse of a CONTROL
write counts for a message that starts on the next edge, so that the message
sees the restart with the new CONTROL[0].

The new testbench file ``tb/gangkhar_ec_settings_tb.sv`` starts its replay on
a fixed phase of the two clocks, so the core performs each write on a known
edge, and places each received sample so that its message starts at the
wanted offset. ``delta_edges`` writes DELTA_CFG 0 to 7 and back at ``S-1`` to
``S+3``, ``settings_edges`` writes NOISE_CFG, CONTROL and BOUND_FIXED at
``S-1`` to ``S+5``, both ways, and every cancelled sample is compared with
the model's release 1.2. The generator keeps a write only where every wrong
outcome, each old and new mix included, changes a cancelled sample. On
release 1.1's RTL both runs fail::

   delta_edges:    BENCH FAIL: can 11: line 21 update 1 data 394e, expected line 21 update 1 data 3925
   settings_edges: BENCH FAIL: can 14: line 21 update 1 data fa34, expected line 21 update 0 data f9f3

The first follows a DELTA_CFG write performed at ``S``, the second a
NOISE_CFG write at ``S+1``. The main bench differs from release 1.1's patched
bench in the ID alone, and all 13 older case files regenerate byte for byte
from the model.

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Spares
     - ``ec_partition``
     - ``gangkhar_ec``
   * - Gates by type
     - 12 each of NAND2, NOR2, AOI21, MUX2 and BUF, 24 INV (84)
     - 35 each of NAND2, NOR2, AOI21, MUX2 and BUF, 70 INV (245)
   * - Flops
     - 4 ``sg13g2_sdfrbpq_1``
     - 16 ``sg13g2_sdfrbpq_1``
   * - Ties
     - 24 tie-low for the gates, one tie-low and one tie-high for each flop
     - 70 tie-low for the gates, one tie-low and one tie-high for each flop
   * - Area with ties
     - 1,175.7 um2
     - 3,851.9 um2
   * - Pitch
     - 8 groups on 397.56 x 113.4 um over the lane channel, 4 beside the
       control modules
     - 9 groups along each channel at 800 um, 12 on 300 x 150 um over the
       centre column, 5 beside the control modules
   * - Flops' clock leaves (sinks of 8)
     - 6, 5, 8, 8
     - 2, 5, 7, 2, 3, 6, 8, 7, 6, 3, 8, 5, 8, 8, 8, 7

A group has 13 inputs and a tie cell drives 8 at most, so each group takes
two tie cells. The count of the partition's spares was fixed from its first
rebuilt placement, where it came to 52.2%. With release 1.1's clock-tree
stage the routed partition then ended at 53.2%, over the target. The cause
was in the tree: each bank clock pin moves up its branch to a net that
arrives early enough, and those upper nets are driven by inverters that the
tree builder sized for a single buffer. The bank's 0.05 to 0.09 pF of wire
slowed every register below such a net by up to 0.8 ns, and the hold repair
paid for the skew (251 hold buffers after the tree). The tree stage now
resizes that driver (to ``inv_4``, ``inv_8`` or ``inv_16``) until the
registers below arrive as before the move, and no longer moves a bank pin
onto the clock port's own net. The hold margins are unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 019
     - Partition 020
     - Top 019
     - Top 020
   * - Cells in the final layout, fill aside
     - 19,588
     - 19,688
     - 30,193
     - 30,631
   * - Cell area
     - 331,504 um2
     - 332,982 um2
     - 474,780 um2
     - 488,923 um2
   * - Utilization (flow's definition)
     - 52.6%
     - 52.8%
     - 23.1%
     - 23.8%
   * - Hold buffers
     - 183
     - 155
     - 1,056
     - 804
   * - Clock tree cells
     - 465
     - 457
     - 694
     - 706
   * - Registers' clock arrival at slow, flow's count
     - 1.276 to 1.579 ns
     - 1.023 to 1.165 ns
     -
     -
   * - Cells after synthesis
     - 17,102
     - 17,102
     - 20,463 and 363 by the ECO
     - 20,766

Hold and clock buffers are counted by name in the final DEF (``hold*``, and
``clk*`` with the top's own trunk, tap and balance cells ``clock_*``).

Setup and hold from sign-off, before (run 019) and after:

.. list-table::
   :header-rows: 1
   :widths: 22 19 20 19 20

   * - Mode and corner
     - Partition 019
     - Partition 020
     - Top 019
     - Top 020
   * - func and capture, slow
     - +0.406 / +0.299
     - +0.452 / +0.272
     - +0.314 / +0.368
     - +0.864 / +0.317
   * - func and capture, typ
     - +1.733 / +0.176
     - +1.505 / +0.165
     - +2.950 / +0.221
     - +3.052 / +0.195
   * - func and capture, fast
     - +2.264 / +0.100
     - +2.101 / +0.078
     - +3.260 / +0.137
     - +3.330 / +0.122
   * - shift, slow
     - +18.348 / +0.299
     - +18.374 / +0.272
     - +1.726 / +0.368
     - +2.525 / +0.317
   * - shift, typ
     - +18.934 / +0.176
     - +18.929 / +0.165
     - +4.057 / +0.221
     - +4.515 / +0.195
   * - shift, fast
     - +19.266 / +0.100
     - +19.239 / +0.078
     - +5.355 / +0.137
     - +5.636 / +0.122

Setup / hold in ns. Built whole, the top no longer has the ECO's path from
``u_part3``'s ``can_valid`` to the hold bit's register ``can_stage[39]``
(+0.314 ns in run 019, +1.028 ns now). The worst setup path is now in the
solver's window update, ``u_corr_update.hold_age[9]`` to ``x129[10]``
(+0.864 ns), and in shift the register port's address into
``read_hold[13]`` (+2.525 ns). The worst hold is the correlation RAM's write
enable at the fast corner (+0.122 ns). The partition's worst hold is
``ref_slot[2]`` into its port register at the fast corner (+0.078 ns). Flat
timing of the strip with the four partition netlists gives setup +0.469 ns
and hold +0.091 ns.

IR and power
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 019
     - Run 020
   * - Drop at virus power, partition / top (sign-off)
     - 0.067% / 0.339%
     - 0.093% / 0.360%
   * - Sum at 1.25 x virus, VDD / VSS
     - 0.49% / 0.40%
     - 0.51% / 0.44%
   * - Clock buffers and SRAM pins at 1.25 x virus, worst
     - 0.42%
     - 0.45%
   * - Power, typical corner, virus: partition / strip (top alone)
     - 36.1 / 184.0 (39.7) mW
     - 36.0 / 185.0 (41.0) mW
   * - Power, typical corner, traffic: partition / strip (top alone)
     - 26.2 / 142.4 (37.7) mW
     - 26.1 / 143.6 (39.0) mW
   * - Leakage at the typical corner, partition / top alone
     - 4.6 / 6.7 uW
     - 4.6 / 6.8 uW

The top alone is the top's figure less four times the partition's virus
figure, which is what sign-off counts for each partition. The traffic row of
the strip adds four times the partition's traffic figure to it.

Trial metal-only edits
----------------------

``make eco-trial`` takes each level's routed database, puts the spare buffer
nearest to a register input with at least 2 ns of setup and 0.1 ns of hold
slack in series on that input, and routes the three changed nets again with
every cell and filler in place. The edits are not part of the release.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Edit
   * - ``ec_partition``
     - ``spare_g04_buf`` (4.0 um away) into ``g_lane[2].u_lane.sum[9]``'s
       data input, setup 4.152 ns, hold 0.280 ns
   * - ``gangkhar_ec``
     - ``spare_g24_buf`` (4.0 um away) into
       ``u_solver.u_det.square_low[0]``'s data input, setup 4.640 ns, hold
       0.526 ns

Sign-off on each edited layout, against the release database, with
``keep = ["base_layers", "ports", "pins", "pin_order", "outline"]``::

   ec_partition_trial
   PASS  equiv        6 of 6 items passed (2755 of 2755 registers)
   PASS  slack        63 of 63 items passed
   PASS  frozen       5 of 5 items passed
         base_layers: 0 changes; cells added 0, removed 0, resized 0, moved 0; nets rerouted 3
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed

   gangkhar_ec_trial
   PASS  equiv        6 of 6 items passed (3488 of 3488 registers)
   PASS  slack        66 of 66 items passed
   PASS  frozen       5 of 5 items passed
         base_layers: 0 changes; cells added 0, removed 0, resized 0, moved 0; nets rerouted 3
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed

The first run of the top's trial wrote its edit over the release database,
because the top's stage environment set the build folder after the edit's
own setting. The top's sign-off then failed LVS on the two changed nets. The
edit now writes to a folder of its own and stops if that folder is its
base's, and the release top was built again before the runs above.

Trial of the spares before the full build
-----------------------------------------

On the placed database of each level with spares, sign-off's ``equiv``,
``rtl``, ``structure`` and ``crossings`` passed (the partition's 2,755
registers and the top's 3,488 were compared, the spare flops left out as
unobserved), and so did the project's equivalence proof of the placed
netlist, the floorplan and scan check and the scan shift through every
chain. Sign-off reported no spare output as a constant output. An
``[[allow]]`` entry for them made ``structure`` fail, because it matched no
finding, so the configurations list none.

Sign-off
--------

The first whole run of the top in the project's tree failed ``record``
alone, since the top's figures had moved from release 1.1's (setup +0.612 to
+0.864 ns against the release 1.0 record, cell area +4%). The record rows of
both levels were written again from that layout with ``--record``, and the
retired ``gangkhar_ec_eco`` rows were dropped.

We then cloned commit bd97657 into an empty folder with an empty build folder
and ran, in order: ``make signoff``, which rebuilt both levels from the
committed files, ran the whole sign-off of each and then the own checks (17
minutes); ``signoff run --release`` on both levels; ``make handoff-check
handoff-arcs-fails handoff-spares-fails handoff-clocks``; and ``make
eco-trial``. Every step passed, and the clone's routed DEF and netlists equal
those of the project's tree byte for byte::

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks: 6 passed, 0 failed
   signoff run --release: SIGNOFF PASS ec_partition, SIGNOFF PASS gangkhar_ec
   make handoff-check: 46 of 46 lines pass

``lock`` is not applicable in the clone, which has no locked copy beside it;
in the project's tree ``signoff lock`` passes. The own checks are the flat
timing of the strip, the scan shift through all 20 chains, the four-state
reset check, the IR sums, the floorplan figures and the TopMetal2 spacing,
each with its run on a bad input that must fail. The kit's extra DRC rules
ran on the top's GDS of this layout in a run of their own (``make
signoff-top-extra``): 862 rules, no marker, 2,312 s. ``.ci/run`` on a fresh
clone with an empty HOME passed its 16 steps in under 7 minutes.

Not run: the kit's density rules at either level (the layouts hold filler
cells and no metal fill), and a test of a settings write against a message
that waits behind a window or another message.

.. image:: ../doc/images/gangkhar_ec_spares_column.png
   :width: 600

The picture shows the strip's centre column with the spare cells in green.

.. image:: ../doc/images/ec_partition_spares.png
   :width: 600

The routed partition with its spare cells in green: eight groups and the
four flops on the grid over the lane channel, and four groups beside the
control modules.
