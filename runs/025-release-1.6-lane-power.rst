025: release 1.6, lane power and the partition rebuilt
======================================================

Release 1.5 left one goal open: the partition's standard cells take
24.618 mW over the steady virus window (run 024), where the power-recovery
target asks for at most 24.580 mW. Release 1.6 rebuilds the partition from
RTL with lanes that spend less, sets the goal to 24.080 mW (the target less
0.5 mW for the banks' output-net switching that a rebuild moves), and
rebuilds the top on the new partition views. The function, the ID, the
ports, the pass schedule and every SRAM pin's activity stay as in release
1.5.

Release run
-----------

Release 1.6 is commit 368edf6. A fresh clone of it with an empty build
folder ran ``make signoff`` in 23 min 14 s:

.. code-block:: text

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: die_area_um2=1.0341e+06 core_area_um2=1.0159e+06 cell_area_um2=3.1189e+05 power_mw=33.524 cell_power_mw=18.754
   figures: bench_cancelled_msps=16.67 bench_rx_to_can_cycles=7 power_mw=151.74 cell_power_mw=13.112
   own checks: 8 passed, 0 failed

The two ``figures`` lines are the traffic runs, each with its goals passed.
Every own check's bad input failed as it must (12 of 12, the lockstep,
gating and symmetry benches' among them). ``signoff run --release`` then
gave SIGNOFF PASS at both levels, and ``signoff/pending`` is empty. The
clone holds no locked files, so its lock check has nothing to compare; in
the project's tree ``signoff lock`` passes and both levels pass with it (30
and 31 checks). In the same clone ``make handoff`` and ``make
handoff-check`` passed all 46 read-back lines, ``make handoff-arcs-fails``
and ``make handoff-spares-fails`` failed as they must, ``make
handoff-clocks`` gave the insertion figures of the integration notes, and
``make cases-check`` wrote 18 case files again, equal to the committed ones.
The clone's routed DEFs and netlists and its synthesized netlists equal the
project tree's byte for byte (sha256). ``.ci/run`` on another clone of
368edf6 with an empty HOME gave 16 passed and 0 failed (8.3 min). The kit's
extra DRC rules on the top's GDS (``make signoff-top-extra``, in the project
tree, whose top DEF equals the clone's) ran 862 rules with no marker in
2,512 s.

Lane diagnosis
--------------

We split each lane's power before changing any RTL, on release 1.4's layout
over the steady virus window of run 024 (61,440 ns). ``make lane-power``
runs ``flow/lane_power.py`` on the sign-off run folder and the netlist that
it read. The script reads sign-off's per-instance power and walks the
netlist. It gives each lane register to a group of ``ec_lane`` and to its
load class, shares each leaf buffer's power over its sinks and each gate's
power over the registers behind it, walks the clock tree from ``core_clk``
level by level, and gives each logic cell to the stage of the registers
that its output reaches first. The lanes' totals equal the lane rows of
``flow/power_units.py`` to 1 uW, and the script fails when they don't, or
when a lane register matches no group.

