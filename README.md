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

## Targets and results

Both levels give SIGNOFF PASS in a whole sign-off run, and the project's own
checks pass (`make checks`: 6 passed, 0 failed). The figures below come from
those runs, recorded at commit c241594 (partition run 013, top
run 014 in [runs/](runs/README.rst)).

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | 0 or more at 7.5 ns | +0.435 ns | +0.175 ns |
| Setup slack, shift (40 ns) | 0 or more | +17.797 ns | +2.806 ns |
| Hold slack, worst corner and mode | 0 or more | +0.024 ns (fast) | +0.118 ns (fast) |
| Flat timing of the top with four partition netlists | 0 or more | | setup +0.175 ns, hold +0.087 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 43.3% (62.4% counting the banks) | |
| Static IR drop at virus power (sign-off) | 1.0% partition, 0.6% top | 0.069% | 0.320% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail, 1.5% at clock buffers and SRAMs, 0.45% at partition supply pins | | 0.47% VDD, 0.44% VSS; 0.39%; 0.22% |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Cells after synthesis | planned 19,000 and 13,000 | 17,102 | 20,348 (88,756 with four partitions) |
| Virus power (typical corner) | | 35.9 mW | 182.5 mW with the partitions |
| Line coverage, branch coverage, mutants caught | 90%, 90%, 85% and 70% | | 99.6%, 99.1%, 93% and 80% |

The top's DRC runs the kit's main rules, as sign-off does at a release of
this size, because its extra rules had not finished after 45 minutes on the
6.9 mm2 strip. The partition is checked with the extra rules as well.

The RTL is not frozen yet. At three lanes the partition's outline, which was
sized for four, is 43% used, so it is still to be recomputed from this routed
area at 53% and fixed in the floorplan scripts; the strip then shortens.

Virus IR maps (worst static drop in 10 um tiles for the partition and 20 um
tiles for the top, colour scale from zero to the level's worst drop, grey
where no cell pin lies) are drawn from the sign-off runs above by
`make ir-maps` (`checks/ir/ir_map.py`), and copied to doc/images:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 0.65 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (0.83 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (3.84 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (3.44 mV). In the top's maps the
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
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)) |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
