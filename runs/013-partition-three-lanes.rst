013: partition at three tap lanes, first sign-off pass
======================================================

The RTL moved to three tap lanes (96 taps a line), with the per-slot
sequence bits in packed vectors as well. We rebuilt the partition from
synthesis to GDS with the same scripts and outline (45 s), and the early
bank clocks now aim at 0.65 ns before the mean register clock rather than
before each bank pin's own leaf. The whole sign-off then passed::

   PASS  gatesim      22 of 22 items passed, 179 s
   PASS  lvs          10 of 10 items passed, 249 s
   PASS  rtl          7 of 7 items passed, 313 s
   SIGNOFF PASS ec_partition: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

Its worst hold was only +0.013 ns, on the port register
``u_pass_control.ref_slot_q[1]`` at the fast corner. The port budget counts
from a reference register behind lane 2's clock gate, which the fast corner
clocks 0.12 ns before the port register, and the router's own timing read
that path some 20 ps better than sign-off does. We raised the general hold
margin of the repair from 0.03 to 0.05 ns, which added 20 hold buffers and
gave +0.024 ns. The whole sign-off with ``--record`` passed again, in
16 minutes with DRC the longest check (586 s), after waiting for the top's
own whole run.

.. list-table::
   :header-rows: 1

   * - Whole sign-off
     - Four lanes (run 012)
     - Three lanes, hold margin 0.03
     - Three lanes, hold margin 0.05
   * - Synthesized cells
     - 21,262
     - 17,102
     - 17,102
   * - Setup, slow (ns)
     - +0.401
     - +0.437
     - +0.435
   * - Hold, fast (ns)
     - +0.054
     - +0.013
     - +0.024
   * - Utilization (core less banks)
     - 52.6%
     - 43.3%
     - 43.3%
   * - Static IR drop, worst rail (mV)
     - 0.90
     - 0.82
     - 0.83

Global routing had no overflow, with its tightest spot at (547, 216) um
in the lane channel at 85% of what detailed routing can fill.

At three lanes the outline that was sized for four leaves the core 43%
used, against the 53% target, and the east end of the lane channel is
nearly empty in the routed picture. The outline is left as the top expects
it until it is fixed at RTL freeze.