The three lanes take 18.652 of the partition's 24.618 mW of standard cells
(75.8%). The update path is the largest single consumer, because in the
virus every tap of every pass updates. Its registers take 4.992 mW with
their clock, and its logic 3.792 mW, 2.622 mW of that in the four partial
products of stage 4. The filter follows with 2.292 mW of registers and
1.714 mW of logic, then the sample delay line with 1.909 mW. The clock of a
lane costs more than the power-by-unit table shows. That table gives a lane
its leaf buffers only (1.764 mW for the three lanes with their gates),
while the leaf shares, the upper cells that clock one lane alone (mostly
the update gates' own sub-trees), the lanes' share of the shared upper
cells and the gates come to 2.562 mW.

The 183 step and neighbour bits load once per pass but take 6.46 uW a bit,
against 10.4 to 10.6 uW for registers that load on every edge. Almost all
of it is clock, since their update gate is open on every virus edge.
Note that sign-off charges an idle scan flop clocked on every edge about
5.7 uW of internal power (the spare flops, and lane ``apply`` bits that
never change in the virus), twice the 2.85 uW of the specification's
clock-pin energy of 0.0214 pJ. We did not find the cause. The measured
estimates of both changes are therefore one and a half to two times those
from the energies. Either estimate
covers the 0.538 mW between run 024's 24.618 mW and the 24.080 mW goal.

.. list-table:: Lanes as the power-by-unit table counts them (mW)
   :header-rows: 1

   * - Lane
     - Registers
     - Clock tree
     - Gates
     - Logic
     - Total
     - Clock in full
   * - 0
     - 3.679
     - 0.542
     - 0.031
     - 2.035
     - 6.288
     - 0.839
   * - 1
     - 3.640
     - 0.570
     - 0.029
     - 1.969
     - 6.208
     - 0.872
   * - 2
     - 3.599
     - 0.562
     - 0.029
     - 1.965
     - 6.156
     - 0.851
   * - All
     - 10.918
     - 1.675
     - 0.089
     - 5.970
     - 18.652
     - 2.562

.. list-table:: Register groups of the three lanes, with the clock of each (mW)
   :header-rows: 1

   * - Group
     - Bits
     - Registers
     - Leaf share
     - Own upper tree
     - Gates
     - Total
     - uW a bit
   * - Sample delay line (``delayed``)
     - 180
     - 1.669
     - 0.220
     - 0.020
     - 0.000
     - 1.909
     - 10.60
   * - Step registers (``g0``, ``g1``, ``shift_u0``)
     - 111
     - 0.523
     - 0.142
     - 0.058
     - 0.003
     - 0.725
     - 6.53
   * - Neighbour samples (``beyond``)
     - 72
     - 0.330
     - 0.090
     - 0.036
     - 0.002
     - 0.458
     - 6.36
   * - Update stages 4 to 6
     - 471
     - 4.178
     - 0.585
     - 0.215
     - 0.014
     - 4.992
     - 10.60
   * - Coefficient read and write
     - 99
     - 0.956
     - 0.132
     - 0.021
     - 0.000
     - 1.108
     - 11.19
   * - Filter stages 8 and 9
     - 216
     - 1.997
     - 0.267
     - 0.027
     - 0.000
     - 2.292
     - 10.61
   * - Accumulator (``sum``)
     - 99
     - 0.843
     - 0.139
     - 0.000
     - 0.069
     - 1.051
     - 10.61
   * - Control copies
     - 66
     - 0.423
     - 0.083
     - 0.001
     - 0.000
     - 0.507
     - 7.69
   * - All
     - 1,314
     - 10.918
     - 1.657
     - 0.377
     - 0.089
     - 13.041
     - 9.92

.. list-table:: Register bits of the three lanes by load class (mW, with their clock)
   :header-rows: 1

   * - Class
     - How the RTL loads them
     - Bits
     - Total
     - uW a bit
   * - Every edge of a pass
     - on every edge
     - 561
     - 5.816
     - 10.37
   * - Every edge of a pass
     - behind the update gate
     - 471
     - 4.992
     - 10.60
   * - Every edge of a pass
     - load enable (``sum``)
     - 99
     - 1.051
     - 10.61
   * - Once per pass
     - behind the update gate
     - 183
     - 1.183
     - 6.46

.. list-table:: Logic of the three lanes by stage (mW)
   :header-rows: 1

   * - Stage
     - Cells
     - Power
   * - Update 4, partial products
     - 4,712
     - 2.622
   * - Update 5, sum of products
     - 918
     - 0.538
   * - Update 6, shift
     - 803
     - 0.332
   * - Update 7, round, add, saturate and write
     - 523
     - 0.300
   * - Filter 8, partial products
     - 2,229
     - 1.552
   * - Filter 9, product
     - 275
     - 0.162
   * - Accumulator 10
     - 539
     - 0.315
   * - Scan, SRAM pins, step loads and the rest
     - 838
     - 0.149
   * - All
     - 10,837
     - 5.970

A cell that reaches registers of several stages is split equally between
them (355 cells, 0.220 mW in all). Repair buffers count in the stage that
they serve. The tree's levels are in the script's table. Each update gate
sits at level 2, just below the root buffer, and drives a sub-tree of its
own, 7 to 12 cells in three or four levels above 31 to 39 leaf buffers.

.. list-table:: Estimated saving of the two planned changes (uW)
   :header-rows: 1

   * - Change
     - Bits a lane
     - New gates a lane
     - From the energies, a lane
     - Measured, a lane
     - From the energies, all lanes
     - Measured, all lanes
   * - Own gates for ``g0``, ``g1``, ``shift_u0`` and ``beyond[0..1]``
     - 61
     - 3
     - 227.5
     - 336.8 to 347.6
     - 682.5
     - 1,023.9
   * - Control copies driven from pass control
     - 20 (23 planned)
     - 0
     - 80.0 (92.0 on 23 bits)
     - 152.7 to 153.8
     - 240.0 (276.0)
     - 459.8

The energy figures use the specification's ``e_bit``, ``e_gate`` and
``e_gclk``, with one RTL gate (``ec_clock_gate``) for each load condition
open on one edge in 32: one for the 37 step bits and one for each
``beyond``. The measured figures take the bits' own register power and leaf
shares from the tables above, keep that power on the load edges, and charge
the gates at the specification's energies. Three of the 23 planned control
bits (``apply[8]`` to ``apply[10]``) are already gone, because synthesis
removed them as unused, so the change takes 20 flops a lane.

Not counted: the hold multiplexers and load conditions in front of the step
and neighbour registers (5 to 12 uW a lane), which the gates replace, the
upper cells of each update gate's sub-tree, which shrink with a third fewer
sinks, and the logic and longer wires of the control copies once pass
control drives them. Each change's measured saving on its own layout is
set against these estimates below.

The changes
-----------

Two changes went in, both named by the plan and both in the lanes' control
rather than in their arithmetic. The shift and saturation code and every
stage stay as they were (DR-54, DR-55), and so do the pass schedule and
every bank access.

- **Own gates for the once-per-pass registers.** ``g0``, ``g1`` and
  ``shift_u0`` sit behind a new ``ec_clock_gate`` (``u_step_gate``) that
  opens on the one edge of an updating pass on which tap 0 is at stage 3,
  and each ``beyond`` sample behind its own (``g_neighbour[k]``), open when
  tap k of an updating pass is at stage 5. The gates replace the hold
  multiplexers, since each group loads on one condition. ``beyond`` became
  a packed array, because two clocks on one unpacked array made a memory
  that sign-off's mutant prover could not model (below).
- **Tags from pass control.** The lanes take the valid and update bits of
  stages 4 to 10 straight from pass control's tag registers, and the
  first-tap and second-tap flags of stage 5 from decodes of its stage-5 tap
  in ``ec_partition.sv``, shared by the three lanes. The write enable is
  the stage-8 update bit. Three flags stay lane registers, because they
  start the lane's tightest paths: the first-tap flag at the accumulator
  (first[10] to ``sum`` was +0.3745 ns in release 1.5), now loaded from a
  shared decode of the stage-9 tap, and the penultimate- and last-tap flags
  of the end-of-lane samples (last_tap to ``partial_low``, +0.4097 ns).

We did not share the step registers between lanes. Their multiplier inputs
start paths at +0.363 ns, and one copy driving three lanes would lengthen
every one of them.

.. list-table:: Saving by change, three lanes, registers with their clock (mW, run 025 against run 024)
   :header-rows: 1

   * - Change
     - Group
     - Estimate from the energies
     - Estimate from the measured bits
     - Release 1.5
     - Release 1.6
     - Measured saving
   * - Own gates
     - Step registers and neighbour samples, 183 bits
     - 0.683
     - 1.024
     - 1.183
     - 0.338
     - 0.845
   * - Tags from pass control
     - Control copies, 66 bits before and 9 after
     - 0.240
     - 0.460
     - 0.507
     - 0.077
     - 0.430

Both measured savings lie between the two estimates. The gates saved less
than the measured-bit estimate because the neighbour samples still take
3.2 uW a bit with their gates closed. Their D pins follow the neighbour lane's
sample on every edge, and the flop's internal power counts those
transitions. Pass control, which now drives the tags into three lanes, rose
by 0.029 mW.

.. list-table:: Register bits of one lane by stage (``make lane-power``)
   :header-rows: 1

   * - Stage
     - Release 1.5
     - Release 1.6
   * - Sample delay line, stages 4 to 8
     - 60
     - 60
   * - Step registers and neighbour samples
     - 61
     - 61
   * - Update stages 4, 5 and 6
     - 93, 34, 30
     - 93, 34, 30
   * - Coefficient read and write
     - 33
     - 32
   * - Filter stages 8 and 9
     - 44, 28
     - 44, 28
   * - Accumulator
     - 33
     - 33
   * - Control copies
     - 22
     - 3
   * - All
     - 438
     - 418

The coefficient group lost the registered write enable, and the control
copies kept only the three flags above. Every stage keeps its width.

Power
-----

Power at the typical corner over the steady windows, from sign-off's
reports. Release 1.5 ran on release 1.4's layouts (run 024).

.. list-table:: Power by level and workload (mW)
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 024)
     - Release 1.5
     - Release 1.6
     - Target
   * - Partition, virus, standard cells
     - 30.725
     - 24.618
     - 23.262 (-24.3%)
     - at most 24.080
   * - Partition, traffic, standard cells
     - 25.308
     - 19.170
     - 18.754 (-25.9%)
     - at most 20.246
   * - Top, virus, standard cells
     - 38.396
     - 14.084
     - 13.758 (-64.2%)
     - at most 30.716
   * - Top, traffic, standard cells
     - 37.156
     - 13.443
     - 13.112 (-64.7%)
     - at most 29.724
   * - Strip, virus
     - 259.371
     - 210.380
     - 204.618
     - at most 259.371
   * - Strip, traffic
     - 202.260
     - 153.745
     - 151.743
     - at most 202.260
   * - Partition, virus, ``macro_power_mw``
     - 23.338
     - 23.324
     - 23.321
     -
   * - Partition, virus, clock, sequential, combinational
     -
     - 4.254, 13.924, 6.441
     - 3.825, 13.089, 6.348
     -

