021: release 1.3, a hold of every line as a metal-only ECO
==========================================================

Release 1.3 adds ADAPT_HOLD_ALL (0x05), whose bit 0 holds every line from
one sample on, and makes it in metal and vias alone on release 1.2's routed
top, with the spare cells that release 1.2 placed. The partition is release
1.2's. The figures before are run 020's.

Function and tests
------------------

The RTL change is ``eco/hold_all/rtl.patch``: the register in ``ec_regfile``
with its readback, the OR into the merged ``can`` stage's hold bit in
``gangkhar_ec`` and the ID 0xEC04. The model's release 1.3 and the bench's ID
are patches too, and ``make hold-all-src`` applies all three to copies under
``build/eco/hold_all``. The main bench also had to learn that 0x05 is now a
used address, because its sweep of unused addresses writes 0x05 with bit 0
set and expects 0.

The new bench, ``eco/hold_all/gangkhar_ec_hold_all_tb.sv``, replays six cases
from the patched model on a fixed phase of the two clocks. Each new run
fails on release 1.2's RTL:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Run
     - What it does
     - On release 1.2's RTL
   * - ``hold_all_traffic``
     - every line updating with bounds at zero, ADAPT_HOLD_ALL set and
       cleared in mid-frame
     - ``can 165: line 5 update 1 data 0867, expected ... 0a4c``
   * - ``hold_all_edges``
     - writes performed at ``R+2`` to ``R+7`` of one sample, setting and
       clearing
     - ``can 98: line 2 update 1 data 247c, expected ... 1b22``
   * - ``hold_all_lines``
     - ADAPT_HOLD0 and ADAPT_HOLD1 bits set and cleared around
       ADAPT_HOLD_ALL in all four orders, with readback
     - ``access 210: register 05 reads 0000, expected 0001``
   * - ``hold_all_registers``
     - readback of 0xFFFF as 0x0001, each reset alone, idle and in traffic,
       and the first access after it
     - ``after writing FFFF: register 05 reads 0000, expected 0001``
   * - ``queued_delta``
     - DELTA_CFG written at ``S-3`` to ``S+1`` of a message that starts at
       ``R+9`` behind three others
     - only the ID read at the end of the run
   * - ``queued_settings``
     - NOISE_CFG, CONTROL and BOUND_FIXED the same way, behind three
       messages and behind a window that has waited 16 edges
     - only the ID read at the end of the run

