017: noise write-back after the freeze
======================================

The tests written for the last surviving mutants found a fault in the frozen
top RTL. When two error messages start exactly six cycles apart, the
solver's deferred noise write-back wrote one line's mean and bound to
another line, usually line 0, and the line itself lost its update. Legal
traffic gives this spacing: received samples at edges 0, 6, 16 and 24 are
8 edges apart on average and never closer than 2.

Cause
-----

The write of ``{bound, mean}`` into ``u_noise_ram`` waits one cycle when it
meets an error message's read of the same RAM (``noise_pending`` in
``ec_solver``). The solver took that as safe because the estimator would hold
its result until the next message. It did not: ``ec_noise`` loaded its output
registers on every cycle, so in the deferred cycle they held a result formed
from the next cycle's inputs, where an idle stage reads as line 0 and error
0. A trace of the solver's RAM traffic on the true RTL::

   error_start  line 4 err 104       at 11599 ns
   error_start  line 5 err -100      at 11644 ns  (6 cycles later)
   noise_write  line 0 mean 3444 bound 20 pending 1   at 11651 ns

and the bench's message on a case with the received samples of every other
line 2 edges early::

   BENCH FAIL: can 196: line 4 update 1 data ffe4, expected line 4 update 0 data ffe4

Spacings of 2, 3, 4, 5 and 7 cycles passed. Only 6 puts the deferred write
on the cycle in which the estimator has moved on.

Fix
---

``ec_noise`` now loads ``line_out``, ``mean_out`` and ``bound_out`` only with a
new result (``mean_valid``), so they hold until the next message, as the
solver assumed. In the cycle of ``valid_out`` the outputs are what they were
before, so the bound pipeline of the update message is unchanged. The
partition is untouched, and the outline stays as it was fixed at the freeze.
The specification's rule for changes after the freeze and its noise
estimator section say so.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (run 016)
     - After
   * - Top cells after synthesis
     - 20,348
     - 20,463
   * - Top setup, slow, func (flow)
     - +0.413 ns
     - +0.612 ns
   * - Top hold, fast (flow)
     - +0.125 ns
     - +0.133 ns
   * - Bench runs
     - pass, the spacing case fails
     - pass, the spacing case passes

The top's sign-off on the rebuilt layout passed every check that it ran
(23 of them, all but the bench, coverage, mutants, gate-level runs and the
record, which run in the release's whole sign-off). The spacing case joined
the bench as a regression test, and it fails on the old ``ec_noise``.
