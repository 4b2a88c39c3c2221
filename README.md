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

## Release 1.3

Release 1.3 adds ADAPT_HOLD_ALL at 0x05: writing 1 to its bit 0 holds every
line from one sample on, where release 1.2 needed two writes about 48 cycles
apart, so that no single sample divided the lines. A sample is held when its
line's ADAPT_HOLD bit or ADAPT_HOLD_ALL[0] is 1, both read at the merged
`can` stage at `R+5`, so the hold's write rule is unchanged. ID reads 0xEC04.
Nothing else changes at the ports or in the register map.

The change is a metal-only ECO on release 1.2's routed top, with release
1.2's base layers taken as fixed, as after tape-out. One spare flop is the
register, with its reset on a leaf of the synchronized core reset, and 20
spare gates carry the decode, the load, the readback, the new ID and the OR
into the hold bit. No cell was added, removed, moved or resized, and 49 nets
were routed again. The partition is release 1.2's, digest for digest.
`rtl/`, `tb/`, `model/` and the flow stay release 1.2's, so `make` still
builds release 1.2. The RTL, bench and model changes are patches in
[eco/hold_all](eco/README.rst), applied to copies, and `make signoff`
applies the edit to the rebuilt release 1.2 top and signs it off.

Release 1.3 is commit e59e43b. A fresh clone of it, with an empty build
folder, gave SIGNOFF PASS for the partition and for the edited top in `make
signoff` (20 minutes), which rebuilt release 1.2, held its views to run
020's digests, applied the edit and ran the own checks (6 of 6 passing).
`signoff run --release` passed at both levels on the same build, and `make
handoff-check` passed all 46 read-back lines. The clone's edited layout came
out the same, DEF for DEF, as in the project's own tree. That is run 021 in
[runs/](runs/README.rst), and every figure below comes from it.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | 0 or more at 7.5 ns | +0.452 ns | +0.771 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.374 ns | +1.906 ns |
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
| Cells added, removed, resized and moved by the ECO | 0 | unchanged | 0, 0, 0, 0 (49 nets rerouted) |
| Spare cells used, of those placed | | none of 84 gates and 4 flops | 20 of 245 gates, 1 of 16 flops |
| Power at the typical corner, virus run | | 36.0 mW | 185.0 mW for the strip |
| Line and branch coverage, mutants caught (of 30, and of 20 in control) | 90%, 90%, 85%, 70% | 99.1%, 98.6%, 28, 19 | 99.6%, 99.2%, 29, 18 |

The partition's figures are run 020's, since the partition is unchanged; it
passed its own sign-off again in run 021. The kit's extra DRC rules ran on
the edited top's GDS in a run of their own (`make signoff-top-extra`): 862
rules, no marker, 1,910 s.

![The edited region: used spares and their new nets in yellow, the registers whose data pins moved in cyan, free spares in green](doc/images/gangkhar_ec_hold_all_region.png)

### What changed from release 1.2

- ADAPT_HOLD_ALL and ID 0xEC04, in the specification's adaptation hold
  section and the interface's register map, with a software note in the
  integration notes on freezing the node in one write.
- The edit (`eco/hold_all`): nets that the release netlist already computes
  (the write strobe, the access start, address decodes, RAM data valid, write
  data bit 0) are found by their function and used as they are. The spare
  flop is chosen from a report of the synchronized core reset's leaves with
  room under the fanout limit (DR-41). Sign-off judges the edited top against
  the patched RTL, synthesized whole with the release's script (DR-42), and
  its frozen check keeps base layers, ports, pins, pin order and outline
  against release 1.2's final layout (DR-43).
- A new testbench file with six runs, each compared with the model's release
  1.3 and each failing on release 1.2's RTL. Two of them write the settings
  against messages that wait behind a window or other messages, the case that
  release 1.2 left untested. They found no fault. The edge at which such a
  message starts is now in the interface.
- A bench file of exact edges with two runs: the first reference taken after
  a core reset in traffic, one edge either side of edge 264 (now in the
  interface), and settings writes behind a partition 3 window at its urgent
  edge. It answers two mutants that extra draws left alive.
- The spare-cell view lists each spare as free, used or tie, and the
  read-back holds that to the layout.
- The strip's views are written again from the edited top. The partition's
  are release 1.2's.

## Earlier releases

