012: sign-off after the packed tag pipelines
============================================

The RTL now holds the lane, pass and solver tag pipelines in packed vectors,
and the top's reset stages clear from the raw board reset. We rebuilt the
partition from synthesis to GDS with the same scripts (43 s) and ran the
whole sign-off again, with ``--record``. The gate-level runs now pass from
every start state, and the RTL check is down from 981 registers to 29::

   PASS  lvs          10 of 10 items passed, 327 s
   OPEN  rtl          5 of 6 items passed, 416 s
        fail registers: 29 of 3217 registers' next states differ from the RTL:
        u_error_former.error_seq, u_error_former.slot_seq[0], ...

The 29 are the one-bit unpacked arrays that are left, ``slot_seq [8]`` in
the pass control and the error former and ``entry_seq [8]`` in the update
store, and the registers that read them. No other register is an element of
a one-bit unpacked array, and none of the multi-bit ones differs. The routed
netlist is proved equal to the RTL (``make equiv-routed``, exit 0), so the
row stands in signoff/pending as a fault of the reader, with packed vectors
as the way out.

.. list-table::
   :header-rows: 1

   * - Whole sign-off
     - Run 009
     - This run
   * - Setup, slow (ns)
     - +0.384
     - +0.401
   * - Hold, fast (ns)
     - +0.059
     - +0.054
   * - Hold buffers
     - 39
     - 130
   * - Cell area (um2)
     - 399,426 (52.4%)
     - 400,674 (52.6%)
   * - Port register skew, slow (ns)
     - 0.059
     - 0.237 (limit 0.5)
   * - Static IR drop (mV)
     - 0.82
     - 0.90
   * - Checks failed
     - gatesim, rtl, record
     - none (rtl open)

The new netlist gave a different tree (562 buffers against 636). Some bank
clock pins sat on late leaves (up to 1.58 ns against a mean of 1.2 ns), so
the advance of 0.65 ns from their own leaf put them less early than before,
and hold repair needed 130 buffers. Measuring the advance from the mean
register arrival instead is the next step if area gets tight.
