002: first placement of the top, scan port budgets
==================================================

The first placement of the strip (7,657.92 x 805.14 um die, the partitions
as abstracts of the placed partition) missed 7.5 ns by 2.79 ns in func and
capture. Every failing path ran between a scan port at the west end and a
far partition::

   Startpoint: u_part3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[14] (output port clocked by core_clk)
     u_part3/scan_out[2] then eleven buffers to the west end  6.536   data arrival time
     -3.750    3.525   output external delay
                                    -3.011   slack (VIOLATED)

The constraints gave every scan port half the core_clk period in every
mode, which is the specification's 20 ns budget in shift but only 3.75 ns at
7.5 ns. Scan data moves only in shift mode, and in func and capture the
tester neither drives scan_in nor strobes scan_out, so those paths are false
there. With that exception (with its reason, in the top's SDC) the worst
path moved to the solver:

.. list-table::
   :header-rows: 1

   * - Placed top, func
     - WNS (ns)
     - TNS (ns)
   * - Before
     - -2.788
     - -28.1
   * - After
     - -0.501
     - -8.158
