026: release 1.7, step 1, the fast grade measured on release 1.6
==================================================================

The node gets a fast grade with every line at 585.9 kBd, so the core clock
is 150 MHz, taken as 6.666 ns because the testbench's clock steps in 1 ps.
One layout per level will be signed off at both grades. This first step
changes no RTL and no released layout. It makes the benches, the model, the
constraints and the configurations work at both core periods, measures
release 1.6's layouts at 6.666 ns, builds the same RTL once for 6.666 ns to
see what the flow alone gains, and ends with the plan for step 2. Release
1.6 (commit 368edf6, run 025) stays the release.

Release state
-------------

A fresh clone of commit dbdf10a, the last commit that changes anything the
build reads, ran ``make signoff`` with an empty build folder in 26 min 53 s:

.. code-block:: text

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: die_area_um2=1.0341e+06 core_area_um2=1.0159e+06 cell_area_um2=3.1189e+05 power_mw=33.524 cell_power_mw=18.754
   figures: bench_cancelled_msps=16.67 bench_rx_to_can_cycles=7 power_mw=151.74 cell_power_mw=13.112
   own checks: 8 passed, 0 failed

The traffic runs passed their goals, and all 15 bad inputs failed as they
must, the three new ones among them. ``signoff run --release`` then gave
SIGNOFF PASS at both levels at the standard grade with the changed benches.
The clone's synthesized, routed netlists and DEFs equal release 1.6's
byte for byte (sha256), so every standard-grade figure is run 025's. In the
same clone ``make cases-check`` wrote 18 standard and 44 fast case files,
all equal, and ``make handoff`` and ``make handoff-check`` passed (46 of 46
read back). ``.ci/run`` on another clone with an empty HOME gave 16 passed
and 0 failed (472 s). In the project's tree ``signoff lock`` passes, and the
standard partition passes with it, whole and with ``--release`` (30 passed).
``make signoff-fast`` in the clone:

.. code-block:: text

   SIGNOFF OPEN ec_partition_150 (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN gangkhar_ec_150 (not signed off): 28 passed; open: slack, levels; not applicable: lock, frozen, rebuilt, faults
   figures: die_area_um2=1.0341e+06 core_area_um2=1.0159e+06 cell_area_um2=3.1189e+05 power_mw=37.717
   figures: bench_cancelled_msps=18.75 bench_rx_to_can_cycles=7 power_mw=170.72
   own checks: 6 passed, 1 failed
   own checks at the fast grade: open on rows of signoff/pending alone
   edges 25600 to 33792 from edge 0 at 2429.757 ns: 173077.691 to 227685.563 ns
   edges 25088 to 33280 from edge 0 at 2429.757 ns: 169664.699 to 224272.571 ns

It took 23 min 39 s and ended with exit 0: both levels are open on the
rows of ``signoff/pending`` alone, the one failing own check is flat timing
at 6.666 ns, whose keys stand there too, and the register classes hold both
fast windows.

Benches and model at both periods
---------------------------------

At 6.666 ns against the 40 ns register clock, a register access takes more
core edges, so release 1.6's bench failed its five hold runs (``hold access
0 at edge 4256 acknowledged 39 edges later, beyond the 35 that the model
assumes``) and the settings, hold-all and exact-edges benches refused to
run (``core_clk period 6.666 ns, the cases need 7.500 ns``). The model now
keeps only the structure of the handshake (two synchronizer flops, the
access on the third core edge, the request level 1.5 register periods after
``reg_req``, the acknowledge seen four register periods after the level)
and derives every figure in core edges from the period. The benches derive
theirs the same way from ``+period_ns``.

.. list-table:: Register-port figures derived from the core period
   :header-rows: 1

   * - Figure
     - 7.5 ns
     - 6.666 ns
   * - Hold write performed, edges after its stim edge
     - 11 to 16
     - 12 to 18
   * - Hold acknowledge limit of the main bench, edges
     - 35
     - 39
   * - Cycles after which both clocks repeat their phase
     - 16
     - 20,000
   * - Rising ``reg_clk`` after the aligned replay base, ps
     - 17,950
     - 18,367
   * - Spacing of settings and register accesses, edges (12 and 30 register cycles)
     - 64 and 160
     - 73 and 181

