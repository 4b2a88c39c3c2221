023: release 1.4, power recovery by clock gating
================================================

Release 1.4 is an all-layer revision. Release 1.3's RTL and model patches are
folded into ``rtl/`` and ``model/``, the testbench is release 1.3's locked
bench, and both levels are rebuilt from the RTL with clock gates. The
function is release 1.3's at every port and register, and the ID stays
0xEC04. The figures before are run 022's, on release 1.3's own layouts.

Release run
-----------

Release 1.4 is commit da7be24. A fresh clone of it with an empty build folder
ran ``make signoff`` in 19 min 10 s:

.. code-block:: text

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: die_area_um2=1.0341e+06 core_area_um2=1.0159e+06 cell_area_um2=3.2036e+05 power_mw=19.613 cell_power_mw=11.513
   figures: bench_cancelled_msps=16.67 bench_rx_to_can_cycles=7 power_mw=92.806 cell_power_mw=11.068
   own checks: 6 passed, 0 failed

The two ``figures`` lines are the traffic runs of the partition and the
strip, each with its goals passed, and every own check's bad input failed
as it must. The clone holds no locked files, so its lock check has nothing
to compare; in the project's tree ``signoff lock`` passes. ``signoff run
--release`` gave SIGNOFF PASS at both levels on the same build, ``make
handoff-check`` passed all 46 lines, and ``make handoff-arcs-fails`` and
``make handoff-spares-fails`` failed as they must. The clone's routed DEFs
and netlists equal those of the project's tree, byte for byte. ``.ci/run``
on another clone with an empty HOME gave 16 passed and 0 failed (6.6 min).
The kit's extra DRC rules on the top's GDS (``make signoff-top-extra``) ran
862 rules with no marker in 2,136 s.

Clock gates
-----------

Synthesis infers gates from the registers' own enables in the partition,
with the kit's gate that has a test enable, 4 to 8 registers a gate so that
each gate is a leaf of the tree. At the top it takes no enable, because every
top register is reset by a reset stage ORed with ``test_mode`` (the tools
README gives the trial). There the registers with enables take RTL gates on
the OR of every condition under which they change, with their code and hold
multiplexers kept. Pipeline stages that load on every edge take RTL gates on
their own valid bits at both levels, on both edges of the two-edge stages in
``det`` and the divider.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Gates
     - Partition
     - Top
   * - Inferred by synthesis
     - 153 (1,094 registers)
     - 0
   * - RTL, pipeline stages
     - 5 new and the lanes' 3 (841 registers)
     - 52 (2,222 registers)
   * - RTL, registers with an enable
     - none
     - 29 (966 registers)
   * - Registers behind a gate
     - 1,935 of 2,755 (70.2%)
     - 3,188 of 3,490 (91.3%)

Every gate's test enable is on ``scan_en``: the scan stage moves the inferred
gates' test enables from their tie-offs, and the top's scan stage stops if a
gate's test enable is elsewhere.

Power
-----

Sign-off's power at the typical corner, mW. Standard cells are power less
macros. At the top the macros are the four partitions, each at its own run
for the same workload, and the two RAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 12 10

   * - Level, workload
     - Power
     - Clock
     - Sequential
     - Combinational
     - Macros
     - Standard cells
     - Change
   * - Partition, virus, 1.3
     - 35.997
     - 4.273
     - 14.468
     - 1.237
     - 16.019
     - 19.978
     -
   * - Partition, virus, 1.4
     - 29.579
     - 3.984
     - 8.680
     - 0.896
     - 16.019
     - 13.559
     - -32.1%
   * - Partition, traffic, 1.3
     - 26.145
     - 3.748
     - 12.808
     - 1.490
     - 8.099
     - 18.045
     -
   * - Partition, traffic, 1.4
     - 19.613
     - 3.435
     - 6.926
     - 1.152
     - 8.100
     - 11.513
     - -36.2%
   * - Strip, virus, 1.3
     - 185.041
     - 10.061
     - 20.328
     - 6.614
     - 148.039
     - 37.003
     -
   * - Strip, virus, 1.4
     - 134.450
     - 4.767
     - 4.569
     - 2.899
     - 122.215
     - 12.235
     - -66.9%
   * - Strip, traffic, 1.3
     - 143.599
     - 10.061
     - 19.858
     - 5.688
     - 107.994
     - 35.607
     -
   * - Strip, traffic, 1.4
     - 92.806
     - 4.634
     - 4.034
     - 2.401
     - 81.738
     - 11.068
     - -68.9%

