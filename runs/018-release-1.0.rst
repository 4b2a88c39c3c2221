018: release 1.0
================

Release 1.0 is commit 3e28fa5. We cloned it into an empty folder with an
empty build folder and ran, in order: ``make signoff``, which rebuilt both
levels from the committed files to GDS, ran the whole sign-off of each and
then the own checks and the IR maps; ``signoff run --release`` on both
levels; ``make handoff-check handoff-clocks``; and ``make
signoff-traffic-power``. Every step passed. The layouts equal those of the
project's own tree (the same DEF checksums), so the extra DRC rules, which ran
there on the same layout, hold for the release too.

Sign-off
--------

::

   SIGNOFF PASS ec_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gangkhar_ec: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: 6 passed, 0 failed

   signoff run signoff/ec_partition.toml --release
   SIGNOFF PASS ec_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/gangkhar_ec.toml --release
   SIGNOFF PASS gangkhar_ec: 31 passed; not applicable: frozen, rebuilt, faults

The release bars added nothing that failed. Both release runs note that the
kit's extra DRC rules are left out at a release of over 10,000 cells. The
partition's whole run checked them (862 rules), and the top's ran to the end
in runs of their own with ``make signoff-top-extra``, on the layout of run
015 (2,898 s) and on this one (2,943 s), both with no marker::

   PASS  drc          3 of 3 items passed, 2943 s
           note: density was not checked

The partition's goal on its outline, locked at RTL freeze, is met::

   goals die_area_um2/min 1.0341e+06 (at least 1.034e+06)
   goals die_area_um2/max 1.0341e+06 (at most 1.0342e+06)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ec_partition
     - gangkhar_ec
   * - Setup, slow, func and capture
     - +0.406 ns
     - +0.612 ns
   * - Setup, slow, shift
     - +18.348 ns
     - +2.464 ns
   * - Hold, fast, every mode
     - +0.100 ns
     - +0.133 ns
   * - Flat timing of the strip with four partition netlists
     -
     - setup +0.405 ns, hold +0.103 ns
   * - Utilization (ours, sign-off's)
     - 52.6%, 70.5%
     - 22.8%, 74.8%
   * - IR drop at virus power
     - 0.067%
     - 0.338%
   * - IR at 1.25 times virus, levels added (VDD, VSS)
     -
     - 0.48%, 0.40%
   * - IR at clock and SRAM pins, 1.25 times virus
     - 0.33%
     - 0.42%
   * - Top's drop at the partition pins, virus (VDD, VSS)
     -
     - 0.21%, 0.18%
   * - Power, typical corner, virus and traffic runs
     - 36.1 and 26.2 mW
     - 183.6 and 142.1 mW (strip)
   * - Cells after synthesis
     - 17,102
     - 20,463
   * - Line and branch coverage
     - 99.07%, 98.55%
     - 99.60%, 99.13%
   * - Mutants caught (of 30, and of 20 in control)
     - 28, 19
     - 29, 18

The mutants that survive are those whose mutated line can't be reached from
the ports (the top's 22, 90 and 109, the partition's 22, 32 and 92). The
specification says why each piece of logic is there.

Hand-off read-back
------------------

``make handoff-check`` gave 41 lines, all pass. The views timed in every mode
and corner agree with sign-off within 1.6 ps (partition) and 0.4 ps (strip),
against a tolerance of 5 ps. Both routed netlists were proven equal to the
RTL, and the partition's Liberty arcs agree with its routed timing within
1.4 ps over 396 arcs a corner. The clock figures of the integration notes are
from ``make handoff-clocks`` in the same build.

Not checked
-----------

The kit's density rules ran at neither level, since the blocks carry filler
cells and no metal fill. The strip's Liberty view was parsed but not compared
with the strip's routed timing. Sign-off's own comparison of the routed
netlists with the RTL rests on random cycles for some compare points (386 of
9,591 in the partition, 204 of 10,942 at the top); the equivalence check of the
hand-off proves both netlists equal to the RTL in full.