.. list-table:: Partition's standard cells by unit, virus window (mW, ``flow/power_units.py``)
   :header-rows: 1

   * - Unit
     - Release 1.5
     - Release 1.6
     - Change
   * - Lanes 0, 1 and 2
     - 18.652
     - 17.403
     - -1.249
   * - Pass control
     - 1.252
     - 1.281
     - +0.029
   * - History
     - 1.890
     - 1.977
     - +0.087
   * - Clock distribution (upper tree)
     - 1.509
     - 1.295
     - -0.214
   * - Everything else
     - 1.315
     - 1.306
     - -0.009
   * - All
     - 24.618
     - 23.262
     - -1.356

No power moved to the SRAMs or the top. The top's standard cells fell by
0.326 mW, with its clock power 0.394 mW lower, and the strip by 5.8 mW in the
virus, four partitions' saving and the top's. History rose by 0.087 mW with
no change to its RTL: its sample registers drive the lanes, whose cells
moved, and its clock leaves were rebuilt. The banks' and RAMs' own internal
power equals release 1.3's to the microwatt in both windows
(``checks-macro-power``), except the correlation RAM, which stays 0.196 mW
lower in the virus as before. The switching of the banks' output nets took
39.5 uW of ``macro_power_mw`` before and 36.7 uW after in the virus (39.5
and 36.9 uW in traffic), and the banks' leakage another 0.64 uW. The 0.5 mW
margin of the goal covers that share many times over (DR-53).

