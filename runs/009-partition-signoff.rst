009: first whole sign-off of the partition
==========================================

The whole ``signoff run signoff/ec_partition.toml`` on the routed layout of
run 008 took 11 minutes, as long as its DRC (672 s), since the checks run
side by side. 26 checks passed, among them DRC and LVS with no marker, the
router's checker, antennas, the grid, IR drop, every slack item and the
clock checks::

   PASS  drc          3 of 3 items passed, 672 s
   PASS  lvs          10 of 10 items passed, 224 s
   PASS  ir           2 of 2 items passed, 201 s
   FAIL  gatesim      0 of 22 items passed, 152 s
   FAIL  rtl          5 of 6 items passed, 302 s
   SIGNOFF FAIL ec_partition (not signed off): 26 passed; failed: gatesim, rtl, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func and capture, slow
     - +0.384
     - +0.175
   * - func and capture, typical
     - +1.561
     - +0.105
   * - func and capture, fast
     - +2.151
     - +0.059
   * - shift, slow
     - +18.326
     - +0.175

Static IR drop at virus power was 0.82 mV (0.069%) on the worst rail, with
the supply fed over the 22 VDD and 23 VSS TopMetal1 pins, and the virus
power 39.3 mW. The clock reached the registers in 1.153 ns at the slow
corner with 123 ps of skew and 82 ps of slew at worst.

Neither failure comes from the layout. The gate-level runs fail the same
way on the synthesized netlist as on the routed one: the top solver's
divider assertion fires on the first clock edge after a random start. The
RTL check pairs 32 registers of ``ec_lane`` wrongly, because its reader
numbers the ascending unpacked arrays ``valid``, ``apply`` and ``first``
from 0 while the netlist keeps their indices 4 to 10. The routed netlist is
proved equal to the RTL by ``make equiv-routed``. Both stand in
signoff/pending with their figures. The record check failed only because
runs/signoff.csv had no row yet. The run with ``--record`` on the same
layout gave the same figures and ended::

   SIGNOFF OPEN ec_partition (not signed off): 26 passed; open: gatesim, rtl;
   not applicable: frozen, rebuilt, levels, goals, faults, record

Global routing had no overflow. Its tightest spot was the lane channel west
of the centre, at (605, 389) um, filled to 75% of what detailed routing can
take, and the picture shows no crowding at the bank pin edges.

Not checked here: IR at 1.25 times virus power and at the clock buffer and
SRAM supply pins, which the project's own IR script judges from the
sign-off maps.
