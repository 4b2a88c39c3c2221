# Gangkhar-EC

Gangkhar-EC is the echo canceller of a 32-line full-duplex copper node. Each
line runs a 96-tap filter on its 12-bit transmit reference and subtracts the
estimated echo from the 14-bit received sample, and an order-2 set-membership
affine-projection update adapts the taps whenever the error leaves that
line's bound. It is built in IHP SG13G2 as one partition (`ec_partition`,
eight lines, three tap lanes, four SRAM banks) placed four times in a strip,
with the shared projection solver, the noise estimators and the register
port in the top level (`gangkhar_ec`): 18 SRAMs in all. One layout of each
level is signed off at two grades: the standard grade at 133.33 MHz and the
fast grade at 150 MHz (6.666 ns), for lines at 585.9 kBd.

![The routed strip: u_part0 to u_part3 with the solver column in the centre](doc/images/gangkhar_ec_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the review
findings and their tests in [doc/design_review.rst](doc/design_review.rst),
and the run records in [runs/README.rst](runs/README.rst).

## After release 1.9

Main after release 1.9 adds one test and changes no RTL, constraint or
layout script. With the reset of the solver's error-queue read pointer
removed, every test of release 1.9 passed. No bench run made an error
message wait in the queue before a core reset, so every reset found the
pointer at entry 0 anyway, and sign-off's simulator starts every register
from zeros.

- A new case (`model/gen_queue_reset.py`) makes five error messages wait in
  the queue, and a new bench (`tb/gangkhar_ec_queue_reset_tb.sv`) replays
  it after power-up and again after `core_rst_n` alone or both resets,
  holding every cancelled sample of both replays to the model. It is an
  extra bench of the top's sign-off at both grades and an own check (`make
  queue-reset`).
- With the read pointer's reset removed, every run stops on the 70th
  cancelled sample of the replay after the reset (line 5, `ff7f` against
  `ffa7`), at both grades; with the pointer unknown from power-up it stops
  on the same sample of the first replay. On a copy of the case in which
  only four messages wait, the bench stops on its own check that the last
  messages open entry 1. `make queue-reset-fails` shows all three, and
  `make ci` runs it.

Run 030 ([runs/030-queue-reset-bench.rst](runs/030-queue-reset-bench.rst))
signs main off at both levels and both grades with the new bench, on
layouts, netlists and GDS that equal release 1.9's byte for byte.

## Release 1.9

Release 1.9 is commit 0bffd6d, signed off in run 029
([runs/029-release-1.9-register-reset.rst](runs/029-release-1.9-register-reset.rst)).
It mends the register port after a register reset. In release 1.8 a
RAM_DATA0 read that still waited for the correlation RAM when `reg_rst_n`
was pulsed stayed queued, and the first access after the release could be
acknowledged with the fetched word and never performed, so a configuration
write was lost without a sign. From release 1.8:

- The core side cancels an access as soon as it sees the request level
  low. The fetch leaves the solver's queue, and no access starts while a
  RAM read that the solver had already started is in flight, so the core
  side is idle within six `core_clk` cycles, inside the register reset's
  160 ns minimum. Port timing is otherwise unchanged.
- A new bench (`tb/gangkhar_ec_regport_reset_tb.sv`) cuts a waiting
  RAM_DATA0 read with resets of 160 to 280 ns behind bunched received
  samples and checks the first access after the release. It is an extra
  bench of the top's sign-off at both grades, and it fails on release 1.8's
  RTL (`make regport-reset-fails`).
- The top is rebuilt from synthesis on. The partition's layout, netlist and
  GDS are release 1.8's, and the hand-off views of the top are new.
- The lockstep benches' copies of release 1.6 take the cancel, so the top
  is still compared with release 1.6 on every edge of every main-bench run.

A fresh clone of 0bffd6d with an empty build folder gave SIGNOFF PASS at
both levels in `make signoff` and in `make signoff-fast` (1 h 51 min each,
side by side with other work), with the density rules at the top, the fill
checks and the traffic goals passed, the own checks passed at both grades
and all 21 bad inputs failing as they must. `signoff run --release` passes for all four configurations, and the trial
metal-only edits pass at both levels and both grades on the new layout. The partition's DEF,
netlist and GDS equal release 1.8's, `make handoff-check` reads every view of
the new top back, and `signoff/pending` is empty. Later commits add the
queue reset bench (above) and change documents and run records.

## Release 1.8

Release 1.8 is commit 0527a99, signed off in run 028
([runs/028-release-1.8-fill.rst](runs/028-release-1.8-fill.rst)). It fills
both levels and holds the strip to the kit's density rules, so that the
strip can go into the chip as a hard block that the chip's fill does not
enter. The RTL, the netlists, the cells and the routed wires are release
1.7's byte for byte. From release 1.7:

- Each level's GDS carries fill on datatype 22 in its own top cell, made
  again by every build from the settings in `flow/fill`: metal fill on
  Metal1 to TopMetal1 in both levels and Activ fill in the top, none on
  TopMetal2. The strip passes every density rule of the kit, global and in
  800 um windows, and both levels pass DRC and LVS with the fill.
- A fill-free band on both sides of every partition outline keeps the fill
  rules across the place where the levels meet, and `make fill-bands`
  measures it.
- Timing, power and drop with fill are measured on a copy of each level's
  DEF with the fill as grounded wires (`make fill-rc`), because sign-off's
  extraction does not see fill in the database. Every target holds at both
  grades.
- The hand-off's SPEF, Liberty and SDC come from that extraction, and the
  SDC comes for both grades.
- A metal-only edit streams and fills again, carries the released Activ
  fill over, and an own check holds every base layer of the edited GDS to
  the released one.

A fresh clone of the same build inputs with an empty build folder gave
SIGNOFF PASS at both levels in `make signoff` (55 minutes) and in `make
signoff-fast` (52 minutes, beside it), with the density rules at the top,
the fill checks and the traffic goals passed, the own checks passed at both
grades and all 20 bad inputs failing as they must. `signoff run --release`
passes for all four configurations, `signoff/pending` is empty, `make
handoff-check` reads every view back against the timing with fill, and the
trial metal-only edits pass at both levels and both grades. The DEFs and
netlists of both levels equal release 1.7's. Later commits change only
documents, run records, and the fill picture with its target.

## Release 1.7

Release 1.7 is commit 5058a0d, signed off in run 027
([runs/027-release-1.7-fast-grade.rst](runs/027-release-1.7-fast-grade.rst)).
Both levels are built once for 6.666 ns, from synthesis to the last
repair, and `make signoff` and `make signoff-fast` judge the same netlists,
layouts and GDS at 7.5 ns and at 6.666 ns. The function, the ID (0xEC04),
the ports, every port edge, every RAM access edge and the latency are
release 1.6's, and lockstep benches show both levels equal to release 1.6's
on every edge of every main-bench run at both periods. From release 1.6:

- The error former decides its update flag by two compares side by side,
  the determinant's multipliers are split into three products each, and
  the noise estimator's difference register drops the bit that never
  reached its step.
- Repair aims at sign-off's 0.25 ns setup margin at 6.666 ns, and the
  history sample flops take the double-strength scan flop.
- The top's clock tree balances every clock gate as a branch of its own,
  which took its registers' spread from 0.92 to 0.35 ns at the slow corner,
  and the correlation RAM has a tap of its own with a checked window.
- The top's spare groups hold two antenna diodes each, so a metal-only edit
  can cure an antenna fault without a new cell.

A fresh clone of 5058a0d with an empty build folder gave SIGNOFF PASS at
both levels in `make signoff` (48 minutes) and in `make signoff-fast`
(26 minutes), with the traffic runs' goals met, the own checks passed at
both grades and all 18 bad inputs failing as they must. `signoff run
--release` passes for all four configurations, `signoff/pending` is empty,
and `make handoff-check` reads every view back. Later commits change only
documents, pictures and run records.

## Targets and results

Every figure is from run 029, on the one layout of each level, and each
grade's figure comes from that grade's sign-off run. Where the two grades
differ, the standard grade's figure is given first. Sign-off times the
database, which holds no fill, and "with fill" gives the same figure
measured by `make fill-rc` on the level's copy with its fill. Power is at the typical
corner over the steady windows of the virus and traffic cases. The power
targets compare with release 1.3 measured the same way (run 024) at
133.33 MHz, and the partition's virus goal keeps 0.5 mW below the 20% line
for the banks' output-net switching, which a rebuild moves.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Setup slack, slow corner (1.08 V, 125 C), func and capture | +0.25 ns or more at 6.666 ns | +1.284 ns at 7.5 ns, +0.450 ns at 6.666 ns; with fill +1.179 and +0.345 ns | +1.298 ns, +0.464 ns; with fill +1.260 and +0.426 ns |
| Setup slack, shift (40 ns) | 0 or more | +18.267 ns | +2.454 ns, +1.620 ns |
| Hold slack, worst corner and mode | 0 or more | +0.079 ns; with fill +0.077 ns | +0.130 ns; with fill +0.129 ns |
| Flat timing, top with four partition netlists | +0.25 ns setup, 0 hold | | +1.284 and +0.450 ns, +0.104 ns; with fill +1.179 and +0.345 ns, +0.106 ns |
| Received sample to cancelled sample, top ports | at most 10 cycles | | 7 cycles |
| Cancelled samples, virus workload | at least 16.66 and 18.74 per us | | 16.67 and 18.75 per us |
| Standard-cell power, virus, 133.33 MHz (release 1.3: 30.725 and 38.396 mW) | 20% lower; partition at most 24.080 mW | 23.616 mW, -23.1%; with fill 23.984 mW, -21.9% | 13.747 mW, -64.2%; with fill 13.987 mW, -63.6% |
| Standard-cell power, traffic, 133.33 MHz (release 1.3: 25.308 and 37.156 mW) | 20% lower | 19.024 mW, -24.8%; with fill 19.328 mW, -23.6% | 13.103 mW, -64.7%; with fill 13.334 mW, -64.1% |
| Strip power, virus and traffic, 133.33 MHz (release 1.3: 259.371 and 202.260 mW) | lower | | 205.967 and 152.757 mW; with fill 207.694 and 154.216 mW |
| Standard-cell power, virus, 150 MHz | | 26.570 mW; with fill 26.985 mW | 15.460 mW; with fill 15.730 mW |
| Own power of each bank and RAM, both windows | release 1.3's or lower | equal | noise RAM equal, correlation RAM 0.196 and 0.191 mW lower |
| Partition utilization, core less the banks | at most 53% | 50.5% | |
| Outline (locked at RTL freeze) | 1,034,000 to 1,034,200 um2 | 1,599.84 x 646.38 um | strip 7,599.36 x 827.82 um |
| Static IR drop, virus window (sign-off) | 1.0% partition, 0.6% top | 0.076%, 0.086%; with fill 0.077%, 0.087% | 0.261%, 0.294%; with fill 0.263%, 0.296% |
| Static IR drop at 1.25 times virus power, both levels added | 2% per rail | | 0.42% VDD, 0.37% VSS at 133.33 MHz; 0.47% and 0.41% at 150 MHz; with fill 0.43% and 0.37%, 0.48% and 0.42% |
| The same at clock buffers, clock gates and SRAM supply pins | 1.5% | | 0.42% and 0.37%; 0.47% and 0.41% at 150 MHz; with fill 0.43% and 0.37%, 0.48% and 0.42% |
| Top's drop at the partition supply pins | 0.45% | | 0.26% VDD, 0.22% VSS; 0.29% and 0.25% at 150 MHz; with fill 0.26% and 0.22%, 0.30% and 0.25% |
| Density, the kit's global and 800 um window rules | every rule | (not held alone) | pass: Activ 35.9%, Metal1 to Metal5 44.2, 44.1, 42.5, 48.2, 45.5%, TopMetal1 40.0%, TopMetal2 69.5% |
| DRC and LVS on the filled GDS, router markers, antennas | none | none | none |
| Fill shapes from each partition outline | 0.5 um, 2 um on TopMetal1 | 0.50 um and 2.34 um | 0.50 um and 2.34 um |
| Cells after synthesis | 38,000 and 26,000 | 15,084 | 21,461 |
| Spare cells, none used | | 84 gates, 4 flops | 245 gates, 70 antenna diodes, 16 flops |
| Line and branch coverage, the design's own bench | 90%, 90% | 99.0%, 98.4% | 99.1%, 93.5% |
| Mutants caught by the design's own bench, of 30 and of 20 in control | 26 and 14 | 26 and 18 | 27 and 19 |

## What is closed and what is open

Main after release 1.9 adds the test that the core reset returns the error
queue's read pointer to entry 0. Release 1.9 closes DR-74 of the design review: an access cut by a register
reset is performed or abandoned, never acknowledged for another one's work.
Release 1.8 closed DR-69 to DR-73: the strip is filled and passes the kit's
density rules, and timing, power and drop hold with fill at both grades.
Nothing is pending at either grade. Open, and listed because no sign-off
check fails on them:

- The register reset bench reaches its case only while messages hold the
  correlation RAM until the next request reaches the core. At 6.666 ns with
  a 200 ns reset the RAM frees five edges after that, so a change of the
  solver's schedule can take the case away. The bench then fails on its own
  check rather than passing. It watches the design through probes in the
  correlation RAM and two gate cells, and counts a window's idle second
  edge as held, as the interface specification gives.
- A RAM_DATA0 read cut by `reg_rst_n` after the solver has started its RAM
  read still loads RAM_DATA1 to RAM_DATA3, and one cut before leaves them as
  they were.
- The queue reset bench reaches its case only while the messages that wait
  in the queue during the case leave its pointers at entry 1. A change of
  the solver's schedule that moves them makes the bench fail on its own
  entry check rather than pass. The bench sees the write pointer alone,
  through the entry gates, and takes the read pointer to stand with it once
  the queue is empty. Like every extra bench it does not run on the
  netlists.

- The strip's Activ density is 35.9% against a 35% minimum, 0.9 points
  above it. The Activ fill adds 0.123 mm2 where 0.07 mm2 was short, and
  that is all the room outside the cells, the partitions and the RAMs'
  keep-outs, so a change that takes free area from the top must be checked
  against AFil.g again.
- With fill the partition's virus standard cells take 23.984 mW against the
  24.080 mW goal, 0.096 mW of room. If a later fill or edit takes it, the
  clock nets' keep-out widens first, since they carry 0.138 mW of the
  0.368 mW that fill adds.
- Timing, power and drop with fill are measured with the fill tied to a
  ground net, which bounds floating fill. Sign-off's placement check fails
  on those copies, because it takes Metal1 fill over the rows as blockages,
  and `make fill-rc` reads only the slack, power, drop and goals.
- The top's layout and sign-off read the partition's timing views without
  fill, optimistic on the paths across the partition pins by up to 206 ps.
  The flat timing with fill covers those paths, and the hand-off's views
  are written with fill.
- Mutants that survive every bench: the partition's 21 (pass control's
  `tag_valid` without its reset) and the top's 25 (a reset stage without
  its reset). The partition's 30, in the lane's shift arm for R = 0,
  survives the design's own bench, because no input at the top's ports
  reaches that arm, and the partition-level symmetry bench catches it. The
  partition's old survivor 93 (`store_read` in pass control) is now caught
  by the store-edge bench, which counts for every bench but not at a
  release. The top's control draw now holds survivor 110 on that line,
  which survives every bench at the top, because the solver sends one
  update message for each sample and no input at its ports reaches it.
- The virus beats every other main-bench run, but `regport` comes within
  1.9% of it in the partition's standard cells and 1.3% at the top at
  133.33 MHz, and within 1.1% and 1.4% at 150 MHz (`make power-compare`).
- The power windows are found on the RTL, and sign-off's power runs the
  final netlists. Sign-off's `workload_ns` and the load-class run's window
  check tie them together, but no netlist run prints its own edge 0.
- The load-class check sees no register write in either power window, and
  the error queue never loads there.
- The gating bench leaves out the lower bound of the lanes' update, step and
  neighbour gates (whether a flagged sample's step is applied is not seen at
  the ports) and the end of a window's wait at the age gates, and assumes no
  core reset in the middle of a register transfer.
- The top's registers with enables take RTL gates with their hold
  multiplexers, because synthesis's inference takes no enable behind the
  top's reset ([tools/README.rst](tools/README.rst)). 1,023 registers read
  their own output, as before.
- The lockstep benches compare on rising `core_clk` edges only, so a
  difference between two core edges, such as on `reg_ack`, is not seen.
- The determinant's split multipliers have no formal proof against release
  1.6's: the solvers gave up, and the lockstep bench and 20 million random
  messages stand in.
- At the top the nearest reset leaf with room lies up to 1,198 um from a
  spare flop near the channel ends.
- The kit's extra DRC rules ran on the filled release top's GDS in run 028
  (`make signoff-top-extra`): 921 rules (292 extra, 592 main and the 37
  of the density deck), no marker, 2,665 s. A stricter copy of the kit's
  antenna deck, which does not count a driver that only a higher metal
  joins, ran once by hand on the filled strip's GDS in run 028: no marker in
  12 min. It is not part of the flow.
- The strip's Liberty is pessimistic on its `scan_out` arcs and the register
  port's hold arcs, within the 15 ps that the hand-off allows, and the flow
  reads the partition's `scan_out` budget in shift mode more
  pessimistically than sign-off.
- The GDS merge gives the partition's inner cells names of their own,
  because sign-off's LVS stopped on cells that shared names with the top's.
- Spare outputs are constant by design. Sign-off's structure check does not
  report them and refuses an entry that matches nothing, so the
  configurations list none, and the specification gives the reason.
- At 6.666 ns the two clocks repeat their phase only every 20,000 core
  cycles, so the fast grade's aligned register cases start their replay
  after 133 us.

## Releases

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3e28fa5 | 018 | the design |
| 1.1 | 002a380 | 019 | adaptation hold, as an ECO on the release 1.0 top |
| 1.2 | bd97657 | 020 | settings once per message, spare cells, both levels rebuilt |
| 1.3 | e59e43b | 021 | hold of every line in one write, as a metal-only ECO on the release 1.2 top |
| 1.4 | da7be24 | 023 | power recovery by clock gating, both levels rebuilt |
| 1.5 | fb3fb2f | 024 | power and drop over steady windows of longer virus and traffic cases, on release 1.4's layouts; not signed off (partition virus goal) |
| 1.6 | 368edf6 | 025 | lane power: own gates for the step and neighbour registers, tags from pass control, both levels rebuilt |
| 1.7 | 5058a0d | 027 | the fast grade: both levels built once for 6.666 ns and signed off at 133.33 and 150 MHz |
| 1.8 | 0527a99 | 028 | fill of both levels, the strip held to the kit's density rules, timing and power with fill, views with fill |
| 1.9 | 0bffd6d | 029 | the register port's cancel of an access cut by a register reset, the top rebuilt |

Each release builds from its own commit with `make signoff` in a clone of
its own, away from this checkout. Sign-off's lock check compares a checkout
with the locked limits and testbench of the current work, which it finds
beside the checkout, and an older release's bench differs from them. For
example, `git clone . /tmp/gangkhar-1.3 && git -C /tmp/gangkhar-1.3
checkout e59e43b && make -C /tmp/gangkhar-1.3 signoff` rebuilds release 1.3
with its ECO on the release 1.2 top and signs it off. From release 1.7
`make signoff-fast` in the same clone signs the same layouts off at the
fast grade.

## What the project needs

- The sign-off command `signoff`, which judges every level; nothing in this
  repository repeats or wraps its checks.
- The synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), the IHP SG13G2 kit in
  `PDK_ROOT` and the OpenROAD flow platform for IHP in `FLOW_HOME`.
- OpenROAD and KLayout for pictures, the GDS merge, the fill and the own checks,
  Python 3 for the model and the scripts, and git with the release history
  for the lockstep bench.

## Building

Which tool runs each step, and their versions, is in
[tools/README.rst](tools/README.rst). Build products go to `build/`, and a
stage runs again only when the content of its inputs changes. The layout
stages always aim at the fast grade's period. `GRADE=fast` makes sign-off,
the benches and the own checks judge at 6.666 ns in place of 7.5 ns, on
the same layouts.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs (the test command) |
| `make signoff` | every level to GDS, the full sign-off of the partition and of the top, the traffic power runs with their goals, then the own checks |
| `make signoff-fast` | the fast grade's sign-off of both levels, traffic runs, own checks and power windows, on the same layouts |
| `make doc-pictures` | the documents' pictures of both levels at placement, routed and of their clock trees |
| `make timing-classes` | slack by path class of each level and the flat strip (`GRADE=fast` for 6.666 ns) |
| `make lint`, `make synth-partition`, `make synth-top` | RTL lint, and synthesis of each level |
| `make partition-gds`, `make top-gds` | each level from synthesis to its final layout and its filled GDS |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized, placed and routed netlists with the RTL |
| `make bench`, `make coverage`, `make mutants` | sign-off's testbench, coverage and mutant checks |
| `make sim TEST=traffic` | one run of the main testbench in the simulator at the grade's period (`PERIOD_NS=6.666` sets one) |
| `make early` | sign-off's constraint checks on the placed partition and the synthesized top |
| `make checks` | the project's own checks on the latest layouts ([checks/README.rst](checks/README.rst)); `make checks-fails` shows each failing on a bad input |
| `make lockstep`, `make top-lockstep` | release 1.6's partition, and its whole top, beside the current ones in every main-bench run at the grade's period, compared on every edge |
| `make symmetry`, `make gating` | the partition alone on constant references, its three lanes compared word for word, and the gating bench's runs, at the grade's period |
| `make store-edge` | the partition alone with a second update message for a slot on the edge at which its pass reads the slot's entry |
| `make regport-reset` | the register reset bench at the grade's period: a RAM_DATA0 read cut by `reg_rst_n` while it waits, then the first access after the release (`make regport-reset-fails` runs it on release 1.8's RTL, where it must fail) |
| `make queue-reset` | the queue reset bench at the grade's period: a case that leaves the solver's queue pointers at entry 1, replayed after power-up and after a core reset (`make queue-reset-fails` runs it on copies whose queue keeps its read pointer through reset, where it must fail) |
| `make signoff-traffic` | the traffic power runs alone |
| `make power-compare` | sign-off's power of every main-bench run at both levels against the virus window |
| `make register-classes` | every register held to its load class over the power windows |
| `make lane-power` | each lane's power by register group, load class, clock-tree level and stage |
| `make handoff`, `make handoff-check` | the hand-off views of both levels under `build/handoff`, and each read back against the timing with fill |
| `make fill-bands` | every fill shape of both levels' GDS held to its band at each partition outline |
| `make fill-rc` | timing, power and drop with fill on filled copies of both levels, held to the targets (`GRADE=fast` for 150 MHz) |
| `make eco-trial` | a trial metal-only edit of each level with the spare cells, filled again, its base layers held to the release's, its sign-off at both grades and its timing with fill |
| `make eco-antenna-trial` | a trial edit whose new wire breaks the antenna rule, cured by a spare diode wired in metal |
| `make eco-edit-fails` | the metal-only edit stage on an edit that adds a buffer, where it must stop |
| `make signoff-top-extra` | the kit's extra DRC rules on the top's GDS (over half an hour) |
| `make cases-check` | the test cases of both grades written again by their generators and compared |
| `python3 -m model.convergence` | the model's convergence figure (ERLE) |

`make handoff` writes the filled GDS, netlists with and without supply
pins, LEF, Liberty and SPEF at three corners from the extraction with fill,
the SDC of every mode and corner at both grades, the virus IR maps and the
spare-cell list. The integration notes describe them.
None of the views is committed.
