011: top clock trunk, first routes and sign-off timing
=====================================================

The strip of run 010 was taken through the designed clock trunk, global and
detailed routing and fill, with the partitions timed by views of the routed
partition (0.80 ns of clock latency inside it at the slow corner). Three
routed layouts followed one another, each judged by sign-off's timing group.

Trunk and balance
-----------------

The trunk runs from the core_clk port along the south channel to the four
partition pins, and up a riser in the centre column to a spine in the north
channel, with an sg13g2_buf_16 every 600 um. A 400 um pitch gave 0.135 ns a
stage, or 0.34 ns a millimetre, and 600 um gave 0.16 ns a stage, about
0.27 ns a millimetre, so the far ends arrive earlier. Each register tap and
partition pin driver then gets delay cells until the branches meet the
latest one, which is a partition's registers (pin arrival plus the latency
in its view) or the far end of the north spine. On the placement estimate
the branches ended 68 ps apart (2.319 to 2.387 ns). Sign-off measured
2.33 ns of latency, 0.33 ns of skew over all top registers and 77 ps at the
port registers.

First routed layout
-------------------

Sign-off's slack passed (setup +0.782 ns, hold +0.015 ns), but electrical
failed::

   fail fanout/func/slow_1p08V_125C: 10 pins over; worst
   clock_tap_clock_south_east_2/X 17 (at most 8)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
   core_rst_n, ref_valid, rx_valid, scan_in[16]

The tree builder leaves taps of under about 20 registers without a tree.
The flow now splits every clock net over a fanout of eight into groups of
eight by place, and buffers every switching port.

The flow's own report of that layout gave hold -0.388 ns into
``u_noise_ram`` (library hold 0.81 ns at the slow corner), where sign-off
gave +0.015. The report had extracted with coupling capacitance, and
sign-off and the router's repair do not. The report now extracts as they
do.

Second routed layout
--------------------

::

   fail setup/func/slow_1p08V_125C: -0.078225 ns (at least 0),
   u_part3/can_bound[8] to can_stage[8]$_DFF_P_/D
     u_part3/can_bound[8] (ec_partition)       106.9 fF  0.674  2.086
     rebuffer1510/X (sg13g2_buf_2)             375.5 fF  1.191  1.037
     rebuffer9416/Y (sg13g2_inv_1)             217.5 fF  1.395  1.441
   fail fanout: clock_tap_clock_riser_1_east/X 11 (at most 8)

The partition's output comes from a drive-1 register inside it, and it
drove 107 fF of wire. Repair had left 2 mm wires on drive-1 and drive-2
cells, since the library allows 2.5 ns edges, and sign-off's 12% more wire
capacitance at the slow corner then cost 80 ps more than the flow saw. The
split also missed taps whose loads are the tree's own buffers. We put an
sg13g2_buf_8 beside every partition output pin (392), held data edges to
0.6 ns in the flow mode, kept 0.15 ns of setup in hand in every repair, and
split any clock net over eight loads.

Third routed layout
-------------------

Sign-off's timing group passed in every mode at every corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - First
     - +0.782
     - +0.015
     - fanout 10 pins, 4 ports unbuffered
   * - Second
     - -0.078
     - +0.033
     - fanout 5 pins, 1 port unbuffered
   * - Third
     - +0.205
     - +0.091
     - pass

The worst setup is func at the slow corner. Hold is worst at the fast
corner in func and capture. Global routing left 3 gcell edges over by one
track, and detailed routing ended with no violation. check_antennas found
none, with 848 sg13g2_antennanp cells at the partition edges.

Not checked in this run: flat timing across the partitions, and the
stricter antenna deck on the GDS.
