022: release 1.3's power, the figures that release 1.4 is judged against
=======================================================================

Release 1.4 recovers standard-cell power by clock gating. Before any change we
measured release 1.3 on its own layouts: a fresh clone of e59e43b with an
empty build folder (``make signoff``, then ``make signoff-traffic-power`` of
that release). Power is sign-off's, at the typical corner in func mode, on the
locked bench's virus run (55,222 ns) and traffic run (131,062 ns).

Power by level and group
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 12

   * - Level, workload
     - Power (mW)
     - Clock
     - Sequential
     - Combinational
     - Macros
     - Standard cells
   * - Partition, virus
     - 35.997
     - 4.273
     - 14.468
     - 1.237
     - 16.019
     - 19.978
   * - Partition, traffic
     - 26.145
     - 3.748
     - 12.808
     - 1.490
     - 8.099
     - 18.045
   * - Top, virus
     - 185.041
     - 10.061
     - 20.328
     - 6.614
     - 148.039
     - 37.003
   * - Top, traffic
     - 183.008
     - 10.061
     - 19.858
     - 5.688
     - 147.401
     - 35.607

Standard-cell power is power less macro power. At the top the macros are the
four partitions and the two single-port RAMs (4.051 mW virus, 3.414 mW
traffic). Release 1.3's traffic run of the top counted each partition at its
virus figure (4 x 35.997 mW), so its 183.008 mW is not the strip's traffic
power. With each partition at its own traffic figure the strip takes
39.021 + 4 x 26.145 = 143.599 mW in traffic, and 185.041 mW in the virus.

Power by unit
-------------

``flow/power_units.py`` sums sign-off's per-instance file by unit of the RTL
and by kind of cell. Each register goes to its unit by name, each logic cell
to the unit of the registers that it feeds, and each clock-tree cell to the
unit of the sinks it drives, with the trunk as "clock distribution". The sums
equal sign-off's groups. The main rows of the virus run (mW):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12

   * - Unit
     - Registers
     - Clock tree
     - Logic
     - Total
   * - Partition: lanes 0 to 2
     - 6.900
     - 1.445
     - 0.699
     - 9.059
   * - Partition: update store
     - 2.469
     - 0.579
     - 0.052
     - 3.100
   * - Partition: pass control
     - 1.590
     - 0.331
     - 0.131
     - 2.052
   * - Partition: error former
     - 1.389
     - 0.334
     - 0.200
     - 1.923
   * - Partition: history
     - 1.482
     - 0.329
     - 0.028
     - 1.839
   * - Partition: clock distribution
     -
     - 1.131
     -
     - 1.131
   * - Top: bus pipelines
     - 4.910
     - 1.445
     - 3.695
     - 10.050
   * - Top: solver (all units)
     - 12.969
     - 3.839
     - 2.580
     - 19.388
   * - Top: noise estimators
     - 1.413
     - 0.351
     - 0.107
     - 1.872
   * - Top: clock distribution
     -
     - 3.982
     -
     - 3.982

Registers and their clock leaves are 18.7 of the partition's 20.0 mW of
standard-cell power, and 30.4 of the top's 37.0 mW. The banks take 16.0 mW
of the partition's 36.0 mW in the virus, a share that the function sets.

The virus case ends at edge 6,864, about 27 samples a line, so the taps
beyond the first 32 only ever see zero history. Lanes 1 and 2 show 0.012 and
0.015 mW of logic against 0.672 mW in lane 0, and the activity dump agrees.
This leaves the clock figures as they are but makes any logic saving look
larger in the virus than in traffic.

Register classes
----------------

``flow/register_classes.py`` reads each register's load condition from the
RTL and counts the synthesized bits by unit and class. The activity bench
(``tb/gangkhar_ec_activity_tb.sv``) dumps every register over 4,096 edges of
steady operation in the virus and in traffic, and the script holds each
register with a load enable to its class's rate. None changed more often.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14

   * - Class
     - Partition bits
     - Top bits
   * - Every edge of a pass
     - 1,381 (471 behind the lanes' gates)
     - 213
   * - Both edges of a two-edge stage
     - 0
     - 564
   * - Once per slot pass
     - 623 (183 behind the lanes' gates)
     - 0
   * - Once per message
     - 737
     - 2,461
   * - On register writes
     - 4
     - 221
   * - Constant, test or initialization
     - 10
     - 30
   * - All
     - 2,755
     - 3,489

Registers that load on every edge in the RTL but are classed per message
follow their inputs between messages: 48 bits in the partition (the ref, rx
and upd input registers) and most solver stages and bus registers at the top.
They change more often than their class needs, and these are the pipeline
stages that take RTL gates.

Expected saving
---------------

From the typical Liberty: a scan flop's clock pin takes 0.0214 pJ on every
edge whether it loads or not, and a clock gate (``sg13g2_slgcp_1``) takes
0.0217 pJ an edge on its clock pin plus 0.0147 pJ on each enabled edge.
Adding each register's measured share of its leaf buffer, a gated bit saves
0.030 pJ (partition) and 0.035 pJ (top) on each edge that its gate holds off.
A gate of N bits at duty d pays for itself when N (1 - d) e_bit is at least
e_gate + d e_gclk, which is one bit up to d = 1/8 and two bits at d = 1/2.
Every class above has d of 1/4 or less, so the minimum group width of 4 bits
leaves a factor of two in hand.

Gating the per-pass, per-message, two-edge and register-write classes was
expected to save about 4.4 mW in the partition (22% of its standard-cell
power in the virus, 25% in traffic) and about 12.8 mW at the top (35% and
36%). The strip was expected to fall to about 154 mW in the virus and 113
mW in traffic. These figures leave out the data power of the free-running
registers, which stop toggling once gated, and the hold multiplexers that
synthesis removes.
