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

## Release 1.4

Release 1.4 recovers standard-cell power by clock gating and is an all-layer
revision: release 1.3's RTL and model patches are folded into `rtl/` and
`model/`, the testbench is release 1.3's, and both levels are rebuilt from
the RTL. The function is release 1.3's at every port and register, and ID
stays 0xEC04, since it names the register map and the function rather than
the layout.

Synthesis infers gates from the registers' enables in the partition. At the
top it takes none, because every top register's reset passes an OR with
`test_mode`, so the top's registers with enables take RTL gates on the OR of
every condition under which they change, with their hold multiplexers kept.
Pipeline stages that load on every edge take RTL gates on their own valid
bits at both levels, on both edges of the two-edge stages in `det` and the
divider. 70% of the partition's registers and 91% of the top's sit behind a
gate, and every gate's test enable is on `scan_en`. The specification's power
section lists every gated group and the registers left ungated.

Release 1.4 is commit da7be24. A fresh clone of it, with an empty build
folder, gave SIGNOFF PASS for the partition and for the top in `make
signoff` (19 minutes), with the traffic runs of both levels passing their
goals and the own checks passing 6 of 6. `signoff run --release` passed at
both levels on the same build, and `make handoff-check` passed all 46
read-back lines. The clone's routed DEFs and netlists equal the project
tree's. The kit's extra DRC rules ran on the top's GDS in a run of their own
(`make signoff-top-extra`): 862 rules, no marker, 2,136 s. That is run 023
in [runs/](runs/README.rst), and every figure below comes from it.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Standard-cell power, virus (run 022: 19.98 and 37.00 mW) | at least 20% lower | 13.56 mW, -32.1% | 12.24 mW, -66.9% |
| Standard-cell power, traffic (run 022: 18.05 and 35.61 mW) | at least 20% lower | 11.51 mW, -36.2% | 11.07 mW, -68.9% |
| Strip power, virus and traffic (run 022: 185.04 and 143.60 mW) | lower | | 134.45 and 92.81 mW |
| Macro power, virus and traffic (run 022: 16.019 and 8.099 mW a partition) | not higher | 16.020 and 8.100 mW (see the open items) | top RAMs 3.90 and 3.29 mW (4.05 and 3.41) |
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | +0.25 ns or more at 7.5 ns | +0.360 ns | +0.671 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.436 ns | +2.590 ns |
| Hold slack, worst corner and mode | 0 or more | +0.091 ns (fast) | +0.120 ns (fast) |
| Flat timing of the top with four partition netlists | +0.25 ns setup, 0 hold | | setup +0.360 ns, hold +0.093 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 50.8% (69.4% counting the banks) | |
| Partition outline (locked at RTL freeze) | 1,034,000 to 1,034,200 um2 | 1,599.84 x 646.38 um, 1,034,105 um2 | strip 7,599.36 x 827.82 um |
| Static IR drop at virus power (sign-off) | 1.0% partition, 0.6% top | 0.069% | 0.175% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.28% VDD, 0.26% VSS |
| The same at clock buffers, clock gates and SRAM supply pins | 1.5% | 0.27% | 0.22% |
| Top's drop at the partition supply pins, virus power | 0.45% | | 0.17% VDD, 0.14% VSS |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Cells after synthesis (ceilings 38,000 and 26,000) | | 15,109 | 20,927 |
| Spare cells, none used | release 1.2's | 84 gates, 4 flops | 245 gates, 16 flops |
| Line and branch coverage, mutants caught (of 30, and of 20 in control) | 90%, 90%, 85%, 70% | 99.1%, 98.6%, 29, 19 (27 and 18 by the design's own bench) | 99.5%, 94.4%, 29, 20 (28 and 20 by the design's own bench) |

![The routed partition with its clock gates in red boxes and the gated registers in cyan](doc/images/ec_partition_gates.png)

### What changed from release 1.3

- Release 1.3 folded in: ADAPT_HOLD_ALL in `rtl/` and `model/`, the locked
  release 1.3 bench in `tb/` (with the hold-all and exact-edges benches as
  extra benches of the top's configuration). The metal-only ECO stages, their
  configuration and the release redirection left main.
- Clock gates: synthesis's inference in the partition (153 gates, 1,094
  registers), RTL gates on pipeline stages at both levels (5 new in the
  partition, 52 at the top) and on the top's registers with enables (29). The
  scan stage puts the inferred gates' test enables on `scan_en`.
- Clock trees through the gates. At the top each spine node's gates hang on
  a tap of their own with a tree below every gate, and the clock leaves take
  `sg13g2_buf_2`, which the measured clock share called for.
- Every spare flop sits on a clock leaf and a synchronized-reset leaf that
  each have room for one more load, and every stage from the tree on checks
  it.
- Traffic configurations of both levels (`signoff/ec_partition_traffic.toml`,
  `signoff/gangkhar_ec_traffic.toml`) with the traffic goals, run by `make
  signoff`. The top's counts each partition at the partition's traffic run.
  The release configurations carry the virus goals.
- The own checks hold every gate enable known after reset and shift every
  chain through the gates. A bench of the gating holds each RTL gate to the
  edges that the ports call for.
- The error queue's entries became a packed vector, and `can_line` and
  `can_data` now hold the last cancelled sample between samples, where the
  interface gives them no meaning.
- Run 022 measured release 1.3's power by level, workload, group and unit,
  with the register load classes, before any change.

## Earlier releases

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3e28fa5 | 018 | the design |
| 1.1 | 002a380 | 019 | adaptation hold, as an ECO on the release 1.0 top |
| 1.2 | bd97657 | 020 | settings once per message, spare cells, both levels rebuilt |
| 1.3 | e59e43b | 021 | hold of every line in one write, as a metal-only ECO on the release 1.2 top |
| 1.4 | da7be24 | 023 | power recovery by clock gating, both levels rebuilt |

Each release builds from its own commit with `make signoff` in a clone of
its own, in a folder away from this checkout and any other working copy of
the current work. Sign-off's lock check compares a checkout with the locked
limits and testbench of the current work, which it finds beside the
checkout, and an older release's bench differs from them. For example,
`git clone . /tmp/gangkhar-1.3 && git -C /tmp/gangkhar-1.3 checkout e59e43b
&& make -C /tmp/gangkhar-1.3 signoff` rebuilds release 1.3, with its ECO on
the release 1.2 top, and signs it off.

## What is closed and what is open

Closed in this release are DR-44 to DR-47 of the design review and the power
targets, at both levels and in both workloads.

Open, and listed here because nothing in sign-off fails on them:

- The partition's `macro_power_mw` is 0.4 uW higher than in run 022 in the
  virus (16.0195 against 16.0191 mW) and 0.3 uW in traffic. The banks'
  internal power is equal to the microwatt; the difference is the switching
  of two banks' read-data nets, whose wires moved with the new layout. The
  macro goals in the configurations are set at run 022's figures rounded to
  0.01 mW.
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
- Mutants that survive: the partition's 22 and 92 and the top's 25, each on
  logic that no input reaches, as in earlier releases.
- The virus case ends at edge 6,864, about 27 samples a line, so lanes 1 and
  2 never see non-zero history in it (run 022). Their logic power is
  therefore understated in the virus, though not in traffic.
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
where no cell pin lies), drawn by `make ir-maps` from run 023:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 0.63 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (0.83 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (2.09 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (1.68 mV). In the top's maps the
partitions are grey, since their own drop is in their maps.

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
| `make cases-check` | release 1.3's case files written again by their generators and compared |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