The strip's traffic power of release 1.3 is corrected as in run 022 (each
partition at its own traffic figure). The strip falls by 27.3% in the virus
and 35.4% in traffic.

The partition saved about what run 022 expected from the clock pins (4.4 mW
expected, 6.4 mW in the virus), and more in the registers' data power,
because the input, message and sum stages no longer follow their inputs
between samples. The lanes, busy on every edge of a pass, keep 7.0 of the
partition's 8.7 mW of register power. The top saved far more than the 35%
expected: 91% of its registers sit behind gates, the bus and solver stages
stop toggling their data between messages, and the clock tree's leaves went
from the tree builder's ``sg13g2_buf_8`` to ``sg13g2_buf_2``. On the first gated
layout the 457 ``sg13g2_buf_8`` leaves alone took 2.1 mW in the virus. With
``sg13g2_buf_2`` leaves the whole tree of the top, gates and delay cells
included, took 4.4 mW in a trial before the last RTL change.

The banks' internal power is unchanged to the microwatt (5.567, 5.538, 2.467
and 2.442 mW). ``macro_power_mw`` of the partition is 0.4 uW higher in the
virus (16.0195 against 16.0191 mW) and 0.3 uW in traffic. All of it is the
switching power of the read-data nets of ``u_coef0`` and ``u_hist0``, whose
wires moved with the new layout. The top's RAMs fell from 4.05 to 3.90 mW in
the virus and from 3.41 to 3.29 mW in traffic.

Timing
------

Slack in ns from sign-off, with 5% derates and the setup and hold
uncertainty of the limits. Func and capture give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Mode and corner
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - Func setup, slow
     - +0.452
     - +0.360
     - +0.773
     - +0.671
   * - Func setup, typical
     - +1.505
     - +1.692
     - +3.052
     - +2.980
   * - Shift setup, slow
     - +18.374
     - +18.436
     - +1.907
     - +2.590
   * - Hold, fast
     - +0.078
     - +0.091
     - +0.122
     - +0.120
   * - Hold, slow
     - +0.272
     - +0.263
     - +0.317
     - +0.363

The partition's worst setup path runs inside lane 0's accumulator, as in
release 1.3. The flat timing of the strip, with four partition netlists and
sign-off's parasitics, is +0.360 ns setup at the slow corner and +0.093 ns
hold at the fast corner.

The worst paths into the gates' enables (``make partition-gate-timing``,
``make top-gate-timing``):

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Mode
     - Partition
     - Top
   * - Func setup, slow
     - +1.612 at ``clockgate$_131``
     - +1.712 at ``u_solver.u_restart_gate``
   * - Capture setup, slow
     - +1.612 at ``clockgate$_131``
     - +1.832 at ``u_can_stage_gate``
   * - Hold, fast
     - +0.274 at ``clockgate$_104``
     - +0.192 at ``u_rx_in_gate``

At the slow corner a gate sees the clock 0.3 to 0.7 ns ahead of its
registers, and up to 0.97 ns at the top's ``u_can_stage_gate``.

Clock trees
-----------

``make partition-clock-report`` and ``make top-clock-report``; insertion at
the slow corner, func mode, late arrivals with derates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - Partition
     - Top (core_clk)
   * - Buffers, inverters and delay cells
     - 659 (468 ``buf_2``, 88 inverters)
     - 1,260 (830 ``buf_2``, 227 ``buf_8``, 103 delay cells)
   * - Leaves
     - 529
     - 784
   * - Insertion min, mean, max
     - 1.077, 1.147, 1.291
     - 2.399, 2.867, 3.200
   * - Spread, all registers
     - 0.214
     - 0.800 (0.239 among the ungated)

In the partition the tree builder treats each gate as a sink and builds a
tree below it. At the top each spine node's gates hang on a tap of their
own, every gate's output gets its own tree, and the balance weighs a gate tap
by the registers behind its gates. A first layout that left the gates on the
register taps failed sign-off's electrical and clock checks: the gates drove
up to 20 loads and one leaf reached 152 ps of slew.

The bank read registers stay ungated. Their arrivals spread over 0.121 ns at
the slow corner (0.079 ns in release 1.3) and come 0.12 ns later on average,
and the bank read paths have at least 1.90 ns of setup slack, against
1.34 ns in release 1.3 (``make partition-bank-read-timing``).