``make power-compare`` ran sign-off's power on every main-bench run at both
levels. The virus is still the highest. The closest is ``regport``, at
22.834 against 23.262 mW in the partition's standard cells and 13.563
against 13.758 mW at the top.

Timing, drop and area
---------------------

.. list-table:: Sign-off figures, run 025 against run 024
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Target
   * - Partition setup, slow, func and capture
     - +0.360 ns
     - +0.439 ns
     - +0.25 ns or more
   * - Top setup, slow, func and capture
     - +0.671 ns
     - +0.528 ns
     - +0.25 ns or more
   * - Flat setup and hold
     - +0.360, +0.093 ns
     - +0.439, +0.097 ns
     - +0.25 ns, 0
   * - Hold, worst corner and mode (partition, top)
     - +0.091, +0.120 ns
     - +0.093, +0.123 ns
     - 0 or more
   * - Sign-off drop in the virus window (partition, top)
     - 0.095%, 0.267%
     - 0.075%, 0.259%
     - 1.0%, 0.6%
   * - Sums at 1.25 times the virus, VDD and VSS
     - 0.44%, 0.40%
     - 0.42%, 0.36%
     - 2%
   * - Clock and SRAM pins, partition (with the top's pin) and top
     - 0.44%, 0.30%
     - 0.42%, 0.28%
     - 1.5%
   * - Top's drop at the partition pins, VDD and VSS
     - 0.27%, 0.22%
     - 0.26%, 0.22%
     - 0.45%
   * - Partition utilization, core less the banks
     - 50.8%
     - 49.4%
     - at most 53%
   * - Cells after synthesis (partition, top)
     - 15,109, 20,927
     - 14,706, 20,927
     - 38,000, 26,000

The partition's worst path is still lane 0's accumulator, now +0.439 ns.
The top's worst is the correlation update's ``hold_valid[0]`` into the
correlation RAM, +0.528 ns. The partition's clock insertion rose from 1.147
to 1.322 ns (mean, slow corner), and the top's tree, built against the new
views, took the difference. The bank read registers' arrivals now spread
over 0.083 ns, against 0.121 ns in release 1.4. The top's core_clk registers
spread over 0.915 ns (0.80 ns before), and its ungated ones over 0.241 ns.

Verification
------------

- **Lockstep.** ``make lockstep`` runs release 1.5's partition RTL, renamed
  from commit fb3fb2f, beside every partition in all 12 main-bench runs and
  compares every output and every bank pin on every edge. All were equal
  (34,499 edges a partition in the virus, 62,131 in ``reset_both``).
  ``make lockstep-fails`` sets the lane's rounding constant to 0 in a copy,
  and the virus run stops at core edge 1,152 on ``u_coef0.b_din``.
- **Gating bench.** It holds all 36 new gates to their load edge, with every
  lane constant computed from the stage numbers. ``make gating-fails`` gives
  neighbour gate 1 the tap-0 decode, and the traffic run stops at core edge
  659 on ``u_part0.g_lane[0].u_lane.g_neighbour[1].u_neighbour_gate``.
- **Equivalence.** The synthesized, placed and routed partition netlists and
  the synthesized top are EQUIVALENT to their RTL (``make equiv``, ``make
  equiv-routed``). Sign-off's ``equiv`` and ``rtl`` checks passed at both
  levels.
- **Load classes.** ``make register-classes`` passes in both windows, with
  the 183 step and neighbour bits classed once per pass behind their own
  gates.
- **Mutants.** The draw ran on the candidate RTL in a scratch copy before the
  change was adopted. The design's own bench catches 26 of 30 and 18 of 20
  in the partition (every bench 29 and 19), and 27 of 30 and 20 of 20 at the
  top (29 and 20), against bars of 26 and 14. Survivor 30 of the partition's
  own bench is new to this draw: a bit of the shift stage's arm for R = 0.
  No input at the top's ports reaches that arm (specification, "Range of the
  step and of R"), so no change to the main bench can catch it. A new bench
  of the partition alone (``tb/ec_partition_symmetry_tb.sv``, an extra bench
  of its configuration) drives every line with a constant reference, so that
  the three lanes must write the same word on every edge, and sends steps
  with R = 0 and steps that saturate both ways. It catches survivor 30, and
  ``make symmetry-fails`` stops it on a one-bit change in lane 1's R = 0 arm.
  The survivors of every bench are the partition's 21 (pass control's
  ``tag_valid`` without its reset) and 93 (the step registers' load
  condition in pass control), which release 1.5's draw had as 22 and 92,
  and the top's 25.
- **Coverage**, the design's own bench: partition 99.0% of lines and 98.5% of
  branches, top 99.1% and 93.5%.

Failed runs
-----------

- The first mutant draw of the candidate had ``beyond`` as an unpacked
  array written under two gated clocks. Synthesis's front end made it a
  memory with two write clocks, which the mutant prover could not read
  (``Cannot find the model for subcircuit $mem_v2``), so no survivor was
  tried for equivalence. Two mutants that release 1.5's draw had proved
  equivalent were then counted as survivors, and the own bench stood at 25
  of 30, under the bar. A packed array fixed it, and the next draw gave 26.
- The first ``make lane-power`` on the new layout stopped, because two
  inferred gates clock accumulator bits of two lanes. The lanes' ``sum``
  registers now share one enable, pass control's stage-10 valid bit, and
  synthesis fills each gate with up to eight of them. The script now spreads
  such a gate's power over its registers and lists it.
- ``make eco-trial`` on the new layouts passes on the partition. At the top
  the router again cured two antenna violations with diodes, and the edit
  stage stops there, as in release 1.5.
