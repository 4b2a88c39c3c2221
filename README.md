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
`make signoff` on commit 2afcfd5 (the frozen outline; run 015 in
[runs/](runs/README.rst)), which rebuilt both levels from the committed files.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack at the slow corner (1.08 V, 125 C), func and capture | 0 or more at 7.5 ns | +0.406 ns | +0.506 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.348 ns | +2.596 ns |
| Hold slack, worst corner and mode | 0 or more | +0.023 ns (fast) | +0.120 ns (fast) |
| Flat timing of the top with four partition netlists | 0 or more | | setup +0.405 ns, hold +0.091 ns |
| Received sample to cancelled sample, at the top ports | at most 10 cycles | | 7 cycles (every bench run) |
| Cancelled samples, virus workload | at least 16.66 per us | | 16.67 per us |
| Partition utilization (cells over the core less the banks) | at most 53% | 52.4% (70.5% counting the banks) | |
| Static IR drop at virus power (sign-off) | 1.0% partition, 0.6% top | 0.066% | 0.356% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.51% VDD, 0.41% VSS |
| The same at clock buffers and SRAM supply pins | 1.5% | 0.33% | 0.44% |
| Top's drop at the partition supply pins, virus power | 0.45% | | 0.21% VDD, 0.18% VSS |
| DRC, LVS, router markers, antennas | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Cells after synthesis | planned 19,000 and 13,000 | 17,102 | 20,348 (88,756 with four partitions) |
| Virus power (typical corner) | | 36.0 mW | 185.3 mW with the partitions |
| Line coverage, branch coverage, mutants caught (of 30 and of 20 in control) | 90%, 90%, 85%, 70% | | 99.6%, 99.1%, 93%, 80% |
| Partition outline, strip | 2.5:1 | 1,599.84 x 646.38 um | 7,599.36 x 827.82 um |

The top's DRC runs the kit's main rules, as sign-off does at a release of
this size, because its extra rules had not finished after 45 minutes on the
strip. The partition is checked with the extra rules as well.

The RTL is frozen at three tap lanes. The partition outline was recomputed
from the routed cell area of the first full pass at 53% and 2.5:1 and is fixed
in `flow/partition/settings.tcl`; the derivation is in the specification
(Floorplan) and in [runs/015-rtl-freeze-outline.rst](runs/015-rtl-freeze-outline.rst).

Virus IR maps (worst static drop in 10 um tiles for the partition and 20 um
tiles for the top, colour scale from zero to the level's worst drop, grey
where no cell pin lies) are drawn from the sign-off runs above by
`make ir-maps` (`checks/ir/ir_map.py`), and copied to doc/images:
[partition VDD](doc/images/ec_partition_VDD.png) (worst 0.60 mV),
[partition VSS](doc/images/ec_partition_VSS.png) (0.79 mV),
[top VDD](doc/images/gangkhar_ec_VDD.png) (4.28 mV) and
[top VSS](doc/images/gangkhar_ec_VSS.png) (3.12 mV). In the top's maps the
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
