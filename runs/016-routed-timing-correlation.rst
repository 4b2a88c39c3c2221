016: routed timing that reads what sign-off reads
=================================================

On the frozen layout of run 015 the flow read the partition's worst hold as
+0.039 ns at the fast corner where sign-off read +0.023 ns, and its setup as
+0.459 ns against +0.406 ns. The top's report was off the same way (+0.602 ns
setup against +0.506 ns). Hold repair therefore aimed at figures that sign-off
did not see, and its margin of 0.05 ns shrank to 0.023 ns at sign-off.

Causes
------

We took sign-off's worst paths and timed them in the flow, stage by stage,
until the figures agreed. Three causes, each of them large enough alone:

* The extraction. The flow extracted with the router's own command, which on
  the same DEF gave 4% more capacitance than OpenROAD's (141.9 pF against
  136.4 pF summed over the partition's nets at the slow corner). The stage
  databases also carry the platform's estimated layer values, so the vias
  were extracted at 2 ohms instead of the technology LEF's 20. The clock
  tree's first net had 1,028 ohms where sign-off's had 2,080.
* The corners. One extraction served both corners, where sign-off scales the
  capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
* The port budgets' reference. The SDC was read before the parasitics, so
  the budgets counted from a register chosen on unannotated clock arrivals
  (``coef_read[0]`` at 0.558 ns), and sign-off's from another
  (``partial_high[0][16]`` at 0.496 ns). The scan input's hold differed by
  60 ps from this alone.

Fix
---

Each routed stage's DEF is now extracted in OpenROAD, in a session of its
own with the technology LEF's values, and written once for each corner with
sign-off's capacitance scaling (``parasitics.tcl`` of each level). Routed
timing reads one corner per session, parasitics first and the SDC after
them. The partition's timing views read the same files. A new stage repairs
setup and hold on the routed layout with these parasitics, at the flow's own
margins (0.05 ns in the partition, 0.08 ns at the top), and routes again only
the nets that the repair touched. At the top it replaces the router's own
post-route repair command.

The partition's repair added 89 hold buffers (170 nets routed again) and the
top's 608 (1,059 nets); both routed with no violation.

Results
-------

Worst slack over all path groups (setup: setup, output and recovery; hold:
hold, output and removal), in ns. The before columns are run 015's layout,
the after columns the layout with the repair stage.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 13 13

   * - Level, mode, corner
     - Flow before
     - Sign-off before
     - Flow, new timing, same layout
     - Flow after
     - Sign-off after
     - Largest gap after
   * - ec_partition func, slow setup
     - +0.459
     - +0.406
     - +0.405
     - +0.405
     - +0.406
     - 1 ps
   * - ec_partition func, slow hold
     - +0.174
     - +0.100
     - +0.099
     - +0.299
     - +0.299
     - 1 ps
   * - ec_partition func, typ setup / hold
     - not timed
     - +1.733 / +0.054
     - +1.735 / +0.053
     - +1.735 / +0.175
     - +1.733 / +0.176
     - 2 ps
   * - ec_partition func, fast setup / hold
     - +2.201 / +0.039
     - +2.264 / +0.023
     - +2.265 / +0.022
     - +2.265 / +0.098
     - +2.264 / +0.100
     - 2 ps
   * - ec_partition shift, slow setup
     - +18.565
     - +18.348
     - +18.270
     - +18.270
     - +18.348
     - 78 ps
   * - gangkhar_ec func, slow setup / hold
     - +0.602 / +0.316
     - +0.506 / +0.323
     -
     - +0.413 / +0.369
     - +0.414 / +0.369
     - 1 ps
   * - gangkhar_ec func, typ setup / hold
     - not timed
     - +2.959 / +0.193
     -
     - +2.889 / +0.217
     - +2.889 / +0.217
     - 0 ps
   * - gangkhar_ec func, fast setup / hold
     - +3.307 / +0.135
     - +3.269 / +0.120
     -
     - +3.244 / +0.125
     - +3.244 / +0.126
     - 1 ps
   * - gangkhar_ec shift, slow setup
     - +2.788
     - +2.595
     -
     - +2.854
     - +2.854
     - 0 ps

Capture mode gives the func figures at both levels, and shift mode's hold
equals func's. The one gap left is the partition's ``scan_out[0]`` output
budget in shift mode. The flow's timer takes the reference register's clock
arrival early, with the common-path credit (1.244 + 0.053 ns), where
sign-off takes it late (1.375 ns). The flow is 78 ps pessimistic there, in a
mode with 18 ns of slack, so we left it.

The top's setup fell from +0.506 to +0.414 ns. The partition's views now
carry sign-off's parasitics, and the top was placed and repaired again with
them. The worst path stays inside the solver's ``det`` (``operand_x[16]``),
as before.

Both levels gave SIGNOFF PASS at the partition and all checks but ``record``
at the top, whose routed wire length rose 2.1% with the repair's reroutes
(2,744,310 um against 2,688,700 um recorded, where 2% is allowed). The
record is renewed with the release runs.