The two queued runs are the case that release 1.2 left untested. To write
them the model had to know the edge at which a waiting message starts, which
the interface did not give. The rule was read from the solver's arbitration,
held against the RTL for about 13,000 error and window starts in random
bursts, and is now in the interface ("Error and window messages on the
correlation RAM"). Release 1.2's RTL passes both cases in full, so there is
no fault to carry into the ECO; the runs fail on it only at their ID read.
Seven hand-made changes to the settings capture (each register taken one
edge late, the restart pulse dropped, ``d`` read live or one edge early)
each fail the queued runs.

Sign-off's coverage of the patched RTL is 99.6% of lines and 99.2% of
branches, and its mutant draw catches 29 of 30 and 18 of 20. The three
survivors are release 1.2's (the top's 22, 90 and 109). Three more draws
(``--seed`` 2 to 4) all met both bars. Across the four draws the mutants
that fell in the settings capture (``tag_seq``, the noise estimator's step
line, rate and mean stages, ``ec_det``'s ``valid_in``, ``c_valid`` and
``a_hold``, the register file's settings and restart) were caught, except
two that no input can show: ``delta_taken`` loaded on every edge (``valid_in``
is never high on two edges in a row, and ``delta_taken`` is read only on the
edge after it) and ``c_valid`` without its reset (the clocks run during
reset). No draw fell on ADAPT_HOLD_ALL or on the OR. Three further draws
(seeds 5 to 7) were run afterwards as a probe. Seeds 5 and 7 met both bars
(28 and 30 of 30, 16 and 19 of 20), and seed 6 caught 25 of 30 over all
modules, one under the bar, and 18 of 20. Their fourteen survivors lie in
release 1.0 to 1.2 logic. Two of them can be seen at the ports:

- seed 6's ``test_mode`` stuck at 1 in the core reset synchronizer. The reset
  stages still clear from the raw reset, but the core leaves reset two edges
  early, so a reference two edges before the first one that the block should
  take is taken;
- seed 7's bit 1 of a window's age inverted in ``ec_corr_update``. The age
  counts 0, 3, 6, 5 and so on, so a window of partition 3 turns urgent after
  14 edges in place of 16 and moves the start of the messages behind it. The
  queued cases starved only a window of partition 0.

A new bench file, ``tb/gangkhar_ec_exact_edges_tb.sv``, catches both.
``ready_edge`` resets the core three times in traffic, at exactly the minimum
length (core reset alone, both, core reset alone), and checks that a
reference one edge before edge 264 after the release is ignored and one at
edge 264 is taken. That edge was measured on the RTL and is now in the
interface. ``urgent_window`` writes DELTA_CFG, CONTROL and BOUND_FIXED
against messages behind a partition 3 window at its urgent edge::

   seed 6 #26, ready_edge:      BENCH FAIL: after core_rst_n alone: register 08 reads 0041, expected 0001
   seed 7 #112, urgent_window:  BENCH FAIL: can 99: line 9 update 1 data 0afa, expected line 9 update 1 data 0512

With it seed 6 catches 26 of 30 and seed 7 20 of 20, and the default draw
is unchanged. These two runs test logic that release 1.2 already has, so
they are not among the new runs that must fail on release 1.2's RTL, and
they were not run on it. An extra bench does not count at a release, and by the
design's own bench alone seed 6 stays at 25 of 30; the main bench already
has the twelve runs that a bench may have. The other twelve survivors change
no output for any legal input, for reasons that can be checked in the RTL:
the normalizer reads ``det`` only in the cycle after it is written; the
registers that lose their reset (a reset stage, ``pair_valid``,
``mean_valid``, ``stage1_valid``, ``window_slot``) have inputs held at 0 for
the four cycles of the shortest reset, or are read only once reloaded; the
coefficient bank's extra write enable carries an all-zero byte mask; the
step shift bit is inverted twice before a lane reads it; ``read_tap``
counts only where ``read_valid`` gates every use; ``det_byte = 3`` needs
``det < 2^32``, which the regularization rules out; an urgent window
starts within 15 edges, so its age never wraps; and ``slot_seq`` written in
every cycle differs only for a received sample that the interface forbids.

The edit
--------

``eco/hold_all/find_nets.py`` evaluates every net of the release netlist
whose cone ends on the register port's address and write registers, the
access state, ``ready`` and the RAM read stage, over all their values, and
keeps those that compute a wanted term. The write strobe (``_00525_``), the
start of an access (``_00523_``), the decode of address bits 7 to 4
(``_03307_``) and of address 0x00 (``_16407_``), RAM data valid and write
data bit 0 all exist. Address 0x05 has no decode, since release 1.2 left it
unused.

``eco/hold_all/report.tcl`` walks the reset of ADAPT_HOLD0 and ADAPT_HOLD1
back to its root, the gate that ORs the reset synchronizer's output with
``test_mode`` (``_18454_``), and lists the 69 leaves of that tree with their
loads and recovery and removal slack. For each spare flop it finds the
nearest leaf with room under the fanout limit::

   report: spare flop spare_f13 at (3408.2, 500.9), clock clknet_leaf_29_clock_tap_clock_riser_1_west_out with 8 loads, leaf net7755 30.8 um away, register file 66.7 um away
   report: chosen flop spare_f13 on reset leaf net7755 (7 loads)

``net7755`` is the leaf that resets ``adapt_hold[0]`` itself, and has 8 loads
after the edit. The flop keeps its clock leaf and its scan connections.

The edit, ``eco/hold_all/edit.tcl`` run by ``eco/metal_edit.tcl``, takes for
each gate the nearest free spare of its type (a NOR may also be an AOI21 with
both AND inputs joined):

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - Spare
     - Type
     - Place (um)
     - Drives
   * - ``spare_g26_nand2``
     - NAND2
     - 3351.8, 529.2
     - address bits 2 and 0 both high, inverted
   * - ``spare_g26_a21oi``
     - AOI21
     - 3361.4, 536.8
     - address bits 1 and 3 both low
   * - ``spare_g31_nand2``
     - NAND2
     - 3357.6, 589.7
     - with the found decode of bits 7 to 4, inverted
   * - ``spare_g26_nor2``
     - NOR2
     - 3356.2, 536.8
     - decode of 0x05
   * - ``spare_g32_nand2``, ``spare_g26_inv0``
     - NAND2, INV
     - 3480.5, 529.2 and 3356.6, 529.2
     - load, from the write strobe and the decode
   * - ``spare_g26_mux2``
     - MUX2
     - 3362.9, 529.2
     - the flop's D (hold or load write data bit 0)
   * - ``spare_g34_nand2``, ``spare_g31_a21oi``
     - NAND2, AOI21
     - 3523.7, 514.1 and 3378.2, 589.7
     - an ID read: access start, address 0x00, no RAM data
   * - ``spare_g22_nand2``, ``spare_g31_nor2``
     - NAND2, NOR2
     - 3351.8, 385.6 and 3360.5, 593.5
     - a read of 0x05, the same way
   * - ``spare_g32_nor2``, ``spare_g31_inv1``
     - NOR2, INV
     - 3481.0, 521.6 and 3363.8, 593.5
     - read data bit 2, set on an ID read
   * - ``spare_g31_inv0``, ``spare_g22_nor2``
     - INV, NOR2
     - 3362.4, 593.5 and 3353.8, 385.6
     - read data bit 1, cleared on an ID read
   * - ``spare_g26_inv1``, ``spare_g32_a21oi``, ``spare_g31_mux2``
     - INV, AOI21, MUX2
     - 3358.1, 536.8, 3493.4, 525.4 and 3377.3, 585.9
     - read data bit 0, cleared on an ID read and the register on a read of
       0x05
   * - ``spare_g26_buf``
     - BUF
     - 3367.7, 529.2
     - the register towards the merged ``can`` stage, 250 um south
   * - ``spare_g18_mux2``
     - MUX2
     - 3360.0, 234.4
     - the hold bit of ``can_stage``, ORed with the register
   * - ``spare_f13``
     - ``sg13g2_sdfrbpq_1``
     - 3399.8, 499.0
     - ADAPT_HOLD_ALL

Twenty gates and one flop are used. Left in the strip: 15 flops, 30 NAND2,
31 NOR2, 66 INV, 32 AOI21, 32 MUX2 and 34 BUF. The data pins of
``u_reg_core.read_hold[2:0]`` and of ``can_stage[39]`` moved to the new nets.
The flop's tie cells keep their places, each on its own net with no load.

The router rewired 49 nets (``make hold-all-rerouted``): the 20 new ones,
the 4 whose loads moved, 10 found nets that gained a load, the flop's output
and reset leaf, 11 tie nets of the used spares, and two nets of the register file
(``adapt_hold[13]``, ``bound_fixed[1]``) that it moved aside. None is on
Metal1 or TopMetal1::

   rerouted: 49 nets, 0 removed, Metal2 708.3 um, Metal3 1445.9 um, Metal4 2923.9 um, Metal5 1841.9 um

The first edit also disconnected the flop's two tie cells and removed their
nets. Sign-off's ``frozen`` then counted the ties as 2 cells removed, since
a cell with no connection drops out of its netlist comparison. The ties now
keep their nets, and the count is 0.

Frozen
------

Sign-off compares the edited top with release 1.2's final layout::

   base_layers  0 changes
   ports        0 changes
   pins         0 changes
   pin_order    0 changes
   outline      0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 49

Release 1.2's views under the edit, rebuilt from ``rtl/`` and the flow, equal
the digests taken from run 020 (``make hold-all-base-check``): the
partition's netlist, DEF and GDS, its abstract and timing views at three
corners, and the top's netlist, DEF and GDS (GDS dates zeroed). A copy with
one digest changed fails. The first 16 digits of each SHA-256::

   b7968c6338a8c52e  build/partition/final.v
   3a058c807d5e9271  build/partition/final.def
   c07f927a11d3ddf5  build/partition/final.gds
   068f932d22411235  build/top/abstract/ec_partition.lef
   303ce2b968452392  build/top/abstract/ec_partition_slow.lib
   1fe928ec2a90aa02  build/top/abstract/ec_partition_typ.lib
   c8908268593a44bb  build/top/abstract/ec_partition_fast.lib
   21495ff74f273d94  build/top/final.v
   35f6824afac9b95d  build/top/final.def
   bde65bbdd4d94de0  build/top/final.gds


Timing
------

Setup / hold WNS in ns of the strip, run 020 and run 021, each mode and
corner timed alone on the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - func, capture 020
     - func, capture 021
     - shift 020
     - shift 021
   * - slow
     - +0.864 / +0.317
     - +0.771 / +0.317
     - +2.525 / +0.317
     - +1.906 / +0.317
   * - typ
     - +3.051 / +0.196
     - +3.051 / +0.196
     - +4.515 / +0.196
     - +4.194 / +0.196
   * - fast
     - +3.330 / +0.121
     - +3.330 / +0.122
     - +5.636 / +0.121
     - +5.462 / +0.122

The OR sits on the worst path: ``u_part0/can_valid`` to ``can_stage[39]``
was +1.028 ns and is now +0.771, the MUX2 adding 0.275 ns. In shift the
worst path is now the register port's crossing into ``read_hold[1]`` through
the new inverter and NOR, under the constraints' 7.5 ns maximum delay
(+1.906). The new paths (``make hold-all-paths``), worst over func, capture
and shift:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - slow setup
     - typ setup / hold
     - fast hold
   * - address, write and data hold registers to the flop (maximum delay
       7.5 ns, hold not timed as for every register write)
     - +3.181
     - +4.928 /
     - 
   * - access state, request and ready to the flop
     - +3.805
     - +5.200 / +1.268
     - +0.785
   * - the flop to itself
     - +6.120
     - +6.574 / +0.534
     - +0.326
   * - the flop to ``can_stage[39]``
     - +5.534
     - +6.227 / +0.652
     - +0.391
   * - the flop to ``read_hold[0]``
     - +6.168
     - +6.599 / +0.507
     - +0.314
   * - through the ID read to ``read_hold``
     - +2.465
     - +4.514 / +1.093
     - +0.654

Flat timing of the strip with release 1.2's four partition netlists: setup
+0.469 ns and hold +0.091 ns, as in run 020, since the worst paths lie in
the partitions.

IR, power and cells
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 020
     - Run 021
   * - Top's drop at virus power, VDD and VSS (sign-off)
     - 0.360%, 0.259%
     - 0.360%, 0.259%
   * - Both levels added, 1.25 times virus power, VDD and VSS
     - 0.51%, 0.44%
     - 0.51%, 0.44%
   * - Worst clock buffer or SRAM pin
     - 0.45%
     - 0.45%
   * - Power of the strip, virus run, typical corner
     - 185.04 mW
     - 185.04 mW
   * - Power of the strip, traffic run (``make signoff-traffic-power``), top
       alone
     - 143.6 mW, 39.0 mW
     - 143.6 mW, 39.0 mW
   * - Placed cells of the top, cell area
     - 30,625, 488,922.7 um2
     - 30,625, 488,922.7 um2
   * - Wire length of the top
     - 2,811,758 um
     - 2,815,870 um
   * - Timed endpoints
     - 22,948
     - 22,952

The top alone is the strip less four times the partition's virus figure,
which is what sign-off counts for each partition, and the strip's traffic
figure adds four times the partition's traffic figure (26.1 mW) to it, as in
run 020. The spare flop's data and reset pins and two more endpoints are
timed now.
The patched RTL synthesizes to 20,873 cells (release 1.2: 20,766); that
netlist is only the reference that the layout is proven against.

Sign-off
--------

In the project's tree the first whole run of the edited top failed
``record`` alone, for want of rows under the new configuration's name. They
were written with ``--record`` from the same layout, and the next run gave
SIGNOFF PASS with all 31 checks.

We then cloned commit e59e43b into an empty folder with an empty build folder
and ran ``make signoff``. It rebuilt release 1.2 from the committed files,
held its views to run 020's digests, applied the edit, signed off the
partition and the edited top, proved the edited netlist against the patched
RTL and ran the own checks (20 minutes, beside a CI run). The clone's edited DEF and netlist
equal the project tree's byte for byte::

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec_hold_all: 31 passed; not applicable: lock, rebuilt, faults
   hold-all-base-check: 10 views equal to release 1.2, and the changed copy fails
   hold-all-equiv-routed: EQUIVALENT (exit 0)
   own checks: 6 passed, 0 failed, and each check's bad input fails

``lock`` is not applicable in the clone, which has no locked copy beside it;
in the project's tree ``signoff lock`` passes. The own checks are the flat
timing of the strip, the scan shift through all 20 chains (1152, 1152, 1150
and 50 flops in the top's own chains, as before), the four-state reset check
on the patched RTL and on the routed netlists, the IR sums, the floorplan
figures and the TopMetal2 spacing. On the same build ``signoff run
--release`` passed at both levels, and ``make handoff-check`` passed its 46
lines, with the strip's spare view listing 21 used spares; the changed copies
of ``handoff-arcs-fails`` and ``handoff-spares-fails`` (a spare moved, one
left out, a used one listed free) failed as they must::

   signoff run --release: SIGNOFF PASS ec_partition, SIGNOFF PASS gangkhar_ec_hold_all
   make handoff-check: 46 of 46 lines pass

The kit's extra DRC rules
ran on the edited GDS in a run of their own (``make signoff-top-extra``): 862
rules, no marker, 1,910 s. ``.ci/run`` on a fresh clone of the same commit with an
empty HOME passed its 17 steps in 8 minutes.

The same sequence had passed on commit 324fa2c, before the bench of exact
edges was added. The layout is the same in both, DEF for DEF.

Not run: the kit's density rules at either level.

.. image:: ../doc/images/gangkhar_ec_hold_all_region.png
   :width: 600

The edited region, from the register file (north) to the merged ``can``
stage (south): used spares and their new nets in yellow, the four registers
whose data pins moved in cyan, free spares in green.
