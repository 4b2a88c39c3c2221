# Gangkhar-EC

Gangkhar-EC is the echo canceller of a 32-line full-duplex copper node. Each
line runs a 96-tap filter on its 12-bit transmit reference and subtracts the
estimated echo from the 14-bit received sample, and an order-2 set-membership
affine-projection update adapts the taps whenever the error leaves that
line's bound. It is built in IHP SG13G2 at 133.33 MHz as one partition
(`ec_partition`, eight lines, three tap lanes, four SRAM banks) placed four
times in a strip, with the shared projection solver, the noise estimators and
the register port in the top level (`gangkhar_ec`): 18 SRAMs in all.

![The routed strip: u_part0 to u_part3 with the solver column in the centre](doc/images/gangkhar_ec_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the run records in [runs/README.rst](runs/README.rst).

## Release 1.5

Release 1.5 keeps release 1.4's layouts, netlists and function, and corrects
what the power and drop figures are measured on. The `virus` case ran 24
frames and `traffic` 48, both from reset with an empty reference history.
Tap k of a line holds data only from the line's k-th sample on, and lane l
holds taps 32l to 32l+31, so lanes 1 and 2 multiplied zeros in the virus,
lane 2 never carried data in traffic and lane 1 only in its last 16 samples,
and the solver's window and update terms saw the same short history. The
virus power for the supply grid, the traffic power for the budget and
sign-off's drop were all below steady state. Release 1.4's README said that
traffic was not affected, which was wrong for lane 2.

Both cases now run 130 frames: 98 samples a line until every filter, update
and window term holds data, then 32 samples of steady operation. Sign-off's
power and drop are taken over that steady window alone, 8,192 edges (frames
98 to 129), and release 1.3 was measured again from its own commit over the
same windows. Release 1.4's power targets are restated on these figures.
The specification's power section derives the windows and gives every
figure.

Release 1.5 is not signed off. The partition's standard-cell power in the
virus is 24.618 mW, 19.9% below release 1.3's 30.725 mW, where the target
asks for 20% (at most 24.580 mW). With all three lanes carrying data, the
lanes take 18.6 mW in both releases, and they work on every edge of a pass,
so no clock gate saves anything there. This release may change no layout,
so the miss stands in `signoff/pending`, and the top's `levels` check is
open with it. Every other target is met. The fix goes into the next
rebuild.

Release 1.5 is commit fb3fb2f. A fresh clone of it, with an empty build
folder, ran `make signoff` in 22 minutes. It gave SIGNOFF OPEN for the
partition on its virus standard-cell goal alone and for the top on its
`levels` check alone, the traffic runs of both levels passed their goals,
and the own checks passed 7 of 7, each bad input failing as it must.
`signoff run --release` fails at both levels on those two items and nothing
else, so release 1.5 is not released by sign-off. `make handoff-check`
passed all 46 read-back lines. The clone's routed DEFs, netlists,
synthesized netlists and partition views equal release 1.4's byte for byte,
and its GDS files differ from release 1.4's only in their date stamps.
`.ci/run` on another clone with an empty HOME gave 16 passed and 0 failed
(8.2 min). The kit's extra DRC rules ran on the top's GDS in a run of their
own (`make signoff-top-extra`): 862 rules, no marker, 2,559 s. That is run
024 in [runs/](runs/README.rst), and every figure below comes from it.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Standard-cell power, virus window (release 1.3: 30.725 and 38.396 mW) | at least 20% lower | 24.618 mW, -19.9%, open | 14.084 mW, -63.3% |
| Standard-cell power, traffic window (release 1.3: 25.308 and 37.156 mW) | at least 20% lower | 19.170 mW, -24.3% | 13.443 mW, -63.8% |
| Strip power, virus and traffic windows (release 1.3: 259.371 and 202.260 mW) | lower | | 210.380 and 153.745 mW |
| Own internal power of each bank and RAM, both windows | release 1.3's or lower | equal (23.284 mW virus, 14.732 mW traffic for the four banks) | noise RAM equal, correlation RAM 0.196 and 0.192 mW lower |
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | +0.25 ns or more at 7.5 ns | +0.360 ns | +0.671 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.436 ns | +2.590 ns |
| Hold slack, worst corner and mode | 0 or more | +0.091 ns (fast) | +0.120 ns (fast) |
| Flat timing of the top with four partition netlists | +0.25 ns setup, 0 hold | | setup +0.360 ns, hold +0.093 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 50.8% (69.4% counting the banks) | |
| Partition outline (locked at RTL freeze) | 1,034,000 to 1,034,200 um2 | 1,599.84 x 646.38 um, 1,034,105 um2 | strip 7,599.36 x 827.82 um |
| Static IR drop in the virus window (sign-off) | 1.0% partition, 0.6% top | 0.095% | 0.267% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.44% VDD, 0.40% VSS |
| The same at clock buffers, clock gates and SRAM supply pins | 1.5% | 0.44% (with the top's drop at the partition pin) | 0.30% |
| Top's drop at the partition supply pins, virus power | 0.45% | | 0.27% VDD, 0.22% VSS |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Cells after synthesis (ceilings 38,000 and 26,000) | | 15,109 | 20,927 |
| Spare cells, none used | release 1.2's | 84 gates, 4 flops | 245 gates, 16 flops |
| Line and branch coverage, every bench of the configuration | 90%, 90% | 99.1%, 98.6% | 99.5%, 94.4% |
| Line and branch coverage, the design's own bench alone (what binds at a release) | 90%, 90% | 99.1%, 98.6% | 99.1%, 93.6% |
| Mutants caught of 30, and of 20 in control, every bench (the design's own bench) | 26 and 14 | 29 (27), 19 (18) | 29 (28), 20 (20) |

The partition's figures are the same with and without its gating bench, to
the 0.1 point that sign-off gives. At the top the extra benches (the main bench's hold runs,
settings, hold-all, exact edges and gating) add 0.4 points of lines and 0.8
of branches. Release 1.4's README gave the first row alone for the top.

![The routed partition with its clock gates in red boxes and the gated registers in cyan](doc/images/ec_partition_gates.png)

### What changed from release 1.4

- The `virus` and `traffic` cases run 130 frames. Their generator's check of
  traffic against the convergence data takes its length from the case, and
  `make cases-check` writes both cases again and compares them.
- Sign-off's power is taken over each workload's steady window
  (`power.from_ns`, `power.to_ns`): the virus window in the release
  configurations, traffic's in the traffic configurations.
- The power goals are restated against release 1.3 measured over the same
  windows. `macro_power_mw` left the goals, because it carries the switching
  of the SRAMs' output wires, and the own check `checks-macro-power` in `make
  signoff` holds every bank's and RAM's own internal power to release 1.3's.
- `make power-compare` shows the virus to be the worst case at both levels,
  against every other main-bench run over the last 8,192 edges of its
  stretch of samples.
- `make register-classes` holds every register to its load class on activity
  dumped over the power windows, where lanes 1 and 2 carry data.
- The IR sums walk each clock tree through its delay cells, so every clock pin
  of the top is judged (1,390 clock cells, against 125 before).
- The drop maps and the hand-off's power figures come from the windows.
- No cell, wire or netlist changed: the routed DEFs and netlists of the
  release run equal release 1.4's byte for byte, and the GDS files differ
  only in their date stamps.

## Earlier releases

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3e28fa5 | 018 | the design |
| 1.1 | 002a380 | 019 | adaptation hold, as an ECO on the release 1.0 top |
| 1.2 | bd97657 | 020 | settings once per message, spare cells, both levels rebuilt |
| 1.3 | e59e43b | 021 | hold of every line in one write, as a metal-only ECO on the release 1.2 top |
| 1.4 | da7be24 | 023 | power recovery by clock gating, both levels rebuilt; its power figures came from the short cases, and run 024 restates them |
| 1.5 | fb3fb2f | 024 | power and drop over steady windows of longer virus and traffic cases, on release 1.4's layouts; open on the partition's virus standard-cell goal |

Each release builds from its own commit with `make signoff` in a clone of
its own, in a folder away from this checkout and any other working copy of
the current work. Sign-off's lock check compares a checkout with the locked
limits and testbench of the current work, which it finds beside the
checkout, and an older release's bench differs from them. For example,
`git clone . /tmp/gangkhar-1.3 && git -C /tmp/gangkhar-1.3 checkout e59e43b
&& make -C /tmp/gangkhar-1.3 signoff` rebuilds release 1.3, with its ECO on
the release 1.2 top, and signs it off.

## What is closed and what is open

Closed in this release are DR-48 to DR-51 of the design review. The SRAMs'
own power is held by an own check, the partition's `macro_power_mw` is now
lower than release 1.3's (23.324 against 23.338 mW in the virus), and the
goal that misses on the new figures is listed, as DR-48 asks.

Open in sign-off, and listed in `signoff/pending`:

- The partition's standard-cell power in the virus window is 24.618 mW
  against a goal of at most 24.580 mW (19.9% below release 1.3's 30.725 mW,
  where the target is 20%). The partition's sign-off is open on it, the top's
  `levels` check with it, and neither level is released by `--release`. A
  rebuild must take power from the lanes, which work on every edge of a
  pass: their registers and logic are 18.6 mW of the partition's 24.6 mW.

Open, and listed here because nothing in sign-off fails on them:

- The virus beats every other main-bench run, but the `regport` run's last
  8,192 edges come within 1.9% of it in the partition's standard cells
  (24.158 against 24.618 mW) and within 1.3% at the top (13.902 against
  14.084 mW, `make power-compare`).
- The power windows are found on the RTL (replay edge 0 at 2,673.75 ns), and
  sign-off's power runs the final netlists. Sign-off's `workload_ns` of
  61,440 ns and the register-class run's window check tie them together, but
  no netlist run prints its own edge 0.
- The top's registers with enables take RTL gates, with their hold
  multiplexers, because synthesis's inference takes no enable behind the
  top's reset (tools/README.rst). The partition's inferred gates replace
  their multiplexers.
- The bank read registers' arrivals spread over 0.121 ns at the slow corner,
  against 0.079 ns in release 1.3. Their paths have at least 1.90 ns of setup
  slack, against 1.34 ns before (run 023).
- The top's core_clk registers arrive over 0.80 ns at the slow corner, the
  gated ones later than the ungated; the ungated ones spread over 0.24 ns.
  Sign-off times every path with these arrivals.
- At the top the nearest reset leaf with room lies up to 1,106 um from a
  spare flop near the channel ends.
- The gating bench leaves out the lower bound of the lanes' update gates
  (whether a flagged sample's step is applied is not seen at the ports) and
  the end of a window's wait at the age gates, and assumes no core reset in
  the middle of a register transfer.
- The load-class check sees no register write in either power window, so the
  register-write class is only seen to hold still, and the error queue never
  loads there.
- Mutants that survive: the partition's 22 and 92 and the top's 25, each on
  logic that no input reaches, as in earlier releases.
- The kit's density rules have not run at either level: the blocks carry
  filler cells and no metal fill.
- The strip's Liberty is pessimistic on its `scan_out` arcs and the register
  port's hold arcs, within the 15 ps that the hand-off allows (the integration
  notes say why).
- The flow reads the partition's `scan_out` budget in shift mode 78 ps more
  pessimistically than sign-off, with 18 ns of slack (run 016).
- The GDS merge gives the partition's inner cells names of their own, because
  sign-off's LVS stopped on cells that shared names with the top's (run 014).
- The trial metal-only edit (`make eco-trial`) passes on the partition, but
  at the top the router cured two antenna violations on a neighbouring net
  (from `u_part0`'s `status_init_done`) with diodes in place of fill, which
  the frozen check refuses. The edit stage now stops when the router adds a
  cell. A metal-only edit there would need the violations cured in metal.
- Spare outputs are constant by design. Sign-off's structure check does not
  report them, and refuses an entry that matches nothing, so the
  configurations list none and the specification gives the reason.

## Hand-off

`make handoff` writes the views of both levels to `build/handoff` (GDS,
netlists with and without supply pins, LEF and Liberty at three corners,
SPEF at three corners, the SDC of every mode and corner, the virus IR maps
and the spare-cell list), and `make handoff-check` reads each one back. The
integration notes are in [doc/integration.rst](doc/integration.rst): views,
pins, supply taps, clocks, resets, test and power. None of the views is
committed.

Virus IR maps (worst static drop in 10 um tiles for the partition and 20 um
tiles for the top, colour scale from zero to the level's worst drop, grey
where no cell pin lies), drawn by `make ir-maps` over the virus window from
run 024:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 1.00 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (1.14 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (3.20 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (2.68 mV). In the top's maps the
partitions are grey, since their own drop is in their maps, and the top's
worst drop is at the partition supply pins.

## What the project needs

- The sign-off command `signoff`, which judges every level; nothing in this
  repository repeats or wraps its checks.
- The synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
  `PDK_ROOT` and the OpenROAD flow platform for IHP in `FLOW_HOME`.
- OpenROAD and KLayout for pictures, the GDS merge and the own checks, and
  Python 3 for the model.

## Building

The machine provides the IHP kit (`PDK_ROOT`), the OpenROAD flow platforms
(`FLOW_HOME`), the sign-off command and the design tools. Which tool runs
each step, and their versions, is in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs (the test command) |
| `make lint` | RTL lint of both levels |
| `make synth-partition`, `make synth-top` | synthesis of each level |
| `make partition-gds`, `make top-gds` | each level from synthesis to its final layout and GDS |
| `make top-timing` | the strip's routed timing in every mode and corner |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the sign-off testbench check, both benches |
| `make mutants` | the sign-off mutant check |
| `make sim TEST=traffic` | one run of the main testbench in the simulator |
| `make early` | sign-off's constraint checks on the placed partition and the synthesized top |
| `make signoff` | every level to GDS, the full sign-off of the partition and of the top, the traffic power runs of both levels with their goals, then the own checks |
| `make signoff-traffic` | the traffic power runs alone, the top counting each partition at the partition's own traffic run |
| `make eco-trial` | a trial metal-only edit of each level with the spare cells, and its sign-off (`frozen`, `routing`, `drc`, `lvs`, `equiv`, `slack`) |
| `make handoff` | the hand-off views of both levels under `build/handoff`, and the IR maps |
| `make handoff-check` | every hand-off view read back, and held to sign-off's figures |
| `make handoff-arcs-fails`, `make handoff-spares-fails` | the Liberty and spare-cell read-backs on changed copies, where they must fail |
| `make signoff-top-extra` | the kit's extra DRC rules on the top's GDS (over half an hour) |
| `make partition-spares-picture`, `make top-spares-picture` | the routed levels with their spare cells highlighted |
| `make partition-gates-picture`, `make top-gates-picture` | the routed levels with their clock gates marked |
| `make partition-gate-timing`, `make top-gate-timing` | the worst paths into the clock gates' enables, by mode and corner |
| `make partition-clock-report`, `make top-clock-report` | the clock tree of each routed level: cells, leaves, gated registers, insertion and spread |
| `make cases-check` | the virus and traffic cases and release 1.3's cases written again by their generators and compared |
| `make power-compare` | sign-off's power of every main-bench run at both levels against the virus window (13 minutes); `make power-compare-fails` shows it failing on an idle stretch |
| `make register-classes` | every register held to its load class on activity dumped over the power windows |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