The top's ``reg_clk`` registers behind the register port's two gates arrive
0.75 ns after its nine ungated ones. Every path between them is timed by
sign-off at the 40 ns period.

Area, cells and IR
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - Cells after synthesis
     - 17,102
     - 15,109
     - 20,873
     - 20,927
   * - Standard-cell area (um2)
     - 332,982
     - 320,365
     - 488,923
     - 506,140
   * - Utilization, cells over the core less the banks
     - 52.8%
     - 50.8%
     -
     - 24.7%
   * - Wire length (mm)
     - 857
     - 840
     - 2,816
     - 2,794
   * - Static IR, virus (sign-off)
     - 0.093%
     - 0.069%
     - 0.360%
     -

In the partition the inferred gates replace the hold multiplexers, so it
gained room (0.2 points below the limit before, 2.2 now). At the top the hold
multiplexers stay beside the RTL gates and the tree has more cells.

The project's IR sums at 1.25 times the virus, both levels added, are 0.28%
VDD and 0.26% VSS (limit 2%), and 0.27% at the worst clock buffer, clock gate
or SRAM pin (limit 1.5%).

Spare cells
-----------

The spare cells are release 1.2's in count, type and placement rule, and none
is used. Every spare flop now sits on an ungated clock leaf and a leaf of the
synchronized reset that each have room for one more load. At the top the
nearest reset leaf with room lies up to 1,106 um from a flop near the
channel ends.

The trial metal-only edit of release 1.2 (``make eco-trial``, a spare buffer
in series on one register input) ran on the new layouts after the release
commit. In the partition it passed ``frozen``, ``routing``, ``drc``, ``lvs``,
``equiv`` and ``slack``. At the top every one of them passed but ``frozen``:
the router cured two antenna violations on the net from ``u_part0``'s
``status_init_done`` with two diodes in place of fill. The edit stage now
stops when the router adds a cell.

Verification
------------

- The locked bench passes on the folded RTL (``bench``) and on every netlist
  (``gatesim``), at both levels, with throughput 16.67 per us and latency 7
  cycles.
- Each netlist is proven equal to the RTL with the gates in place, by
  sign-off's ``equiv`` and by the project's equivalence runs, which take the
  inferred gates as enables.
- The four-state reset check finds every control output and every gate
  enable known after reset: 113 gate enables in the RTL, 725 in the netlists.
  The scan check shifts all 20 chains through the gates, and both checks fail
  on new bad inputs (a gate enable without reset, one gate's test enable tied
  low).
- DR-44: the protocol, traffic and bounds runs pass on the gated RTL and
  netlists. DR-45: the virus, correlated and deadline runs and the ``det``
  assertions pass. In scratch copies during the work, ``det``'s operand gate
  on ``valid_in`` alone failed ``det_positive_check``, and the divider gated on
  its first numerator alone failed the bench.
- A bench of the gating (``tb/gangkhar_ec_gating_tb.sv``) holds each of the
  113 RTL gates to the edges that the samples, messages and register accesses
  at the ports call for. It caught both of the partition's new survivors of
  the first draw (a widened pair-gate enable, and the update store's entry
  loaded one edge late), and one widened enable of every gate kind in
  scratch copies.
- Coverage by the design's own bench: 99.1% lines and 93.6% branches at the
  top. Mutants caught: the partition's 29 of 30 and 19 of 20 (27 and 18 by
  the design's own bench, which binds at a release; survivors 22 and 92, as
  in release 1.3), the top's 29 of 30 and 20 of 20 (28 and 20 by the design's
  own bench; survivor 25). The top's draws 26 and 27, on a RAM's idle pins,
  were set aside by rule and redrawn.

Problems met on the way
-----------------------

- The first top layout left the gates on the register taps, so they had no
  tree below them: fanout 20 and 306 fF at ``u_det.u_product_gate``, and
  152 ps of clock slew. Gate taps fixed both.
- Synthesis built ``rst_n``'s OR as a NOR with inverters, and the spare-flop
  stage found no reset leaf of the polarity it expected. It now takes the
  polarity from the register resets.
- Sign-off's RTL reader took the error queue's per-entry gated writes as a
  memory. The entries are now a packed vector.
- The top's traffic run did not take the partition's power from the report
  of a power-only run, and at first counted the partitions as zero. Make now
  writes the partition's traffic figure into the top's traffic configuration.
