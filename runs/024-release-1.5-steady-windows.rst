024: release 1.5, power and drop over steady windows
====================================================

Runs 022 and 023 took power from a 24-frame virus and a 48-frame traffic
case, both started from reset with an empty reference history. Tap k of a
line holds data only from the line's k-th sample on, and lane l holds taps
32l to 32l+31, so lanes 1 and 2 multiplied zeros in the virus (0.012 and
0.015 mW of logic against 0.672 mW in lane 0 in run 022), lane 2 never
carried data in traffic and lane 1 only in its last 16 samples. The solver's
window and update terms saw the same short history. Release 1.5 lengthens
both cases to 130 frames, takes sign-off's power and drop over the last 32
frames alone, measures release 1.3 and release 1.4 again on their own
layouts, and restates release 1.4's power targets on these figures. No cell,
wire or netlist changes.

Release run
-----------

Release 1.5 is commit fb3fb2f. A fresh clone of it with an empty build folder
ran ``make signoff`` in 22 min 8 s:

.. code-block:: text

   SIGNOFF OPEN ec_partition (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN gangkhar_ec (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults
   figures: die_area_um2=1.0341e+06 core_area_um2=1.0159e+06 cell_area_um2=3.2036e+05 power_mw=33.942 cell_power_mw=19.17
   figures: bench_cancelled_msps=16.67 bench_rx_to_can_cycles=7 power_mw=153.74 cell_power_mw=13.443
   own checks: 7 passed, 0 failed

Both open items are the rows of ``signoff/pending``: the partition's virus
standard-cell goal, and the top's ``levels`` check, which follows the
partition's verdict. The two ``figures`` lines are the traffic runs, each
with its goals passed, and every own check's bad input failed as it must.
``signoff run --release`` fails at both levels on those items and nothing
else, since a release allows nothing open:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail cell_power_mw: 24.618 (at most 24.58) [open: ...]
   SIGNOFF FAIL ec_partition (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL gangkhar_ec (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

In the same clone ``make handoff`` and ``make handoff-check`` passed all 46
read-back lines, ``make handoff-arcs-fails`` and ``make
handoff-spares-fails`` failed as they must, and ``make cases-check`` wrote
18 case files again, equal to the committed ones. The clone holds no locked
files, so its lock check has nothing to compare; in the project's tree
``signoff lock`` passes. The clone's routed DEFs, netlists with and without
supply pins, synthesized netlists and partition views (LEF and three
Liberty files) equal those of run 023's clone of release 1.4 byte for byte
(sha256), and so do the project tree's. The GDS files differ only in the
date fields of their library and structure records; a scratch comparison
of every record without those fields found them equal. ``.ci/run`` on
another clone with an empty HOME gave 16 passed and 0 failed (8.2 min).
The kit's extra DRC rules on the top's GDS (``make signoff-top-extra``) ran
862 rules with no marker in 2,559 s.

Before the release run, the project's tree ran the same sign-off on release
1.4's build with ``--record``, which renewed the power figures of
``runs/signoff.csv``; the other figures did not move.

Cases and windows
-----------------

``model/gen_cases.py`` writes both cases with 130 frames, 98 of fill and 32
of steady operation (the specification's power section derives them).
Regenerating all cases changed exactly the four files of the two workloads
and left every other case equal byte for byte. The generator now checks
traffic against the first 130 samples of the convergence data, a length it
takes from the case, and ``make cases-check`` writes both workloads again
and compares them; with one word of the committed ``virus.exp.hex`` changed
it stopped at that file, as it must.

.. code-block:: text

   virus        edges  34176  events  8323  cans  4160  updates  4160  reads   1  checks 20800
   traffic      edges  38144  events  8349  cans  4160  updates  1354  reads  24  checks 15188

Replay edge 0 is at 2,673.75 ns in the main bench, on release 1.4's RTL in
both simulators and on release 1.3's RTL, in both workloads. Each window
spans frames 98 to 129, each boundary a quarter period before its rising
edge:

.. list-table::
   :header-rows: 1
   :widths: 16 28 32

   * - Workload
     - Replay edges
     - Window (ns)
   * - Virus
     - 25,600 to 33,792
     - 194,671.875 to 256,111.875
   * - Traffic
     - 25,088 to 33,280
     - 190,831.875 to 252,271.875

Every windowed sign-off run reports ``workload_ns`` = 61,440 and "activity is
counted from 194672 to 256112 ns of the run's 258742" (virus) or "from
190832 to 252272 ns of the run's 288502" (traffic), at both levels and on
both releases.

Run times
---------

CPU seconds of each main-bench run from sign-off's logs (``bench`` and
``gatesim``, the slowest of the four starts on each netlist). The top's
gate-level runs simulate the partitions as RTL, and the partition's runs
simulate four partition netlists inside the top's RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 12

   * - Runs
     - Top RTL
     - Top synth.
     - Top final
     - Part. RTL
     - Part. synth.
     - Part. final
   * - virus, before (run 023 cases)
     - 0.05
     - 0.09
     - 0.09
     - 0.06
     - 0.69
     - 0.72
   * - virus, 130 frames
     - 0.30
     - 0.50
     - 1.05
     - 0.26
     - 2.76
     - 2.51
   * - traffic, before
     - 0.12
     - 0.21
     - 0.21
     - 0.12
     - 1.18
     - 1.08
   * - traffic, 130 frames
     - 0.27
     - 0.87
     - 0.91
     - 0.30
     - 2.72
     - 2.46
   * - reset_reg, before
     - 0.22
     - 0.35
     - 0.51
     - 0.22
     - 1.88
     - 1.68
   * - reset_reg, 130-frame traffic
     - 0.27
     - 0.58
     - 0.78
     - 0.27
     - 2.87
     - 2.99
   * - All runs, before
     - 2.83
     - 4.71
     - 6.32
     - 2.70
     - 24.60
     - 23.10
   * - All runs, 130 frames
     - 3.51
     - 7.59
     - 7.78
     - 3.38
     - 31.22
     - 28.68

Sign-off's ``rtl_simulation_s`` is 3.51 s for the top's runs and 3.38 s for
the partition's, against its 40 s. The partition's runs on the synthesized
netlists take 31.2 s together, the longest set, and still within 40 s. No
run was shortened. The figures come from two sign-off runs of ``bench`` and
``gatesim`` side by side (``build/signoff/r15_time_*``), so wall times were
noisy and CPU times are given. The gating bench, an extra bench of both
configurations, replays traffic too: its traffic run took 0.66 s of CPU in
the coverage check of the release run, against 0.29 s in run 023's.

The virus is the worst case
---------------------------

``make power-compare`` ran sign-off's power on every main-bench run at both
levels on release 1.4's final layouts, each over the last 8,192 edges of its
longest stretch of sample flow (the whole stretch where shorter), against
the virus window. A first version took each run's whole stretch, fill
included, and put ``regport``'s top standard cells 2.4% below the virus; the
end of the stretch is the fairer match to the virus's steady window and
brought it to 1.3%. Power in mW, partition first:

.. code-block:: text

   run             from_ns       to_ns from_edge  to_edge  edges  power_mw  macro_mw  cells_mw  verdict
   virus        194671.875  256111.875     25600    33792   8192   47.9424   23.3239   24.6185  virus
   traffic      191791.875  253231.875     25216    33408   8192   33.3647   14.3557   19.0090  below the virus
   impulse      214831.875  276271.875     28288    36480   8192   24.0250   13.6394   10.3856  below the virus
   correlated   253231.875  314671.875     33408    41600   8192   43.5097   21.6864   21.8233  below the virus
   neighbours     7471.875   68911.875       640     8832   8192   28.4605   15.6937   12.7668  below the virus
   protocol      29551.875   42031.875      3584     5248   1664   33.5940   19.5121   14.0819  below the virus
   bounds       207151.875  268591.875     27264    35456   8192   29.5783   13.8081   15.7702  below the virus
   reset_core   349471.875  390751.875      1536     7040   5504   30.0233   16.8880   13.1353  below the virus
   reset_reg    191791.875  253231.875     25216    33408   8192   33.3647   14.3557   19.0090  below the virus
   reset_both   399031.875  440311.875      1536     7040   5504   30.0233   16.8880   13.1353  below the virus
   regport      380274.375  441714.375     27776    35968   8192   46.3818   22.2243   24.1575  below the virus

   virus        194671.875  256111.875     25600    33792   8192  210.3802  196.2963   14.0838  virus
   traffic      191791.875  253231.875     25216    33408   8192  151.3892  137.9686   13.4205  below the virus
   impulse      214831.875  276271.875     28288    36480   8192  112.8693  100.5756   12.2937  below the virus
   correlated   253231.875  314671.875     33408    41600   8192  191.7969  178.4970   13.2999  below the virus
   neighbours     7471.875   68911.875       640     8832   8192  131.5018  118.3234   13.1785  below the virus
   protocol      29551.875   42031.875      3584     5248   1664  151.1758  138.4732   12.7026  below the virus
   bounds       207151.875  268591.875     27264    35456   8192  135.7974  122.8072   12.9902  below the virus
   deadline       6511.875   50544.375       512     6383   5871  156.9620  143.9783   12.9838  below the virus
   reset_core   349471.875  390751.875      1536     7040   5504  137.2264  124.4837   12.7427  below the virus
   reset_reg    191791.875  253231.875     25216    33408   8192  151.4200  137.9733   13.4467  below the virus
   reset_both   399031.875  440311.875      1536     7040   5504  137.2266  124.4837   12.7430  below the virus
   regport      380274.375  441714.375     27776    35968   8192  203.8774  189.9757   13.9017  below the virus
   power-compare: PASS

The partition's bench leaves ``deadline`` out of its runs, so that run's
partition figure serves only the top's row. ``make power-compare-fails``
measured the virus over the 64 edges before its replay (5.95 mW of the top's
standard cells), and every run beat it, as it must. The stretches come from
the RTL in the simulator (``tb/gangkhar_ec_span_tb.sv``), and each sign-off
run's length and window are checked against them.

Power
-----

Sign-off's power at the typical corner in func mode over the windows, mW.
Standard cells are power less macros. At the top the macros are the four
partitions, each at its own run of the same workload and window, and the two
RAMs, so the top's power is the strip's. Release 1.3 was measured in a clone
of e59e43b with a copy of its build (layouts equal to run 022's byte for
byte), the new case files and the same windows; its top traffic run counts
each partition at its traffic figure.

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
     - 54.063
     - 4.502
     - 19.295
     - 6.927
     - 23.338
     - 30.725
     -
   * - Partition, virus, 1.4
     - 47.942
     - 4.254
     - 13.924
     - 6.441
     - 23.324
     - 24.618
     - -19.9%
   * - Partition, traffic, 1.3
     - 40.094
     - 3.596
     - 15.748
     - 5.964
     - 14.786
     - 25.308
     -
   * - Partition, traffic, 1.4
     - 33.942
     - 3.356
     - 10.278
     - 5.536
     - 14.772
     - 19.170
     - -24.3%
   * - Strip, virus, 1.3
     - 259.371
     - 10.061
     - 20.441
     - 7.893
     - 220.975
     - 38.396
     -
   * - Strip, virus, 1.4
     - 210.380
     - 4.934
     - 5.276
     - 3.874
     - 196.296
     - 14.084
     - -63.3%
   * - Strip, traffic, 1.3
     - 202.260
     - 10.061
     - 20.116
     - 6.978
     - 165.105
     - 37.156
     -
   * - Strip, traffic, 1.4
     - 153.745
     - 4.934
     - 4.988
     - 3.521
     - 140.302
     - 13.443
     - -63.8%

Against the short cases the partition's power rose by half: release 1.3's
from 35.997 to 54.063 mW in the virus, release 1.4's from 29.579 to 47.942 mW.
The saving in mW hardly moved (6.4 to 6.1 mW in the partition's virus, 24.8 to
24.3 mW at the top), but release 1.3's partition standard cells grew by 10.7
mW, 9.6 of it in the lanes, so the same saving became 19.9% where it was
32.1%.

By unit (``flow/power_units.py``), the virus, mW of registers, clock gates,
clock tree and logic, then the total:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Unit
     - Release 1.3
     - Release 1.4
   * - Lane 0
     - 3.682 / 0.006 / 0.525 / 2.039 / 6.253
     - 3.679 / 0.031 / 0.542 / 2.035 / 6.288
   * - Lane 1
     - 3.649 / 0.006 / 0.537 / 1.982 / 6.174
     - 3.640 / 0.029 / 0.570 / 1.969 / 6.208
   * - Lane 2
     - 3.667 / 0.006 / 0.540 / 1.987 / 6.200
     - 3.599 / 0.029 / 0.562 / 1.965 / 6.156
   * - Update store
     - 3.123
     - 0.385
   * - History
     - 2.307
     - 1.890
   * - Pass control
     - 2.150
     - 1.252
   * - Error former
     - 1.958
     - 0.281
   * - Lane sum
     - 1.056
     - 0.344
   * - Partition clock distribution
     - 1.200
     - 1.509
   * - Top: solver
     - 20.491
     - 7.788
   * - Top: bus pipelines
     - 10.235
     - 2.317
   * - Top: noise estimators
     - 1.920
     - 0.457
   * - Top clock distribution
     - 3.982
     - 2.972

In run 022 lane 0 took 3.660 mW and lanes 1 and 2 2.70 mW each, nearly all
of it clock and register power. Now each lane takes 6.2 mW, 2.0 mW of it
logic, and the three lanes are 18.6 of release 1.3's 30.7 mW. They work on
every edge of a pass, so the gates of release 1.4 save nothing in them. In
traffic each lane takes 4.47 to 4.54 mW, and lane 2's logic rose from 0.01
to 1.7 mW.

SRAM power
----------

Each SRAM's own internal power (``internal_w`` of sign-off's per-instance
file), mW. The check ``checks-macro-power`` holds release 1.4's to these
release 1.3 figures exactly, and passed (12 instances at or below, 0 above);
with ``u_coef0`` set 1 uW above its bound it failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Instance
     - Virus, 1.3
     - Virus, 1.4
     - Traffic, 1.3
     - Traffic, 1.4
   * - u_coef0.u_mem
     - 8.1103
     - 8.1103
     - 3.8396
     - 3.8396
   * - u_coef1.u_mem
     - 8.0211
     - 8.0211
     - 3.7419
     - 3.7419
   * - u_hist0.u_mem
     - 3.6101
     - 3.6101
     - 3.6071
     - 3.6071
   * - u_hist1.u_mem
     - 3.5423
     - 3.5423
     - 3.5433
     - 3.5433
   * - u_solver.u_corr_ram.u_mem
     - 3.3974
     - 3.2018
     - 3.3972
     - 3.2057
   * - u_solver.u_noise_ram.u_mem
     - 1.3199
     - 1.3199
     - 1.3249
     - 1.3249

The banks' figures are the same floating-point numbers in both releases. The
switching of the banks' output nets, which the wires set, is 39.5 uW on
release 1.4 against 53.7 uW on release 1.3 in the virus (39.5 against 53.5
uW in traffic), so the partition's ``macro_power_mw`` is 23.324 against
23.338 mW. On the short cases it was 0.4 uW higher (DR-48).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 12 14 14

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
     - Goal, at most
     - Result
   * - Partition standard cells, virus
     - 30.725
     - 24.618
     - -19.9%
     - 24.580
     - misses by 0.038
   * - Partition standard cells, traffic
     - 25.308
     - 19.170
     - -24.3%
     - 20.246
     - met
   * - Top standard cells, virus
     - 38.396
     - 14.084
     - -63.3%
     - 30.716
     - met
   * - Top standard cells, traffic
     - 37.156
     - 13.443
     - -63.8%
     - 29.724
     - met
   * - Strip, virus
     - 259.371
     - 210.380
     - -18.9%
     - 259.371
     - met
   * - Strip, traffic
     - 202.260
     - 153.745
     - -24.0%
     - 202.260
     - met

Each goal is 0.8 times release 1.3's figure, or its figure for the strip,
cut to three decimals. The partition's virus goal misses and stands in
``signoff/pending``:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail cell_power_mw: 24.618 (at most 24.58) [open: ...]
   SIGNOFF OPEN ec_partition (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  levels       0 of 1 items passed, 0 s
           fail ec_partition: build/signoff/ec_partition/report.json says OPEN [open: ...]
   SIGNOFF OPEN gangkhar_ec (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Release 1.5 may change no layout, so the partition's miss waits for the next
rebuild. The lanes' registers and logic are 18.6 of the partition's 24.6 mW
and work on every edge, so the power must come from the lanes themselves.

Drop
----

Sign-off's static drop over the virus window (limits 1.0% partition, 0.6%
top), and the project's sums (``make checks-ir``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.3, VDD
     - 1.3, VSS
     - 1.4, VDD
     - 1.4, VSS
   * - Partition alone
     - 0.071%
     - 0.092%
     - 0.083%
     - 0.095%
   * - Top alone
     - 0.414%
     - 0.303%
     - 0.267%
     - 0.223%
   * - Both levels at 1.25 times the virus (2%)
     - 0.61%
     - 0.49%
     - 0.44%
     - 0.40%
   * - Top at the partition supply pins, virus (0.45%)
     - 0.31%
     - 0.26%
     - 0.27%
     - 0.22%
   * - Partition clock and SRAM pins with the top's drop, 1.25x (1.5%)
     - 0.48%
     - 0.44%
     - 0.44%
     - 0.40%
   * - Top clock and SRAM pins, 1.25x (1.5%)
     - 0.52%
     - 0.38%
     - 0.30%
     - 0.23%

On the short cases release 1.4's sums were 0.28% and 0.26%. On release 1.4's
top the worst drop now sits at ``u_part3``'s VDD pin (3.20 mV) and
``u_part0``'s VSS pin (2.68 mV), where the partitions' 47.9 mW each enter.
At the clock buffers the top's worst is 2.85 mV at ``clock_south_west_4``,
its clock gates 2.77 mV and its SRAM pins 2.12 mV; in the partition 1.00 mV
at the clock buffers, 0.79 mV at the gates and 0.38 mV at the SRAM pins (VDD,
virus, one level alone). The maps in ``doc/images`` are drawn from this run.

The IR sums used to walk the clock tree through buffers, inverters and gates
alone, and stopped at the tree's delay cells. At the top they judged 125 of
release 1.4's 1,390 clock cells (6 of 81 gates) and 65 of release 1.3's 706.
The virus figures above were checked with every cell, and the script now
walks through ``sg13g2_dlygate4sd*`` cells, so it finds all 1,390. On release
1.3's traffic VSS the old walk had missed the worst clock pin (3.215 against
3.17 mV).

Register load classes
---------------------

``make register-classes`` dumps every register over each power window and
holds it to its class. On both releases, at both levels and in both
workloads, no register with a load enable changed more often than its class
allows. The dumped window and every configuration's ``from_ns`` and
``to_ns`` were held to replay edge 0; that check failed as it must on a
window one edge off, on a configuration moved by an edge and on a short dump.
In the window lanes 1 and 2 change as many register bits as lane 0 (1.33 to
1.35 million bit changes a lane in every partition in the virus, against
about 5,400 for lanes 1 and 2 in the old default window). The class counts
equal run 022's, except one more message bit at release 1.4's top
(``u_solver.u_noise.difference[0]``). No register write falls in either
window, so the register-write class is only seen to hold still, and the
error queue never loads there.

Coverage and mutants
--------------------

The lengthened cases moved no coverage or mutant figure. Sign-off gives two
figures for each, one over every bench of the configuration and one over the
design's own bench alone, which is what binds at a release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Lines and branches, every bench
     - 99.1%, 98.6%
     - 99.5%, 94.4%
   * - Lines and branches, the design's own bench
     - 99.1%, 98.6%
     - 99.1%, 93.6%
   * - Mutants of 30 and of 20 in control, every bench
     - 29, 19
     - 29, 20
   * - The same, the design's own bench
     - 27, 18
     - 28, 20

Run 023 gave the top's own-bench coverage (99.1% and 93.6%) and the README
of release 1.4 the figures over every bench (99.5% and 94.4%); both were
right for their bench sets. The survivors are the partition's 22 and 92 and
the top's 25, as before.

Layouts
-------

The routed DEFs, netlists (with and without supply pins), synthesized
netlists and partition views of this tree equal those of run 023's fresh
clone byte for byte (sha256). The two GDS files differ only in their
library and structure date stamps: compared record by record without those
fields, they are equal. Release 1.3's measurement copy equals run 022's
build byte for byte, GDS included.

What failed or went unchecked
-----------------------------

- The partition's virus standard-cell goal, above.
- The virus beats every other run, but at the top ``regport`` comes within
  2.4% in standard cells.
- The windows rest on replay edge 0 found on the RTL; sign-off runs the
  final netlists, and only its ``workload_ns`` and the run lengths tie the
  two together.
