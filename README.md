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

## Release 1.1

Release 1.1 is commit 002a380. It adds a per-line adaptation hold:
software can stop the adaptation of any line through ADAPT_HOLD0 and
ADAPT_HOLD1 (0x06 and 0x07), and the line's cancellation goes on with the taps
that it holds until the bit is cleared. ID reads 0xEC02. The change is made in
the top alone, as a functional ECO on the routed release 1.0 top: `rtl/` and
`tb/` stay as released and rebuild the release layouts, the change is a patch
in [eco/](eco/) on a copy of each, and the layout change is a scripted stage on
the release database. No release cell moved, none was removed or resized, 363
cells were added and 726 of 29,868 nets were routed again. The partitions'
netlist and DEF are byte for byte the release's, and so is their GDS but for
the dates that a GDS file records when it is written. The specification's
adaptation hold section and the integration notes say what changed for
software and the chip. Pins, outline and supply taps did not change.

A fresh clone of it, with an empty build folder, gave SIGNOFF PASS at both
levels in `make signoff`, with the own checks passing (6 of 6), the release
views under the ECO equal to release 1.0's and the ECO's routed netlist
proven equal to the new RTL. `signoff run --release` passed at both levels on
the same build, and `make handoff-check` passed all 44 read-back lines. The
ECO's layout came out the same, DEF for DEF, as in the project's own tree.
That is run 019 in [runs/](runs/README.rst), and every figure below comes
from it. Later commits change only documents and run records.