A probe bench on the case runs saw the writes performed 11 to 16 edges
after their stim edges at 7.5 ns and 12 to 18 at 6.666 ns, and the hold
acknowledges 30 to 35 and 33 to 39 edges later, which are the derived
ranges. The 44 locked case files at 7.5 ns are read as they are, and all
44 regenerate byte for byte. The model wrote all 22 cases again at
6.666 ns into ``tests/cases/fast``, each file naming its generator and
``// core_clk period 6.666 ns``. A file without that line is a 7.5 ns file,
and a bench stops on a case of the other period. At 6.666 ns the clocks
repeat their phase only every 20,000 core cycles, so the aligned benches
start their replay at cycle 20,001, and the fast ``hold_edges`` case needs
31 more frames of writes on line 26 before its writes have met all 16
parts of the register period. ``make cases-check`` writes 18 standard and
44 fast files again, all equal (4 min 39 s).

Every run of every bench at 7.5 ns prints the same lines and ends at the
same simulated time as release 1.6's benches. The runs were built as
sign-off builds them, and their logs were compared whole, run for run (30
runs: the 12 main runs, 5 hold, 2 settings, 6 hold-all, 2 exact-edges and 3
gating).

.. list-table:: Every bench run at 7.5 ns, release 1.6's benches against these (each run's printed lines compared whole)
   :header-rows: 1

   * - Bench
     - Runs
     - Result lines, before and after
     - Before
     - After
   * - main
     - virus
     - cancelled_msps 16.67; first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - traffic
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - impulse
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - correlated
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - neighbours
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - protocol
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - bounds
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - deadline
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - reset_core
     - handshake 9 reg_clk cycles a transfer; first access 280.5 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - reset_reg
     - handshake 9 reg_clk cycles a transfer; first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - reset_both
     - handshake 9 reg_clk cycles a transfer; first access 281.4 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - regport
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - hold, hold_all, hold_phases, hold_edges
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - main
     - hold_resets
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - settings
     - delta_edges, settings_edges
     - verdict only
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - hold-all
     - hold_all_traffic, hold_all_edges, hold_all_lines, hold_all_registers, queued_delta, queued_settings
     - verdict only
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - exact-edges
     - ready_edge, urgent_window
     - verdict only
     - BENCH PASS
     - BENCH PASS, same lines and end time
   * - gating
     - traffic, deadline, regport
     - first access 282.7 cycles; rx_to_can_cycles 7
     - BENCH PASS
     - BENCH PASS, same lines and end time

At 6.666 ns every run passes on release 1.6's RTL, with ``FIGURE
cancelled_msps 18.75`` and ``rx_to_can_cycles 7``. Sign-off's gate
simulation passes at both periods (top 24 of 24, partition 22 of 22), and
the 15 extra-bench runs pass on both netlists of the top from all four
starts at both periods. The gating bench looks up the RTL's gates by name
and runs on RTL only, as before. The gating, symmetry, lockstep, activity
and span benches pass at 6.666 ns as well, and the activity bench puts
replay edge 0 at 2,429.757 ns.

.. code-block:: text

   make bench-period-fails
   BENCH FAIL: tests/cases/hold_edges.stim.hex was made for a core_clk period of 7.500 ns, this run has 6.666 ns (at 2421.700 ns, core edge 363, test=hold_edges)
   BENCH FAIL: tests/cases/fast/delta_edges.stim.hex was made for a core_clk period of 6.666 ns, this run has 7.500 ns (at 0.000 ns, core edge 0, test=delta_edges)
   make bench-window-fails
   BENCH FAIL: can 421: line 5 update 1 data ffe0, expected line 5 update 1 data ffd7 (at 32786.250 ns, core edge 4372, test=hold_edges)
   BENCH FAIL: hold access 0 at edge 4256 acknowledged 36 edges later, beyond the 35 that the model assumes (at 35181.700 ns, core edge 4691, test=hold)
   BENCH FAIL: hold access 0 at edge 4256 acknowledged 45 edges later, beyond the 39 that the model assumes (at 31421.700 ns, core edge 4714, test=hold)

