# Gangkhar-EC

Gangkhar-EC is the echo canceller of a 32-line full-duplex copper node. Each
line runs a 128-tap filter on its 12-bit transmit reference and subtracts the
estimated echo from the 14-bit received sample, and an order-2 set-membership
affine-projection update adapts the taps whenever the error leaves that
line's bound. It is built in IHP SG13G2 at 133.33 MHz as one partition
(`ec_partition`, eight lines, four SRAM banks) placed four times in a strip,
with the shared projection solver, the noise estimators and the register port
in the top level (`gangkhar_ec`).

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

## Targets and results

| Target | Limit | Measured |
|---|---|---|
| Clock (slow corner, every mode) | 7.5 ns | not yet measured |
| Received sample to cancelled sample | at most 10 cycles | 7 cycles (testbench on the RTL) |
| Partition utilization | at most 53% | not yet measured |
| Static IR drop at 1.25 times virus power | 2% per rail, 1.5% at clock buffers and SRAMs | not yet measured |
| Partition cells (synthesis, slow corner) | planned 19,000, at most 57,000 | 21,180 (3,217 registers) |
| Top cells without the partitions (synthesis) | planned 13,000, at most 39,000 | 20,195 (3,312 registers) |

The design is not signed off.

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
| `make signoff` | every level to GDS, then the full sign-off |

Build products go to `build/`. A stage runs again only when the content of
its inputs changes.