![The ECO's region: the west half of the centre column, new cells in green](doc/images/gangkhar_ec_eco_region.png)

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | 0 or more at 7.5 ns | +0.406 ns | +0.314 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.348 ns | +1.726 ns |
| Hold slack, worst corner and mode | 0 or more | +0.100 ns (fast) | +0.137 ns (fast) |
| Flat timing of the top with four partition netlists | 0 or more | | setup +0.315 ns, hold +0.103 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 52.6% (70.5% counting the banks) | |
| Partition outline (locked at RTL freeze) | 1,034,000 to 1,034,200 um2 | 1,599.84 x 646.38 um, 1,034,105 um2 | strip 7,599.36 x 827.82 um |
| Static IR drop at virus power (sign-off) | 1.0% partition, 0.6% top | 0.067% | 0.339% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.49% VDD, 0.40% VSS |
| The same at clock buffers and SRAM supply pins | 1.5% | 0.33% | 0.42% |
| Top's drop at the partition supply pins, virus power | 0.45% | | 0.21% VDD, 0.18% VSS |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| ECO: release cells moved, removed, resized | none (the ECO's own targets) | | 0, 0, 0 |
| Cells after synthesis | planned 19,000 and 13,000 | 17,102 | 20,784 for the new RTL synthesized whole (the layout keeps release 1.0's 20,463 and adds 363) |
| Power at the typical corner, virus and traffic runs | | 36.1 and 26.2 mW | 184.0 and 142.4 mW for the strip (39.7 and 37.7 mW of its own) |
| Line and branch coverage, mutants caught (of 30, and of 20 in control) | 90%, 90%, 85%, 70% | 99.1%, 98.6%, 28, 19 | 99.4%, 98.9%, 29, 18 |

The partition's figures are release 1.0's, since its layout did not change.
The top's whole sign-off runs the kit's main DRC rules, as a release of over
10,000 cells does, and the extra rules run in a run of their own (`make
signoff-top-extra`). They ran to the end on the ECO's layout with no marker
(2,573 s).

### What changed from release 1.0

- The adaptation hold, with the specification, interface, model and
  integration notes. A fourth design review worked it before the RTL and
  found DR-24 to DR-31. The serious one moved the point where the hold bit is
  read from the solver's take, which a queued message can reach up to 12
  cycles late, to the merged `can` stage at a fixed edge.
- Five new bench runs, as an extra bench of the same module, and the
  register-map walk now includes the hold registers.
- The ECO stage (`make eco-final`): the patch logic synthesized alone and put
  into free sites with every release cell firm, clocks, resets and scan
  enables from nearby tree branches with room under the fanout limit, scan
  chain 16 extended to 1,126 flops, routing of the changed nets only, and a
  repair of the new cells alone. Run 019 has the figures.
- The strip's Liberty is now held to the strip's routed timing at each corner,
  as the partition's is. A view may be pessimistic by more than 5 ps, never
  optimistic. The strip's largest differences are +11.3, -6.4 and -3.7 ps
  (slow, typ, fast), all pessimistic, and the largest optimistic one is
  1.4 ps.

## Release 1.0

Release 1.0 is commit 3e28fa5, signed off in run 018. It stays buildable from
its commit. On this main, `rtl/`, `tb/` and the flow still rebuild its
layouts exactly (`make eco-base-check`), and `make signoff-release-top` runs
sign-off on its top.

## What is closed and what is open

Closed in this release are the adaptation hold with its review findings
(DR-24 to DR-31), and the comparison of the strip's Liberty with its routed
timing.

Open, and listed here because nothing in sign-off fails on them:

- Three mutants survive at each level (the top's 22, 90 and 109, the
  partition's 22, 32 and 92). Each mutated line can't be reached from the
  ports by any traffic or reset, and the specification says why its logic is
  there. At a release the extra bench does not count, and the mutant check
  then catches 29 of 30 on the main bench alone. Both levels are above the
  mutant bars.
- The hold's gains and shift of zero on a held message are not seen at the
  ports and are not tested. Hold writes against bursts of received samples
  closer than two cycles are not tested either.
- The kit's density rules have not run at either level: the blocks carry
  filler cells and no metal fill.
- The strip's Liberty is up to 11.3 ps pessimistic on its `scan_out` arcs and
  9.4 ps on the register port's hold arcs (the integration notes say why).
- The flow reads the partition's `scan_out` budget in shift mode 78 ps more
  pessimistically than sign-off, with 18 ns of slack (run 016).
- The GDS merge gives the partition's inner cells names of their own, because
  sign-off's LVS stopped on cells that shared names with the top's (run 014).
- The top has 20,784 cells when its new RTL is synthesized whole, against the
  plan's estimate of 13,000, because of the solver (the specification's
  lane-count section). No logic was added or cut for size.

## Hand-off

`make handoff` writes the views of both levels to `build/handoff` (GDS,
netlists with and without supply pins, LEF and Liberty at three corners,
SPEF at three corners, the SDC of every mode and corner, and the virus IR
maps), and `make handoff-check` reads each one back. The top's views come
from the ECO's layout, the partition's from the release's. The integration
notes
are in [doc/integration.rst](doc/integration.rst): views, pins, supply taps,
clocks, resets, test and power. None of the views is committed.

Virus IR maps (worst static drop in 10 um tiles for the partition and 20 um
tiles for the top, colour scale from zero to the level's worst drop, grey
where no cell pin lies), drawn by `make ir-maps` from run 019:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 0.60 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (0.80 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (4.07 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (3.02 mV). In the top's maps the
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
| `make lint` | RTL lint of both levels (the top with the hold) |
| `make synth-partition`, `make synth-top` | synthesis of each level, as released |
| `make eco-rtl`, `make eco-tb` | the RTL and the bench with the hold patch applied, under `build/eco` |
| `make eco-final`, `make eco-gds` | the release 1.0 top, then the hold ECO on it, to the final layout and GDS |
| `make eco-base-check` | the release views under the ECO held to release 1.0's digests |
| `make equiv-eco` | the ECO's routed netlist proven equal to the new RTL |
| `make eco-timing`, `make eco-report`, `make eco-picture` | the ECO layout's timing in every mode and corner, its new registers' clock and skew, and a picture of its region |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the sign-off testbench check |
| `make mutants` | the sign-off mutant check |
| `make sim TEST=traffic` | one testbench run in the simulator |
| `make early` | sign-off's constraint checks on the placed partition and the synthesized top |
| `make signoff` | every level to GDS, the full sign-off of the partition and of the ECO's top, then the own checks |
| `make signoff-release-top` | sign-off of the release 1.0 top as it is rebuilt |
| `make handoff` | the hand-off views of both levels under `build/handoff`, and the IR maps |
| `make handoff-check` | every hand-off view read back, and held to sign-off's figures |
| `make handoff-arcs-fails` | the Liberty comparison of both levels on changed copies, where it must fail |
| `make signoff-top-extra` | the kit's extra DRC rules on the top's GDS (over half an hour) |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
