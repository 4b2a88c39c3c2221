029: release 1.9, the register port's cancel after a register reset
====================================================================

Release 1.9 mends the register port. In release 1.8 a register reset that
met a RAM_DATA0 read still waiting for the correlation RAM let the first
access after the release be acknowledged with the fetched word and never
performed (DR-74). The core side now cancels the access that it holds as
soon as it sees the request level low. The top is rebuilt from synthesis
on, and the partition is release 1.8's.

Release state
-------------

A fresh clone of commit 0bffd6d with an empty build folder built both
levels to their filled GDS in 407 s and ran ``make signoff`` in 1 h 51 min
and ``make signoff-fast`` beside it in 1 h 51 min (each with a sign-off lock
of its own, on a machine that also ran the project tree's sign-off, hand-off
and trial edits). Both ended with exit 0:

.. code-block:: text

   SIGNOFF PASS ec_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: ... synth_cells=21461 ... cell_area_um2=5.0581e+05 wire_length_um=2.8739e+06 power_mw=205.97 period_ns=7.5 setup_slack_ns=1.2979 hold_slack_ns=0.13042 ... cell_power_mw=13.747
   fill rc: 0 figures miss, tables in build/fill_rc/table.fill.md
   own checks: 11 passed, 0 failed
   SIGNOFF PASS ec_partition_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
   fill rc: 0 figures miss, tables in build/fill_rc_150/table_150.fill.md
   own checks: 10 passed, 0 failed

The traffic runs passed their goals, the lockstep benches matched release
1.6 in all 12 main-bench runs at both periods at both levels, and all 21
bad inputs failed as they must, one of them new (``regport-reset-fails``).
The clone's partition DEF, netlist and GDS have release 1.8's sha256, and
its top equals the project tree's byte for byte:

.. code-block:: text

   1085dd340aa04cad...  partition/final.def     847bc0ac4ec9e3f4...  partition/final.v
   ca763266726debfb...  top/final.def           44f1747e6de00f64...  top/final.v
   102134980f6a6800...  partition/final.gds     ad22498e5a52af0e...  top/final.gds

In the same clone ``signoff run --release`` then gave SIGNOFF PASS for all
four configurations (ec_partition and ec_partition_150 29 passed,
gangkhar_ec and gangkhar_ec_150 30 passed). A first try ran the partition's
and the top's release runs side by side, and the top's stopped on "there is
no file build/signoff/ec_partition/report.json", because the partition's
run empties that folder when it starts. One after the other, all four pass.
``make cases-check`` wrote 18 standard and 44 fast case files, all equal.

In the project's tree, on the same layouts, ``make eco-trial`` and ``make
GRADE=fast eco-trial`` passed at both levels (the edited copies keep every
base layer and, with fill, +1.260 and +0.426 ns at the top), ``make
eco-antenna-trial`` wired ``spare_g29_diode0`` and passed, and ``make
eco-base-layers-fails`` and ``make eco-edit-fails`` failed as they must.

In the project's tree, with the lock, the four configurations gave SIGNOFF
PASS (ec_partition and ec_partition_150 30 passed, gangkhar_ec and
gangkhar_ec_150 31 passed), and runs/signoff.csv holds the top's new
figures. ``make handoff`` and ``make handoff-check`` passed there, 72 of 72
read back against sign-off's timing of the filled copies (the strip's
Liberty at most 1.6 ps optimistic and 12.1 ps pessimistic, on the register
port's hold arcs). ``.ci/run`` on a third clone of 0bffd6d with an empty
HOME gave 16 passed and 0 failed in 1,126 s, of which 745 s is the mutant
check, which now runs the new bench too. ``signoff/pending`` is empty.

The kit's density deck alone on the filled strip, on two threads, took
1,010 s and gave Activ 35.90%, Metal1 to Metal5 44.18, 44.06, 42.49, 48.18
and 45.52%, TopMetal1 40.04% and TopMetal2 69.47%, every rule passing.

The fault
---------

The core side (``ec_reg_core``) stayed busy until ``access_done``, whatever
the request level did, and acknowledged if the level was high at that
moment. The register file kept ``ram_request`` set until the data came, so
a cut fetch stayed in the solver's queue. The port side leaves its reset
with its copy of the acknowledge at 0 and took the next access while the
core was still busy, so that access was acknowledged when the old fetch
ended, with its word. The new bench shows it on release 1.8's RTL at both
periods and for every reset length (``make regport-reset-fails``):

.. code-block:: text

   BENCH FAIL: BOUND_FIXED write after a 200 ns reg_rst_n during a fetch: register 02 reads 8510, expected bc67
   BENCH FAIL: first access after a 200 ns reg_rst_n during a fetch: ID reads 5c2e, expected ec04
   BENCH FAIL: repeated RAM read after a 200 ns reg_rst_n during a fetch: correlation RAM word 52 (line 26)
               reads 1ff6083600754cd2, expected 1ffb1078406e384a

The mend
--------

``ec_reg_core`` raises ``access_cancel`` in its busy state when the
synchronized request is low and returns to idle without an acknowledge.
``ec_regfile`` clears ``ram_request`` on the cancel, so a fetch still in the
solver's queue leaves it. A RAM read that the solver has already started
ends two edges later and loads the snapshot, and the solver's
``ram_read_busy`` keeps the core from starting a new access until then. The
core side is idle within six ``core_clk`` cycles of the level falling,
against more than 21 in the 160 ns minimum reset, so the port side takes its
next request from an idle core side. No other port edge moves. The
crossing entry of the hold registers, the specification's reset paragraph
and the interface's reset table say so, and the comment on the asynchronous
resets in the top's constraints now says that the raw ``core_rst_n`` also
clears every distribution stage.

