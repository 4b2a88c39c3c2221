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

## Release 1.2

Release 1.2 is the base for later metal-only ECOs. Both levels are built
again from their RTL with spare cells designed in: 84 gates and 4 flops in
each partition and 245 gates and 16 flops in the strip, named `spare_*`, on
shared tie nets that no repair may split, with the flops on `core_clk` leaves
and in the scan chains. It also fixes how the solver reads its settings:
CONTROL, BOUND_FIXED, NOISE_CFG and DELTA_CFG are now taken once per error
message, at its start, so a write between two of the edges that read them no
longer gives a step that matches neither setting. ID reads 0xEC03. The
release 1.1 adaptation hold is part of the RTL now. Pins, outline, supply
taps and the register map did not change.

Release 1.2 is commit bd97657. A fresh clone of it, with an empty build
folder, gave SIGNOFF PASS at both levels in `make signoff` (17 minutes), with
the own checks passing (6 of 6). `signoff run --release` passed at both levels
on the same build, `make handoff-check` passed all 46 read-back lines, and
both trial edits of `make eco-trial` passed their sign-off. The clone's
layouts came out the same, DEF for DEF, as in the project's own tree. That is
run 020 in [runs/](runs/README.rst), and every figure below comes from it.
Later commits change only documents and run records.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | 0 or more at 7.5 ns | +0.452 ns | +0.864 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.374 ns | +2.525 ns |
| Hold slack, worst corner and mode | 0 or more | +0.078 ns (fast) | +0.122 ns (fast) |
| Flat timing of the top with four partition netlists | 0 or more | | setup +0.469 ns, hold +0.091 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 52.8% (70.7% counting the banks) | |
| Partition outline (locked at RTL freeze) | 1,034,000 to 1,034,200 um2 | 1,599.84 x 646.38 um, 1,034,105 um2 | strip 7,599.36 x 827.82 um |
| Static IR drop at virus power (sign-off) | 1.0% partition, 0.6% top | 0.093% | 0.360% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.51% VDD, 0.44% VSS |
| The same at clock buffers and SRAM supply pins | 1.5% | 0.34% | 0.45% |
| Top's drop at the partition supply pins, virus power | 0.45% | | 0.21% VDD, 0.18% VSS |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Spare cells with their ties | about 1,200 um2 in the partition | 84 gates, 4 flops, 1,175.7 um2 | 245 gates, 16 flops, 3,851.9 um2 |
| Cells after synthesis | planned 19,000 and 13,000 | 17,102 | 20,766 |
| Power at the typical corner, virus and traffic runs | | 36.0 and 26.1 mW | 185.0 and 143.6 mW for the strip (41.0 and 39.0 mW of its own) |
| Line and branch coverage, mutants caught (of 30, and of 20 in control) | 90%, 90%, 85%, 70% | 99.1%, 98.6%, 28, 19 | 99.4%, 98.9%, 29, 18 |

The top's whole sign-off runs the kit's main DRC rules, as a release of over
10,000 cells does, and the extra rules run in a run of their own (`make
signoff-top-extra`). They ran to the end on the release layout with no
marker (862 rules, 2,312 s).

![The routed strip with its spare cells in green; the centre column below](doc/images/gangkhar_ec_spares.png)

![The centre column of the strip, between the two top RAMs, spare cells in green](doc/images/gangkhar_ec_spares_column.png)

### What changed from release 1.1

- The settings fix (DR-36 in the design review): the solver takes the four
  settings registers and the line's restart bit at the start of each error
  message and carries them down `det` and the noise estimator, 138 more
  registers in the top. A new testbench file performs writes on known edges
  from one edge before a message's start to the last edge that read each
  register in release 1.1, and compares with the model's release 1.2. Both
  of its runs fail on release 1.1's RTL.
- Release 1.1's RTL and bench patches are folded into `rtl/` and `tb/`. The
  bench differs from release 1.1's patched bench only in the ID. The hold ECO's
  stages and the release 1.0 digests have left the main branch, and the
  specification says when a change after release is an ECO and when a
  rebuild.
