Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty, func mode
unless noted (capture gave the same figures). Before the clock tree, clocks
are ideal and hold is not repaired, so the hold column is left empty there.
Area is the standard-cell area without fill, over the core less the macros
for the partition.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 10 10 8 10 8 10

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - ec_partition
     - placement
     - +0.790
     - 0
     -
     - 0 (trial)
     -
     - 399,916 um2 (52.5%)
   * - 002
     - gangkhar_ec
     - placement
     - -2.788
     - -28.1
     -
     - 3% of the die (trial)
     -
     - 20,147 cells
   * - 003
     - gangkhar_ec
     - placement
     - -0.501
     - -8.158
     -
     -
     -
     - 20,195 cells
   * - 004
     - gangkhar_ec
     - placement
     - -0.096
     - -0.223
     -
     -
     -
     - 20,444 cells
   * - 004
     - ec_partition
     - placement
     - +0.730
     - 0
     -
     -
     -
     - 52.5%
   * - 006
     - ec_partition
     - detailed route
     - +0.292
     - 0
     - +0.038
     - 0
     - 440
     - 404,038 um2 (53.0%)
   * - 007
     - ec_partition
     - clock tree
     - +0.291
     - 0
     - +0.038
     -
     -
     - 52.2%
   * - 008
     - ec_partition
     - GDS, sign-off subsets
     - +0.399
     - 0
     - +0.068
     - 0
     - 0
     - 397,730 um2 (52.2%)
   * - 009
     - ec_partition
     - whole sign-off
     - +0.384
     - 0
     - +0.059
     - 0
     - 0
     - 399,425 um2 (52.4%)
   * - 010
     - gangkhar_ec
     - global route, 16-row channels, 840 um column
     - -0.045
     - -0.146
     -
     - 28,953 edges (228%)
     -
     - 20,444 cells
   * - 010
     - gangkhar_ec
     - global route, 32-row north channel, 1,200 um column
     - +0.250
     - 0
     -
     - 2 edges
     -
     - 20,444 cells
   * - 011
     - gangkhar_ec
     - detailed route, first
     - +0.782
     - 0
     - +0.015
     - 3 edges
     - 0
     -
   * - 011
     - gangkhar_ec
     - detailed route, port buffers
     - -0.078
     - -0.078
     - +0.033
     - 3 edges
     - 0
     - 424,530 um2
   * - 011
     - gangkhar_ec
     - detailed route, edge buffers
     - +0.205
     - 0
     - +0.091
     - 3 edges
     - 0
     - 462,706 um2
   * - 012
     - ec_partition
     - whole sign-off
     - +0.401
     - 0
     - +0.054
     - 0
     - 0
     - 400,674 um2 (52.6%)
   * - 013
     - ec_partition
     - whole sign-off, PASS
     - +0.435
     - 0
     - +0.024
     - 0
     - 0
     - 330,087 um2 (43.3%)
   * - 014
     - gangkhar_ec
     - whole sign-off, PASS
     - +0.175
     - 0
     - +0.118
     - 1 edge
     - 0
     - 464,508 um2
   * - 015
     - ec_partition
     - whole sign-off at the frozen outline, PASS
     - +0.406
     - 0
     - +0.023
     - 0
     - 0
     - 330,850 um2 (52.4%)
   * - 015
     - gangkhar_ec
     - whole sign-off at the frozen outline, PASS
     - +0.506
     - 0
     - +0.120
     - 0
     - 0
     - 470,949 um2
   * - 016
     - ec_partition
     - whole sign-off after the routed repair, PASS
     - +0.406
     - 0
     - +0.100
     - 0
     - 0
     - 331,504 um2 (52.6%)
   * - 016
     - gangkhar_ec
     - whole sign-off after the routed repair, record failed
     - +0.414
     - 0
     - +0.126
     - 0
     - 0
     - 464,994 um2
   * - 017
     - gangkhar_ec
     - whole sign-off with the noise fix, PASS
     - +0.612
     - 0
     - +0.133
     - 0
     - 0
     - 469,064 um2
   * - 018
     - ec_partition
     - release: fresh clone, whole and release sign-off, PASS
     - +0.406
     - 0
     - +0.100
     - 0
     - 0
     - 331,504 um2 (52.6%)
   * - 018
     - gangkhar_ec
     - release: fresh clone, whole and release sign-off, PASS
     - +0.612
     - 0
     - +0.133
     - 0
     - 0
     - 469,064 um2
   * - 019
     - ec_partition
     - release 1.1: fresh clone, whole and release sign-off, PASS (as released)
     - +0.406
     - 0
     - +0.100
     - 0
     - 0
     - 331,504 um2 (52.6%)
   * - 019
     - gangkhar_ec
     - release 1.1: hold ECO on the release layout, fresh clone, whole and
       release sign-off, PASS
     - +0.314
     - 0
     - +0.137
     - 0
     - 0
     - 474,780 um2
   * - 020
     - ec_partition
     - release 1.2: spare cells, fresh clone, whole and release sign-off,
       PASS
     - +0.452
     - 0
     - +0.078
     - 0
     - 0
     - 332,982 um2 (52.8%)
   * - 020
     - gangkhar_ec
     - release 1.2: rebuilt with the hold, the settings fix and spare cells,
       fresh clone, whole and release sign-off, PASS
     - +0.864
     - 0
     - +0.122
     - 0
     - 0
     - 488,923 um2
   * - 021
     - ec_partition
     - release 1.3: release 1.2's partition, digests equal, fresh clone,
       whole and release sign-off, PASS
     - +0.452
     - 0
     - +0.078
     - 0
     - 0
     - 332,982 um2 (52.8%)
   * - 021
     - gangkhar_ec
     - release 1.3: metal-only ECO on the release 1.2 top, fresh clone,
       whole and release sign-off, PASS
     - +0.771
     - 0
     - +0.122
     - 0
     - 0
     - 488,923 um2
   * - 022
     - both
     - release 1.3's power by level, workload, group and unit, and its
       register load classes (no layout)
     -
     -
     -
     -
     -
     -
   * - 023
     - ec_partition
     - release 1.4: clock gating, rebuilt from the RTL, whole and release
       sign-off, PASS
     - +0.360
     - 0
     - +0.091
     - 0
     - 0
     - 320,365 um2 (50.8%)
   * - 023
     - gangkhar_ec
     - release 1.4: clock gating, rebuilt from the RTL, whole and release
       sign-off, PASS
     - +0.671
     - 0
     - +0.120
     - 0
     - 0
     - 506,140 um2
   * - 024
     - ec_partition
     - release 1.5: release 1.4's layouts, power over the steady windows,
       whole sign-off, OPEN on the virus standard-cell goal
     - +0.360
     - 0
     - +0.091
     - 0
     - 0
     - 320,365 um2 (50.8%)
   * - 024
     - gangkhar_ec
     - release 1.5: release 1.4's layouts, power over the steady windows,
       whole sign-off, OPEN on levels (the partition's goal)
     - +0.671
     - 0
     - +0.120
     - 0
     - 0
     - 506,140 um2
   * - 025
     - ec_partition
     - release 1.6: lanes rebuilt for power (step and neighbour gates, tags
       from pass control), whole and release sign-off, PASS
     - +0.439
     - 0
     - +0.093
     - 0
     - 0
     - 311,888 um2 (49.4%)
   * - 025
     - gangkhar_ec
     - release 1.6: rebuilt on the new partition views, whole and release
       sign-off, PASS
     - +0.528
     - 0
     - +0.123
     - 0
     - 0
     - 510,950 um2
   * - 026
     - ec_partition
     - release 1.6's layout at 6.666 ns (fast grade), sign-off OPEN on setup
       and reset recovery
     - -0.395
     - -7.79
     - +0.093
     - 0
     - 0
     - 311,888 um2 (49.4%)
   * - 026
     - gangkhar_ec
     - release 1.6's layout at 6.666 ns (fast grade), sign-off OPEN on setup
     - -0.306
     - -0.666
     - +0.123
     - 0
     - 0
     - 510,950 um2
   * - 026
     - ec_partition
     - release 1.6's RTL built for 6.666 ns (scratch), timing and power only
     - +0.124
     - 0
     - +0.086
     - not read
     - not run
     - 319,151 um2 (50.6%)
   * - 026
     - gangkhar_ec
     - release 1.6's RTL built for 6.666 ns (scratch), timing and power only
     - +0.069
     - 0
     - +0.125
     - not read
     - not run
     -
   * - 027
     - ec_partition
     - release 1.7, built for 6.666 ns, sign-off PASS at 6.666 ns (shown)
       and at 7.5 ns (+1.284 ns)
     - +0.450
     - 0
     - +0.079
     - 1 gcell edge at global route
     - 0
     - 318,304 um2 (50.5%)
   * - 027
     - gangkhar_ec
     - release 1.7, built for 6.666 ns, sign-off PASS at 6.666 ns (shown)
       and at 7.5 ns (+1.325 ns)
     - +0.491
     - 0
     - +0.128
     - 7 gcell edges at global route
     - 0
     - 506,076 um2
   * - 028
     - ec_partition
     - release 1.8, release 1.7's layout with metal fill in its GDS,
       sign-off PASS at 6.666 ns (shown) and 7.5 ns; with fill +0.345 ns
       (filled copy)
     - +0.450
     - 0
     - +0.079
     - (not routed again)
     - 0
     - 318,304 um2 (50.5%)
   * - 028
     - gangkhar_ec
     - release 1.8, release 1.7's layout with metal and Activ fill in its
       GDS, density rules passed, sign-off PASS at 6.666 ns (shown) and
       7.5 ns; with fill +0.455 ns (filled copy)
     - +0.491
     - 0
     - +0.128
     - (not routed again)
     - 0
     - 506,076 um2
   * - 029
     - ec_partition
     - release 1.9, release 1.8's layout, sign-off PASS again at 6.666 ns
       (shown) and 7.5 ns
     - +0.450
     - 0
     - +0.079
     - (not routed again)
     - 0
     - 318,304 um2 (50.5%)
   * - 029
     - gangkhar_ec
     - release 1.9, rebuilt from synthesis with the register port's cancel,
       sign-off PASS at 6.666 ns (shown) and 7.5 ns; with fill +0.426 ns
       (filled copy)
     - +0.464
     - 0
     - +0.130
     - 180 (two reset leaves across a partition)
     - 0
     - 505,815 um2
   * - 030
     - gangkhar_ec
     - release 1.9's layouts with the queue reset bench added, sign-off
       PASS at 6.666 ns (shown) and 7.5 ns
     - +0.464
     - 0
     - +0.130
     - (not routed again)
     - 0
     - 505,815 um2

The records: `001-partition-placement.rst`_, `002-top-scan-budgets.rst`_,
`003-top-synthesis-margin.rst`_, `006-partition-first-route.rst`_,
`007-partition-area.rst`_, `008-partition-quick-signoff.rst`_,
`009-partition-signoff.rst`_, `010-top-north-channel.rst`_,
`011-top-routed-timing.rst`_, `012-partition-signoff-packed-tags.rst`_,
`013-partition-three-lanes.rst`_, `014-top-signoff.rst`_,
`015-rtl-freeze-outline.rst`_, `016-routed-timing-correlation.rst`_,
`017-noise-write-back.rst`_, `018-release-1.0.rst`_,
`019-release-1.1-hold-eco.rst`_, `020-release-1.2-spares.rst`_,
`021-release-1.3-hold-all-eco.rst`_, `022-release-1.3-power-before.rst`_,
`023-release-1.4-power-recovery.rst`_, `024-release-1.5-steady-windows.rst`_,
`025-release-1.6-lane-power.rst`_, `026-release-1.7-step-1-fast-grade.rst`_,
`027-release-1.7-fast-grade.rst`_, `028-release-1.8-fill.rst`_,
`029-release-1.9-register-reset.rst`_, `030-queue-reset-bench.rst`_.

.. _001-partition-placement.rst: 001-partition-placement.rst
.. _002-top-scan-budgets.rst: 002-top-scan-budgets.rst
.. _003-top-synthesis-margin.rst: 003-top-synthesis-margin.rst
.. _006-partition-first-route.rst: 006-partition-first-route.rst
.. _007-partition-area.rst: 007-partition-area.rst
.. _008-partition-quick-signoff.rst: 008-partition-quick-signoff.rst
.. _009-partition-signoff.rst: 009-partition-signoff.rst
.. _010-top-north-channel.rst: 010-top-north-channel.rst
.. _011-top-routed-timing.rst: 011-top-routed-timing.rst
.. _012-partition-signoff-packed-tags.rst: 012-partition-signoff-packed-tags.rst
.. _013-partition-three-lanes.rst: 013-partition-three-lanes.rst
.. _014-top-signoff.rst: 014-top-signoff.rst
.. _015-rtl-freeze-outline.rst: 015-rtl-freeze-outline.rst
.. _016-routed-timing-correlation.rst: 016-routed-timing-correlation.rst
.. _017-noise-write-back.rst: 017-noise-write-back.rst
.. _018-release-1.0.rst: 018-release-1.0.rst
.. _019-release-1.1-hold-eco.rst: 019-release-1.1-hold-eco.rst
.. _020-release-1.2-spares.rst: 020-release-1.2-spares.rst
.. _021-release-1.3-hold-all-eco.rst: 021-release-1.3-hold-all-eco.rst
.. _022-release-1.3-power-before.rst: 022-release-1.3-power-before.rst
.. _023-release-1.4-power-recovery.rst: 023-release-1.4-power-recovery.rst
.. _024-release-1.5-steady-windows.rst: 024-release-1.5-steady-windows.rst
.. _025-release-1.6-lane-power.rst: 025-release-1.6-lane-power.rst
.. _026-release-1.7-step-1-fast-grade.rst: 026-release-1.7-step-1-fast-grade.rst
.. _027-release-1.7-fast-grade.rst: 027-release-1.7-fast-grade.rst
.. _028-release-1.8-fill.rst: 028-release-1.8-fill.rst
.. _029-release-1.9-register-reset.rst: 029-release-1.9-register-reset.rst
.. _030-queue-reset-bench.rst: 030-queue-reset-bench.rst
