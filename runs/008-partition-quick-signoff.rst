008: first sign-off subsets on the routed partition
===================================================

We ran the cheap sign-off checks (slack, electrical, placement, routing,
antenna, later clocks) on the routed GDS before the whole run. Timing,
placement, routing and antennas passed on the first try, with +0.417 ns of
setup and +0.003 ns of hold. The electrical check failed on the ports::

   fail port_buffers: 109 ports meet logic with no buffer or pad between:
        can_bound[0], can_bound[10], can_bound[11], can_bound[12], can_bound[13] and 104 more

Our placement had left a buffer only where repair needed one. The
placement stage now buffers every switching port with ``sg13g2_buf_1``
before global placement, so that the top sees one known cell at each pin.

The second subset failed on fanout after the bank clock change of run 007::

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_0_core_clk/Y 10 (at most 8),
        clkbuf_leaf_1_core_clk/Y 10 (at most 8)

Both banks of each side had been hung on the same upper net, which already
drove six cells. The move now skips any net that would exceed 8 loads.

.. list-table::
   :header-rows: 1

   * - Routed partition
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - First subset
     - +0.417
     - +0.003
     - 109 ports unbuffered
   * - Second subset
     - +0.399
     - +0.068
     - 2 clock nets at fanout 10
   * - After both fixes (run 009)
     - +0.384
     - +0.059
     - pass
