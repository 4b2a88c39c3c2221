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