``bench-window-fails`` runs all four benches at both periods on a copy of
the RTL that performs every access one core edge late, and the main bench's
hold run on a copy that acknowledges one register cycle late. At 6.666 ns
the first copy fails ``hold_edges`` only at can 1914, inside the 31 added
frames, so the extension is what catches it. Mutants and coverage at 7.5 ns
are unchanged: top 29 of 30 (own bench 27) and 20 of 20, partition 29 of 30
(own 26) and 19 of 20 (own 18), coverage 99.442/94.309 at the top and
100/100 in the partition. Coverage at 6.666 ns gives the same figures.

Constraints and configurations
------------------------------

Each grade's configuration names its design file and passes its period to
the constraints in ``CORE_PERIOD_NS`` through its modes, and make takes the
period from the grade's design file (``GRADE=fast``). The constraints derive
the clock, the top's scan ports outside shift (half the period, now
``input_pct`` and ``output_pct`` of 50 in the configuration) and the bounds
on the register-port crossings and raw resets (one functional period, in
every mode) from it. No shared file holds a 7.5 ns figure (DR-63). Rebuilding
the standard grade with the new constraints gave release 1.6's synthesized,
placed and routed netlists and DEFs byte for byte (sha256). The first
standard top run after the change failed ``levels`` and ``record``:

.. code-block:: text

   fail ec_partition: build/signoff/ec_partition_150/report.json says FAIL
   fail power_mw: 227.93, recorded as 204.62 (within 4.09)

With both grades' partition runs in one build folder, the top had taken the
fast run's report and power. Each top configuration now names its grade's
partition report, and the rerun gave ``levels`` PASS and 204.62 mW. The
standard partition passed whole with the lock (SIGNOFF PASS, 30 passed).

Release 1.6 at 6.666 ns
-----------------------