Each release builds from its own commit with `make signoff` in a clean
checkout:

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3e28fa5 | 018 | the design |
| 1.1 | 002a380 | 019 | adaptation hold, as an ECO on the release 1.0 top |
| 1.2 | bd97657 | 020 | settings once per message, spare cells, both levels rebuilt |
| 1.3 | e59e43b | 021 | hold of every line in one write, as a metal-only ECO on the release 1.2 top |

For example, `git worktree add ../gangkhar-1.1 002a380 && make -C
../gangkhar-1.1 signoff` rebuilds release 1.1 with its ECO and signs it off.

## What is closed and what is open

Closed in this release are DR-41 to DR-43 of the design review, the hold
of every line in one write, and release 1.2's untested case of a settings
write against a message that waits for the correlation RAM.

Open, and listed here because nothing in sign-off fails on them:

- Three mutants survive at each level (the top's 22, 90 and 109, the
  partition's 22, 32 and 92). Each mutated line can't be reached from the
  ports by any traffic or reset, and the specification says why its logic is
  there. Both levels are above the mutant bars.
- Two mutants drawn in the settings capture survive, because no input can
  show them: `ec_det`'s `delta_taken` loaded on every edge (its enable is
  never high on two edges in a row) and `c_valid` without its reset (the
  clocks run during reset). No drawn mutant fell on ADAPT_HOLD_ALL or its
  OR; hand-made changes there each fail a new run (run 021).
- The two queued-settings runs fail on release 1.2's RTL only at their ID
  read, since that RTL already takes the settings of a waiting message as
  the interface now states.
- Six more mutant draws were run as a probe (`--seed` 2 to 7). Seed 6
  caught 25 of 30 over all modules, under the bar of 26. Two of the probe
  survivors could be seen at the ports, and a new bench file of exact edges
  (`tb/gangkhar_ec_exact_edges_tb.sv`) now catches both, which takes seed 6
  to 26 of 30. An extra bench does not count at a release, and by the
  design's own bench alone seed 6 stays at 25 of 30, because the main bench
  already has its twelve runs. The other twelve survivors change no output
  for any legal input (run 021 says why for each).
- The hold's gains and shift of zero on a held message are not seen at the
  ports and are not tested. Hold writes against bursts of received samples
  closer than two cycles are not tested either.
- Spare outputs are constant by design. Sign-off's structure check does not
  report them, and refuses an entry that matches nothing, so the
  configurations list none and the specification gives the reason.
- Two of the partition's four spare flops and five of the strip's sixteen
  sit on clock leaves that are full at 8 sinks. They are clocked, but a fix
  that uses them can't add a load to their leaf. Release 1.3 used one of
  these (`spare_f13`), which needed no new clock load. Its reset leaf is now
  at 8 loads.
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
  logic was added or cut for size. The patched RTL of release 1.3
  synthesizes to 20,873 cells; that netlist is the reference that the edited
  layout is proven against, and is not laid out.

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
where no cell pin lies), drawn by `make ir-maps` from run 021 (the same as run 020's):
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
| `make signoff` | every level to GDS, release 1.3's edit of the top, the full sign-off of the partition and of the edited top, then the own checks |
| `make eco-trial` | release 1.2's trial metal-only edit of each level and its sign-off (`frozen`, `routing`, `drc`, `lvs`, `equiv`, `slack`) |
| `make hold-all-src`, `make hold-all-synth` | release 1.3's patched copies of the RTL, bench and model, and the patched RTL synthesized |
| `make hold-all-report`, `make hold-all-edit` | the nets and reset leaves that the edit uses, and the metal-only edit of the release 1.2 top |
| `make hold-all-timing`, `make hold-all-paths`, `make hold-all-rerouted` | the edited top's timing in every mode and corner, its new paths, and the rewired nets by layer |
| `make hold-all-base-check`, `make hold-all-equiv-routed` | release 1.2's views under the edit against run 020's digests, and the edited netlist proven against the patched RTL |
| `make hold-all-cases`, `make hold-all-probe-cases`, `make hold-all-picture` | release 1.3's case files from the patched model, and the picture of the edited region |
| `make handoff` | the hand-off views of both levels under `build/handoff`, and the IR maps |
| `make handoff-check` | every hand-off view read back, and held to sign-off's figures |
| `make handoff-arcs-fails`, `make handoff-spares-fails` | the Liberty and spare-cell read-backs on changed copies, where they must fail |
| `make signoff-top-extra` | the kit's extra DRC rules on the top's GDS (over half an hour) |
| `make partition-spares-picture`, `make top-spares-picture` | the routed levels with their spare cells highlighted |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