- Spare cells in both levels (the specification's spare-cell section), with
  a spare-cell view in the hand-off. In the partition they fit under the 53%
  target because the clock tree now resizes the driver of each upper tree net
  that an early bank clock joins. That driver had been sized for one buffer,
  and the bank's long wire slowed every register below it by up to 0.8 ns.
  The registers' clock arrivals at the slow corner now spread over 1.02 to
  1.17 ns in place of 1.22 to 1.72 ns, with 155 hold buffers in place of 183.
- The first stage of a metal-only ECO (`eco/metal_edit.tcl`), proven by a
  trial edit in each level that is not part of the release: one spare buffer
  put in series on a register input, in metal and vias alone. Sign-off on
  each edited layout passed `frozen` with the base layers kept, and
  `routing`, `drc`, `lvs`, `equiv` and `slack` (run 020).
- Every view of both levels is new, from the rebuilt layouts.

## Earlier releases

Each release builds from its own commit with `make signoff` in a clean
checkout:

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3e28fa5 | 018 | the design |
| 1.1 | 002a380 | 019 | adaptation hold, as an ECO on the release 1.0 top |
| 1.2 | bd97657 | 020 | settings once per message, spare cells, both levels rebuilt |

For example, `git worktree add ../gangkhar-1.1 002a380 && make -C
../gangkhar-1.1 signoff` rebuilds release 1.1 with its ECO and signs it off.

## What is closed and what is open

Closed in this release are DR-32 to DR-40 of the design review, the
settings fix and the spare cells with their trial edits.

Open, and listed here because nothing in sign-off fails on them:

- Three mutants survive at each level (the top's 22, 90 and 109, the
  partition's 22, 32 and 92). Each mutated line can't be reached from the
  ports by any traffic or reset, and the specification says why its logic is
  there. Both levels are above the mutant bars.
- The settings testbench tests messages that start on time. A message that
  waits behind a window or another message takes its settings later, and
  the model marks such cases as a hazard rather than testing them. No drawn
  mutant fell in the new settings logic.
- The hold's gains and shift of zero on a held message are not seen at the
  ports and are not tested. Hold writes against bursts of received samples
  closer than two cycles are not tested either.
- Spare outputs are constant by design. Sign-off's structure check does not
  report them, and refuses an entry that matches nothing, so the
  configurations list none and the specification gives the reason.
- Two of the partition's four spare flops and five of the strip's sixteen
  sit on clock leaves that are full at 8 sinks. They are clocked, but a fix
  that uses them can't add a load to their leaf.
- The partition's utilization is 52.8%, 0.2 points below the target. A later
  rebuild that moves routed repair by more than about 1,300 um2 would pass it.
- The kit's density rules have not run at either level: the blocks carry
  filler cells and no metal fill.
- The strip's Liberty is pessimistic on its `scan_out` arcs and the register
  port's hold arcs, within the 15 ps that the hand-off allows (the integration
  notes say why).
- The flow reads the partition's `scan_out` budget in shift mode 78 ps more
  pessimistically than sign-off, with 18 ns of slack (run 016).
- The GDS merge gives the partition's inner cells names of their own, because
  sign-off's LVS stopped on cells that shared names with the top's (run 014).
- The top has 20,766 cells after synthesis, against the plan's estimate of
  13,000, because of the solver (the specification's lane-count section). No
  logic was added or cut for size.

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
where no cell pin lies), drawn by `make ir-maps` from run 020:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 0.60 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (1.12 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (4.32 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (3.11 mV). In the top's maps the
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
| `make signoff` | every level to GDS, the full sign-off of the partition and of the top, then the own checks |
| `make eco-trial` | the trial metal-only edit of each level and its sign-off (`frozen`, `routing`, `drc`, `lvs`, `equiv`, `slack`) |
| `make handoff` | the hand-off views of both levels under `build/handoff`, and the IR maps |
| `make handoff-check` | every hand-off view read back, and held to sign-off's figures |
| `make handoff-arcs-fails`, `make handoff-spares-fails` | the Liberty and spare-cell read-backs on changed copies, where they must fail |
| `make signoff-top-extra` | the kit's extra DRC rules on the top's GDS (over half an hour) |
| `make partition-spares-picture`, `make top-spares-picture` | the routed levels with their spare cells highlighted |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