The bench (``tb/gangkhar_ec_regport_reset_tb.sv``) runs nominal traffic
with four burst frames, in which lines 0 up send their received samples
four edges apart from edge 200 (20 lines for the 160 and 200 ns resets, 24
and 28 for 240 and 280 ns). A RAM_DATA0 read reaches the core at burst edge
227 or 228, ``reg_rst_n`` falls four edges later, and the first access after
the release is a BOUND_FIXED write with its read-back and an ID read, an ID
read first, or the whole RAM read again. It checks that the fetch still
waits when the reset falls and that messages hold the RAM until the next
request reaches the core, the case in which release 1.8 fails:

.. list-table:: Burst edges of each case, with the mend
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Period
     - Reset
     - Fetch at the core
     - Next request at the core
     - RAM held through
   * - 7.5 ns
     - 160, 200 ns
     - 228
     - 275, 281
     - 291
   * - 7.5 ns
     - 240, 280 ns
     - 228
     - 286, 291
     - 319, 325 or later
   * - 6.666 ns
     - 160, 200 ns
     - 227
     - 280, 286
     - 291
   * - 6.666 ns
     - 240, 280 ns
     - 228
     - 293, 299
     - 319, 335

With 20 lines the 240 and 280 ns resets at 6.666 ns let the RAM free at
edge 292, before the next request at 293 and 299, and the bench stopped on
its own check, so those cases take longer bursts.

Three runs then failed and were mended:

- The top's clock-tree stage stopped: "g_reset[4].u_stage2 drives 2 gates,
  expected the one that forms rst_n". Synthesis now builds a second copy of
  the OR that forms ``rst_n`` for the logic that reads it (nine loads, no
  register reset). The stage takes as root the one gate whose tree reaches
  register resets.
- Sign-off's mutant check failed at both grades, because the bench did not
  build on the flattened RTL ("Can't find definition of 'u_solver' in
  dotted scope"). The bench now watches the design through probes bound into
  the correlation RAM and the snapshot and accept gate cells, and fails if a
  probe is not found once.
- The top lockstep bench stopped on ``reset_reg`` at 7.5 ns: "u_solver.u_noise_ram.en
  is 0, release 1.6 has 1 (core edge 6361)". That run cuts a waiting noise
  RAM fetch, which release 1.6 performed later. The copy of release 1.6 now
  takes the cancel's commit (3c3019a) in the four files that it changed,
  after checking that their release 1.6 text is the one the commit started
  from, and all 12 runs match at both periods.

The rebuilt top
---------------

.. list-table:: The top, release 1.8 (run 028) and release 1.9
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Cells after synthesis, registers
     - 21,352, 3,537
     - 21,461, 3,537
   * - Standard-cell area
     - 506,076 um2
     - 505,815 um2
   * - Global route overflow, router violations
     - 7, 0
     - 180, 0
   * - Setup at the slow corner, 7.5 and 6.666 ns
     - +1.325, +0.491 ns
     - +1.298, +0.464 ns
   * - The same with fill
     - +1.289, +0.455 ns
     - +1.260, +0.426 ns
   * - Hold at the fast corner, without and with fill
     - +0.128, +0.131 ns
     - +0.130, +0.129 ns
   * - Shift setup, 7.5 and 6.666 ns
     - +2.446, +1.612 ns
     - +2.454, +1.620 ns
   * - Standard cells, virus and traffic, 133.33 MHz
     - 14.024, 13.364 mW
     - 13.747, 13.103 mW
   * - The same with fill
     - 14.260, 13.591 mW
     - 13.987, 13.334 mW
   * - Strip, virus and traffic, 133.33 MHz, with fill
     - 207.967, 154.473 mW
     - 207.694, 154.216 mW
   * - Standard cells, virus, 150 MHz, without and with fill
     - 15.772, 16.038 mW
     - 15.460, 15.730 mW
   * - Drop at 1.25 times virus, both levels, with fill
     - 0.43%, 0.37%
     - 0.43%, 0.37%
   * - Top registers' spread at clock-tree time
     - 0.257 ns
     - 0.256 ns
   * - Farthest reset leaf of a spare flop
     - 1,060 um
     - 1,198 um

The global route's overflow of 180 sits on two reset leaves, ``net9710`` and
``net9716``, each of which reaches a spare flop at a channel end across
``u_part0`` or ``u_part3``, where Metal4 has no track. The detailed router
takes them around with no violation and sign-off's routing check passes.
The partition's flat timing is unchanged: +1.284 and +0.450 ns, and +1.179
and +0.345 ns with fill, hold +0.104 and +0.106 ns.

The antenna trial of the edit stage still joins ``spare_g29_inv0`` to
``net3535``. On the rebuilt top the new branch breaks the Metal4 rule at
``rebuffer3536``'s input (ratio 386 against 200), and the stage cures it
with ``spare_g29_diode0`` in one more route.

Open
----

- At 6.666 ns with a 200 ns reset the RAM frees five edges after the next
  request reaches the core, so a change of the solver's schedule can take
  the bench's case away. The bench then fails on its own check.
- A RAM_DATA0 read cut after its RAM read has started still loads
  RAM_DATA1 to RAM_DATA3, as the interface specification says.
- The spare flops at the channel ends reach reset leaves across a
  partition, up to 1,198 um away.
