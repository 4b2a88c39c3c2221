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

## Release 1.0

Release 1.0 is commit 3e28fa5. `make signoff` on a fresh clone of it
rebuilt both levels from the committed files to GDS, gave SIGNOFF PASS at
both levels and passed the project's own checks (`make checks`: 6 passed,
0 failed); `signoff run --release` passed at both levels on the same build,
and `make handoff-check` read every hand-off view back. That is run 018 in
[runs/](runs/README.rst), and every figure below comes from it. Later
commits change only documents, run records and a comment in the top's
sign-off configuration.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | 0 or more at 7.5 ns | +0.406 ns | +0.612 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.348 ns | +2.464 ns |
| Hold slack, worst corner and mode | 0 or more | +0.100 ns (fast) | +0.133 ns (fast) |
| Flat timing of the top with four partition netlists | 0 or more | | setup +0.405 ns, hold +0.103 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 52.6% (70.5% counting the banks) | |
| Partition outline (locked at RTL freeze) | 1,034,000 to 1,034,200 um2 | 1,599.84 x 646.38 um, 1,034,105 um2 | strip 7,599.36 x 827.82 um |
| Static IR drop at virus power (sign-off) | 1.0% partition, 0.6% top | 0.067% | 0.338% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.48% VDD, 0.40% VSS |
| The same at clock buffers and SRAM supply pins | 1.5% | 0.33% | 0.42% |
| Top's drop at the partition supply pins, virus power | 0.45% | | 0.21% VDD, 0.18% VSS |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Cells after synthesis | planned 19,000 and 13,000 | 17,102 | 20,463 (88,871 with four partitions) |
| Power at the typical corner, virus and traffic runs | | 36.1 and 26.2 mW | 183.6 and 142.1 mW for the strip (39.3 and 37.3 mW of its own) |
| Line and branch coverage, mutants caught (of 30, and of 20 in control) | 90%, 90%, 85%, 70% | 99.1%, 98.6%, 28, 19 | 99.6%, 99.1%, 29, 18 |

The top's whole sign-off runs the kit's main DRC rules, as a release of over
10,000 cells does. The kit's extra rules ran to the end on the top's GDS as
well, in runs of their own (`make signoff-top-extra`, on the layouts of
runs 015 and 018), with no marker. The partition's sign-off runs both.

## What is closed and what is open

Closed in this release: the routed timing of the flow now reads what
sign-off reads, within 2 ps, and repair after routing aims at it (run 016);
a fault in the top's noise write-back found after the RTL freeze was fixed
(run 017); the third design review of the three-lane partition and the
resized strip (DR-18 to DR-23 in [doc/design_review.rst](doc/design_review.rst));
tests that kill the top's mutants 92 and 95 and a regression test for the
noise write-back; the cell count of every unit (the specification's
lane-count section).

Open, and listed here because nothing in sign-off fails on them:

- Six mutants survive, three at each level (the top's 22, 90 and 109, the
  partition's 22, 32 and 92). Each mutated line can't be reached from the
  ports by any traffic or reset, and the specification says why its logic is
  there. Both levels are above the mutant bars.
- The kit's density rules have not run at either level: the blocks carry
  filler cells and no metal fill.
- The strip's Liberty view is parsed but not compared with the strip's routed
  timing. The partition's view is, within 1.4 ps.
- The flow reads the partition's `scan_out` budget in shift mode 78 ps more
  pessimistically than sign-off, with 18 ns of slack (run 016).
- The GDS merge gives the partition's inner cells names of their own, because
  sign-off's LVS stopped on cells that shared names with the top's (run 014).
- The RTL changed once after its freeze, in the top's noise estimator
  (run 017). The top was rebuilt and signed off again from a clean clone, and
  the outline did not change.
- The top has 20,463 cells against the plan's estimate of 13,000, because of
  the solver (the specification's lane-count section). No logic was added or
  cut for size.

## Hand-off

`make handoff` writes the views of both levels to `build/handoff` (GDS,
netlists with and without supply pins, LEF and Liberty at three corners,
SPEF at three corners, the SDC of every mode and corner, and the virus IR
maps), and `make handoff-check` reads each one back. The integration notes
are in [doc/integration.rst](doc/integration.rst): views, pins, supply taps,
clocks, resets, test and power. None of the views is committed.

Virus IR maps (worst static drop in 10 um tiles for the partition and 20 um
tiles for the top, colour scale from zero to the level's worst drop, grey
where no cell pin lies), drawn by `make ir-maps` from run 018:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 0.60 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (0.80 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (4.06 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (3.00 mV). In the top's maps the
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
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the sign-off testbench check |
| `make mutants` | the sign-off mutant check |
| `make sim TEST=traffic` | one testbench run in the simulator |
| `make early` | sign-off's constraint checks on the placed partition and the synthesized top |
| `make signoff` | every level to GDS, the full sign-off of both levels, then the own checks |
| `make handoff` | the hand-off views of both levels under `build/handoff`, and the IR maps |
| `make handoff-check` | every hand-off view read back, and held to sign-off's figures |
| `make signoff-top-extra` | the kit's extra DRC rules on the top's GDS (over half an hour) |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
