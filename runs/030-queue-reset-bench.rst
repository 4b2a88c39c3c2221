030: the error queue's read pointer across a core reset
=======================================================

With the asynchronous reset of ``read_pointer`` in ``ec_error_queue`` made
an empty statement, every test of release 1.9 passed, sign-off's coverage
and mutant checks included. This run adds the test that fails on it and
signs main off with it. No RTL, constraint or layout script changed.

Why no test saw it
------------------

The queue's write pointer and count are reset, and an error message that
finds the queue empty and the RAM free is taken straight from the input
without moving either pointer. With the read pointer left out of the reset,
the queue goes wrong when a message waits while the read pointer stands
away from the write pointer: the message is written at the write pointer
and the solver takes the entry that the read pointer names, which holds an
older message. After a core reset that happens when the read pointer stood
away from entry 0 as the reset fell, and after power-up when it starts away
from entry 0. The bench runs of release 1.9 met neither. In the simulator,
with the pointers and the count watched from outside the bench, no core
reset in the main bench's ``reset_core``, ``reset_both``, ``reset_reg``,
``hold_resets`` and ``regport`` runs, nor in the extra benches'
``ready_edge``, ``urgent_window``, six hold-all, two settings and
``fetch_write`` runs, came after a message taken from the queue since
power-up or the previous reset. The other runs reset the core only at
power-up. Sign-off's simulator starts every register from zeros, so the
pointer stands at entry 0 after power-up there. The top's mutant draws at
both grades hold no mutant of ``read_pointer`` (``mutants/mutants.csv`` of
this run).

The test
--------

``model/gen_queue_reset.py`` writes the ``queue_reset`` case at both
grades: eight frames of echo traffic with the fixed bound at 0, in which
frames 2 to 6 each move one odd line's received sample to the edge after
its even neighbour's (lines 5, 9, 15, 17 and 27). Each of those five
messages waits one edge in the queue, no other message waits, and the last
messages of the case start on their arrival edges, so after the case both
pointers stand at entry 1 and every entry has been written. The generator
holds these as the case's intents.

``tb/gangkhar_ec_queue_reset_tb.sv`` replays the case after power-up and
then after ``core_rst_n`` alone (run ``core_reset``) or both resets (run
``both_resets``) of their minimum length, asserted a quarter period after a
falling edge, with junk transfers during the reset and initialization.
Every cancelled sample of both replays must equal the model's. Probes
bound into the four entry gates' kit cells record the entry that each
message opens. The bench requires 256 openings for 256 messages, entry 0
for the first after each reset, entry 1 for the last two of each replay,
and the same entries in both replays. It is an extra bench of
``gangkhar_ec`` and ``gangkhar_ec_150``, ``make queue-reset`` is an own
check at each grade, and ``make queue-reset-fails`` runs in ``make ci``.

.. code-block:: text

   core_reset at 7.5 ns: replay after power-up: 256 cans as the model gives them, 256 error messages, the last two at queue entry 1
   core_reset at 7.5 ns: replay after core_rst_n: 256 cans as the model gives them, 256 error messages, the last two at queue entry 1
   both_resets at 7.5 ns: replay after both resets: 256 cans as the model gives them, 256 error messages, the last two at queue entry 1
   core_reset at 6.666 ns: replay after core_rst_n: 256 cans as the model gives them, 256 error messages, the last two at queue entry 1
   both_resets at 6.666 ns: replay after both resets: 256 cans as the model gives them, 256 error messages, the last two at queue entry 1

The faults
----------

``make queue-reset-fails`` runs both runs at 7.5 and 6.666 ns on three bad
inputs, and each of the twelve runs stops on its expected line:

.. code-block:: text

   read pointer not reset, unknown from power-up:
   BENCH FAIL: replay after power-up: can 69: line 5 update 1 data ff7f, expected line 5 update 1 data ffa7
   read pointer not reset, 0 from power-up:
   BENCH FAIL: replay after core_rst_n: can 69: line 5 update 1 data ff7f, expected line 5 update 1 data ffa7
   BENCH FAIL: replay after both resets: can 69: line 5 update 1 data ff7f, expected line 5 update 1 data ffa7
   the RTL as it is, on the case with line 5's sample back on its nominal edge (four messages wait):
   BENCH FAIL: replay after power-up: the last two error messages open queue entries 0 and 0, the case needs 1 twice

The wrong sample is line 5's in frame 2, the first after its waiting
message of frame 1, whose update the faulty queue replaced with an older
entry. The bench was also built outside the flow with Verilator, as
sign-off builds it (``--binary --timing``), on the RTL and on the copy
without the reset: the RTL passes at both periods, and the copy stops in
run ``core_reset`` on the same sample of the replay after ``core_rst_n`` at
both periods, after a first replay that passes.

Sign-off
--------

In the project's tree, on layouts rebuilt from the committed files
(``make top-gds``), whose DEF, netlist and GDS of both levels equal release
1.9's byte for byte (sha256 1085dd34..., 847bc0ac..., ca763266...,
44f1747e..., 102134980..., ad22498e...), the four configurations gave:

.. code-block:: text

   SIGNOFF PASS ec_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ec_partition_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... synth_cells=21461 ... cell_area_um2=5.0581e+05 wire_length_um=2.8739e+06 power_mw=205.97 period_ns=7.5 setup_slack_ns=1.2979 hold_slack_ns=0.13042 ... cell_power_mw=13.747
   SIGNOFF PASS gangkhar_ec_150: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... power_mw=231.73 period_ns=6.666 setup_slack_ns=0.46393 hold_slack_ns=0.13042

Each ran with the lock (the ``lock`` check passed), the partitions first
and each grade's top after its partition, the two grades side by side. The
figures equal run 029's. The top's coverage and mutant checks ran all eight
benches, the new one among them, and every run passed with no mutant on, at
both grades: lines 99.443% (1,071 of 1,077) and branches 94.278% (346 of
367) over every bench, 99.1% and 93.5% by the design's own bench; 29 of 30
mutants and 19 of 20 in control caught over every bench (27 and 19 by the
design's own bench), with survivors 25 and 110 as the README lists them.
``make queue-reset`` passed at both grades and ``make cases-check`` wrote
20 standard and 46 fast case files, all equal to the committed ones.

``.ci/run`` on a fresh clone of commit 6b318ce with an empty build folder
and an empty HOME gave 17 passed and 0 failed in 864 s: the mutant check
took 596 s, and ``queue-reset-fails``, new in the list, 37 s.

Open
----

- The bench reaches its case only while the messages that wait in the
  queue during the case leave its pointers at entry 1. A change of the
  solver's schedule that moves them makes the bench fail on its entry check
  rather than pass.
- The bench sees the write pointer alone, through the entry gates, and
  takes the read pointer of a sound queue to stand with it once the queue
  is empty.
- Like every extra bench, it does not run on the netlists.