``make signoff-fast`` judges the standard layouts with the fast
configurations. On release 1.6's layouts everything passes but setup at the
slow corner, the partition's reset recovery and the top's minimum period
(which is the partition's own), and their listed rows:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.39504 ns (at least 0), g_lane[0].u_lane.sum[0]$_DFFE_PP_/Q to u_lane_sum.pair[0][32]$_DFF_P_/D; 53 of 5791 endpoints miss, by 7.79 ns in all
   fail recovery/func/slow_1p08V_125C: -0.13288 ns (at least 0), core_rst_n to u_pass_control.window_slot[1]$_DFFE_PN0P_/RESET_B; 19 of 1064 endpoints miss, by 1.615 ns in all
   fail setup/func/slow_1p08V_125C: -0.30589 ns (at least 0), u_solver.u_corr_update.hold_valid[0]$_DFFE_PP0P_/Q to u_solver.u_corr_ram.u_mem/A_ADDR[3]; 3 of 7569 endpoints miss, by 0.6657 ns in all
   fail min_period/func/slow_1p08V_125C: -0.00683 ns (at least 0), u_part0/core_clk; 4 of 4 endpoints miss, by 0.02732 ns in all
   pending: flat_setup_func_slow_150   WNS -0.395 ns at u_part2/u_lane_sum.pair[0][32]$_DFF_P_/D, TNS -31.918 ns across both levels

The first two are the partition's, the next two the top's, and capture
gives the same. The top's minimum period is the partition's own (6.673 ns),
which its timing view carries. Every other check passes at 6.666 ns, the
``sdc``, ``constrained`` and ``exceptions`` checks, the benches, coverage,
mutants and gate simulation among them. The mutant draw at 6.666 ns equals
the standard grade's (the partition's own bench 26 of 30 and 18 of 20, the
top's 27 of 30 and 20 of 20).

``make timing-classes`` times each level and the flat strip in one session
per mode and corner, with the committed constraints and sign-off's
parasitics, and sorts every endpoint into one path class by its name. Its
worst slack and TNS equal sign-off's to 1.2 ps at every level, mode and
corner. Capture gives the same figures as func.

.. list-table:: Setup at slow in func by path class, release 1.6 at 6.666 ns and the layout built for 6.666 ns (ns)
   :header-rows: 1

   * - Level
     - Class
     - At 7.5 ns
     - At 6.666 ns
     - Failing
     - TNS
     - Built for 6.666 ns
   * - Partition
     - reset (recovery)
     - +0.703
     - -0.131
     - 19
     - -1.593
     - +0.400
   * - Partition
     - lane update stages
     - +0.457
     - -0.377
     - 39
     - -5.135
     - +0.263
   * - Partition
     - lane sum
     - +0.439
     - -0.395
     - 4
     - -1.116
     - +0.525
   * - Partition
     - error former
     - +0.490
     - -0.344
     - 4
     - -0.770
     - +0.124
   * - Partition
     - accumulator
     - +0.622
     - -0.212
     - 6
     - -0.793
     - +0.511
   * - Partition
     - filter stages
     - +0.908
     - +0.075
     - 0
     - 0
     - +0.587
   * - Partition
     - bank read
     - +1.908
     - +1.074
     - 0
     - 0
     - +1.097
   * - Partition
     - bank write and address
     - +1.609
     - +0.775
     - 0
     - 0
     - +1.039
   * - Partition
     - pass control, gate enables, ports, history, update store
     - +1.676 or more
     - +0.842 or more
     - 0
     - 0
     - +0.361 or more
   * - Top
     - correlation RAM inputs
     - +0.528
     - -0.306
     - 2
     - -0.541
     - +0.635
   * - Top
     - solver
     - +0.709
     - -0.126
     - 1
     - -0.126
     - +0.069
   * - Top
     - RAM reads
     - +1.009
     - +0.175
     - 0
     - 0
     - +0.257
   * - Top
     - bus stages
     - +1.080
     - +0.246
     - 0
     - 0
     - +1.036
   * - Top
     - noise estimator, register port, ports, resets, gate enables
     - +1.181 or more
     - +0.347 or more
     - 0
     - 0
     - +0.604 or more
   * - Flat
     - all
     - +0.439
     - -0.395
     - 215
     - -31.919
     - +0.069

Every class of release 1.6 loses exactly 0.834 ns between the two periods,
the ports and resets too, whose budgets stay in nanoseconds. The worst
paths:

- Lane sum, ``g_lane[0].u_lane.sum[0]`` to ``u_lane_sum.pair[0][32]``: a
  34-bit ripple carry of about 30 cells.
- Lane update, ``u_history.sample[28]`` to
  ``g_lane[0].u_lane.partial_low[0][21]``: the sample register takes
  0.826 ns to drive 0.107 pF (its lane's delay line, ``x1`` select and both
  partial products), then the 16x6 array.
- Error former, ``rx_slot_q[2]`` to ``difference[21]``: the slot's ``y``
  selected through a buffered fanout, then the 22-bit subtraction. Its
  second stage (saturate, magnitude, compare into ``can_update``) has
  +0.174 ns.
- Accumulator, ``first_last`` to ``sum[32]``: the clear select fanned out,
  then the 33-bit add.
- Partition reset: ``core_rst_n`` with the 4.0 ns budget into 1,064 reset
  pins. The flat strip, with the top's real path from its reset stage,
  meets the same pins by +0.784 ns.
- Correlation RAM inputs, ``u_corr_update.hold_valid[0]`` to
  ``u_corr_ram.u_mem/A_ADDR[3]``: six cells of arbitration (1.49 ns), the
  select through six buffers (1.88 ns), the address select (1.85 ns) and two
  hold delay cells (1.16 ns), with the RAM clock 0.458 ns before the
  launching register's. That pin keeps +0.314 ns of hold at fast.
- Solver, ``corr_word[31]`` to ``u_corr_update.r01_next[30]``: the 31-bit
  sum after the RAM read register.

.. list-table:: Clock arrivals at the worst path of each failing class, 6.666 ns, func, slow (ns)
   :header-rows: 1

   * - Level
     - Class
     - Launching register's clock
     - Capturing register's clock
     - Skew
   * - Partition
     - lane sum
     - 1.336
     - 1.204
     - -0.132
   * - Partition
     - lane update stages
     - 1.362
     - 1.194
     - -0.168
   * - Partition
     - error former
     - 1.411
     - 1.147
     - -0.263
   * - Partition
     - accumulator
     - 1.316
     - 1.200
     - -0.116
   * - Partition
     - reset (from the port)
     -
     - 1.170
     -
   * - Top
     - correlation RAM inputs
     - 2.847
     - 2.389 (RAM)
     - -0.458
   * - Top
     - solver
     - 2.686
     - 2.692
     - +0.006
   * - Flat
     - lane sum in ``u_part2``
     - 2.682
     - 2.421
     - -0.260
   * - Flat
     - lane update stages in ``u_part2``
     - 2.707
     - 2.412
     - -0.296

Each arrival is the late one at the launching clock pin and the early one at
the capturing pin, both with the 5% derate. The partition's registers arrive
within 0.26 ns of each other on these paths, and the top's core_clk registers
over 0.92 ns in all.

Hold at fast is +0.093 ns in the partition, +0.123 ns at the top and
+0.097 ns flat, as at 7.5 ns. Shift is closed (+18.41, +1.914 and +1.913 ns
at slow). The worst shift path at the top is the register-port crossing,
bounded to one functional period, now 6.666 ns in every mode. Every port
meets its nanosecond budget at 6.666 ns except the partition's
``core_rst_n`` above. The nearest at the top are ``rx_valid`` (+1.429 ns)
and ``ref_valid`` (+1.687 ns), in the partition ``ref_valid`` (+0.841 ns).

.. list-table:: Both paths of each top RAM at 6.666 ns, func, slow (ns)
   :header-rows: 1

   * - RAM
     - Inputs, worst
     - From
     - Launch clock
     - RAM clock
     - Read into
     - Read, worst
     - Read register's clock
   * - ``u_corr_ram``
     - -0.306 (``A_ADDR[3]``)
     - ``u_corr_update.hold_valid[0]``
     - 2.847
     - 2.389 (early), 2.640 (late)
     - ``corr_word``
     - +0.522
     - 2.544
   * - ``u_noise_ram``
     - +1.553 (``A_ADDR[0]``)
     - ``u_queue.count[0]``
     - 2.730
     - 2.380 (early), 2.631 (late)
     - ``noise_word``
     - +0.175
     - 2.400

The correlation RAM's read has 0.272 ns above the margin, so a later RAM
clock could give its inputs at most 0.27 ns, and the rest must come from
logic and placement (DR-60). The noise RAM's read is 0.075 ns under the
margin, with 1.3 ns to spare on its inputs. The partition's banks read with
+1.07 to +1.14 ns, their clocks 0.53 to 0.57 ns ahead of the read registers.

Power and drop at 150 MHz
-------------------------

.. list-table:: Release 1.6's layouts over the steady windows, typical corner (mW)
   :header-rows: 1

   * - Run
     - 133.33 MHz (run 025)
     - 150 MHz
   * - Partition virus, total and standard cells
     - 46.583 and 23.262
     - 52.411 and 26.172
   * - Top virus, strip and standard cells
     - 204.618 and 13.758
     - 230.210 and 15.473
   * - Partition traffic, total and standard cells
     - 33.524 and 18.754
     - 37.718 and 21.100
   * - Top traffic, strip and standard cells
     - 151.744 and 13.112
     - 170.720 and 14.746

Every figure grows by 7.5/6.666 = 1.1251, and the top's standard cells by
1.1247 because ``reg_clk`` stays at 40 ns. The energy of a window is
unchanged (2,862 nJ for the partition's virus). The fast windows hold
8,192 edges each, and sign-off reports ``workload_ns`` = 54,607.872.
``make GRADE=fast register-classes`` finds edge 0 at 2,429.757 ns on the
RTL and holds both fast configurations' windows to it.

The drop sums at 1.25 times the fast virus are 0.47% on VDD and 0.41% on VSS
(2% allowed; 0.42% and 0.36% at 133.33 MHz), the partition's clock and SRAM
pins with the top's worst partition pin 0.47% and 0.41% (1.5%), the top's
own pins 0.32% and 0.25%, and the top's drop at the partition pins 0.29%
and 0.24% (0.45%). Sign-off's ``ir`` gives 0.084% in the partition and
0.291% at the top. ``make GRADE=fast power-compare`` passes: the virus stays
above every other main-bench run at both levels, the nearest being
``regport`` (50.888 mW in all and 25.877 mW of standard cells in the
partition, 223.804 and 15.245 mW at the top). ``make GRADE=fast
power-compare-fails`` fails on the virus over an idle stretch, as it must.

The layout built for 6.666 ns
-----------------------------

``make layout-fast`` builds release 1.6's RTL and scripts with
``GRADE=fast`` into a build folder of its own, where synthesis, repair and
the clock tree aim at 6.666 ns. Nothing in the flow was changed or tuned.
``make layout-fast-timing`` times it with the fast configurations and
``make layout-fast-power`` measures it at 133.33 MHz with the standard
ones. The flow alone closes 6.666 ns without a failing endpoint, but not
with the project's margin.

.. list-table:: Release 1.6's layouts against the layout built for 6.666 ns
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Built for 6.666 ns
   * - Partition setup at 6.666 ns, slow (ns)
     - -0.395 (53 endpoints), recovery -0.133
     - +0.124, recovery +0.398
   * - Top setup at 6.666 ns, slow (ns)
     - -0.306 (3 endpoints)
     - +0.069
   * - Flat setup at 6.666 ns, slow (ns)
     - -0.395 (215 endpoints)
     - +0.069
   * - Hold at fast, partition and top (ns)
     - +0.093 and +0.123
     - +0.086 and +0.125
   * - Cells after synthesis, partition and top
     - 14,706 and 20,927
     - 15,046 and 21,914
   * - Partition utilization (cells over the core less the banks)
     - 49.44%
     - 50.59%
   * - Partition standard cells, virus at 133.33 MHz (mW)
     - 23.262
     - 23.475
   * - Left under the 24.080 mW goal (mW)
     - 0.818
     - 0.605
   * - Top standard cells, virus at 133.33 MHz (mW)
     - 13.758
     - 14.078
   * - Strip, virus at 133.33 MHz (mW)
     - 204.618
     - 205.733

The partition's extra 0.213 mW is almost all combinational logic (+0.208 mW)
from the tighter synthesis and repair, and the top's extra 0.320 mW is
mostly its clock tree (160 more tree buffers). The SRAMs moved by 14 uW. At
about 10 uW for a bit that loads on every edge, the partition has room for
about 60 such bits at 133.33 MHz (DR-62). Its worst paths are the error
former's second stage, ``difference[18]`` to ``can_update`` (+0.124 ns), and
at the top the determinant's multipliers, ``u_det.operand_y[17]`` to
``square_high[45]`` (+0.069 ns, 35 endpoints under +0.25 ns). The
correlation RAM's inputs there have +0.635 ns and its read +0.364 ns: of
the 0.94 ns gained on its inputs, 0.105 ns comes from the RAM clock and the
rest from logic and placement. Synthesis at 6.666 ns removed
``u_solver.u_noise.difference[0]`` as unused, which it keeps at 7.5 ns. DRC,
LVS, antennas, the IR check, equivalence and the traffic runs were not run
on this layout.

Plan for step 2
---------------

Step 2 builds both levels for 6.666 ns and signs them off at both grades.
Every change below keeps the port edges, the RAM access edges and the fixed
latencies of release 1.6: the update latency of 26 edges, the filter
result's ready edge at S+44 or earlier, the bank and RAM read and write
edges, and the window and error messages' edges. None adds or moves a
register stage, so the gating bench's stage map and the lockstep bench's
edge-for-edge comparison still hold (DR-59). Each must reach +0.25 ns at
slow at 6.666 ns in func and capture at each level and flat. The costs are
at 133.33 MHz, against the 0.605 mW that the partition has left on the
layout built for 6.666 ns.

.. list-table:: Changes for step 2
   :header-rows: 1

   * - Change
     - Class
     - Must give (ns)
     - Cost at 133.33 MHz
     - Edges and latencies
   * - 1. Both levels synthesized, repaired and clocked for 6.666 ns
     - every class
     - partition -0.395 to +0.124, top -0.306 to +0.069 (measured)
     - 340 partition and 987 top cells, +0.213 mW partition and +0.320 mW
       top (measured), no register
     - no RTL change
   * - 2. The error former's flag decided from the difference by two compares
       side by side, ``difference`` above the bound and ``difference`` plus
       the bound below zero, with the saturation limits folded in. The
       saturated ``can_data`` keeps its text.
     - error former, second stage
     - +0.126 on the layout built for 6.666 ns (+0.124 to +0.25); the
       negate and one compare leave the path
     - no register, about 40 cells, a few uW (the stage loads once for each
       received sample)
     - ``can_*`` stay 7 edges after ``rx_*``
   * - 3. The determinant's multipliers split ``operand_y`` at bits 11 and 22
       into three products of at most 31 x 11 bits, summed in the existing
       sum stage
     - solver
     - +0.181 (+0.069 to +0.25)
     - about 42 product bits that load on two edges of each message, about
       0.1 mW at the top (16.6 mW under its goal), about 150 cells
     - ``a_valid``, ``b_valid``, ``c_valid`` and ``valid_out`` unchanged, so
       ``det`` and the numerators keep their edges
   * - 4. ``core_rst_n`` of the partition budgeted at 3.5 ns (the
       specification's partition port budgets)
     - partition reset
     - +0.38 (-0.133 to +0.25 on release 1.6's layout)
     - none
     - none
   * - 5. The noise RAM's clock taken about 0.15 ns earlier in the top's tree
     - top RAM reads
     - +0.075 on release 1.6 (+0.175 to +0.25); +0.257 built for 6.666 ns
     - none (its inputs keep over 1.3 ns)
     - RAM access edges unchanged
   * - 6. The top's clock tree balanced: core_clk registers within 0.5 ns of
       each other at slow, against 0.92 ns on release 1.6
     - top hold, ports and every top class
     - spread 0.92 to 0.5 ns
     - fewer balance cells, more tree buffers than release 1.6 (measured
       +0.269 mW of top clock built for 6.666 ns)
     - none
   * - 7. The correlation RAM keeps its access schedule and its clock where
       the tree puts it, with no surplus hold delay cells on its inputs
     - top RAM inputs
     - +0.556 on release 1.6; +0.635 built for 6.666 ns, 0.84 ns of it from
       logic and placement (DR-60 asks for 0.3)
     - none
     - access schedule unchanged; if the inputs fall under +0.30 the
       arbitration is decided an edge ahead from registered state
   * - 8. Watched, with no change planned: the lane update stages (+0.263
       built for 6.666 ns), where ``u_history.sample`` drives each lane's
       delay line, select and partial products
     - lane update stages
     - keep +0.25
     - a copy of the sample register would cost 36 bits on every edge,
       about 0.36 mW, so placement and drive strength come first
     - none

The lane sum (+0.525 ns), the accumulator (+0.511 ns), the filter stages
(+0.587 ns) and the bus stages (+1.036 ns) close on the layout built for
6.666 ns without a change, because synthesis at that period maps their adders
with faster structures. Step 2 also settles the dead bit
``u_solver.u_noise.difference[0]`` in the RTL.

The mutant draw runs on each candidate RTL in a scratch copy, with the main
bench at both periods, before the change is adopted (DR-61). Changes 2 and 3
rewrite a comparison and a multiplier, which the draw follows by their text,
so new survivors are possible there. The partition's own bench stands at
26 of 30, exactly the bar, and the error former's saturation lines keep
their text. The lockstep bench runs release 1.6's partition beside the new
one at both periods, and the gating bench keeps its stage map. The power
figures of release 1.6's targets are measured again on the first step 2
layout before any further change.

Failed runs
-----------

- The first ``make signoff-fast`` ran before the benches took the period:
  the top's coverage and mutants stopped on ``hold access 0 at edge 4256
  acknowledged 39 edges later, beyond the 35 that the model assumes``, and
  ``checks-macro-power`` held the 150 MHz SRAM power to release 1.3's
  133.33 MHz bounds (all six about 12.5% over). The SRAMs' own power is a
  standard-grade target, so the fast grade's own checks now leave it out.
- The first standard top run after the constraints change failed ``levels``
  and ``record`` on the fast partition's report, as above.
- ``make power-compare`` at the standard grade stopped on ``there is no file
  design.json`` after the design file moved out of the common configuration
  files. Its generated configurations now name the grade's design file and
  period, and its table equals release 1.6's.
- The first coverage build of the aligned benches did not compile a
  recursive function, which a loop replaced.

Not run: DRC, LVS, antennas, the IR check, equivalence and the traffic runs
on the layout built for 6.666 ns. Releases 1.0 to 1.6 were not rebuilt in
this run; their commits are unchanged.
