=============
Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it
and saw only the block's targets and the plan. Each finding below was shown with
a concrete failing case, and the plan was corrected for every one. DR-13 to
DR-17 come from a second review of the interface rules that were settled
afterwards. A finding is closed when the test or run that covers it has
passed, or stands as a listed miss.

Bench runs are the testbench's ``+test=`` runs. The floorplan check is the CI
script that holds the placed design to the floorplan and scan targets, and the
first full pass is the first run of the flow to a routed layout. A status of
passed means that every named bench run passed in both the simulator and
Verilator on the current RTL, and in sign-off's bench and gate-level checks.

The findings DR-01 to DR-17 were worked on the plan at four lanes (128 taps),
with 60 um channels and an 840 um centre column, and their failing cases keep
those figures. The window edge samples are now ``x(n-96)`` and ``x(n-97)`` in
place of ``x(n-128)`` and ``x(n-129)``, and every fix carries over as it
stands. The move to three lanes and the resized partition and strip had a
third review of its own, with the same rules, given only the block's targets
and the specification. Its findings are DR-18 to DR-23. It worked lane 2 alone
in the east bank pair, the window edge samples, the number ranges at 96-sample
sums, the received-to-cancelled path across the shortened strip and the
channel and column track counts, and found no fault in the first four beyond
those listed.

The adaptation hold of release 1.1 had a fourth review, with the same rules,
given the block's targets and the specification with the change. It worked a
hold write at every phase of one line's update, the crossing from
``reg_clk``, each reset, the test modes, every line held at once, and late,
dropped and overrun samples, on the RTL with the change in simulation. Its
findings are DR-24 to DR-31. It found no fault in the write phases once the
read point was fixed, nor in the resets, the test modes or all lines held.

Release 1.2 had two reviews, with the same rules. The first read an earlier
plan, area recovery in the solver, with the specification, the solver's RTL,
the model and release 1.1's testbench. That plan was withdrawn after DR-32 to
DR-35, and DR-36 is a fault of the released RTL, fixed in release 1.2. The
second read the spare-cell plan with the specification, the integration
notes, the flow and check scripts, the sign-off configurations and release
1.1's ECO. Its findings are DR-37 to DR-40.

Release 1.3, the hold of every line in one write made in metal alone on the
routed release 1.2 top, had a review of its own with the same rules. It read
the specification with the change, the interface, the integration notes, the
register, reset and top RTL, the ECO and flow scripts, the top's constraints
and sign-off configuration, and run 020. It worked the write rule at ``R+4``
and ``R+5``, readback, each reset alone, scan shift and capture, a write
during a RAM fetch, the register port's paths under the existing maximum
delay, and the spare gates of each needed type near the register file, and
found no fault in them. Its findings are DR-41 to DR-43.

Release 1.4, power recovery by clock gating at both levels, had a review of
its own with the same rules. It read the plan of the change with the
specification, the interface, runs 020 and 021, the lane, partition, update
store, solver, noise and register file RTL, the constraints, both clock tree
stages, the sign-off configurations and the release 1.3 patches, and
recomputed the bank and flop energies from the kit's Liberty. It worked the
20% target against the banks' share of the partition's power, the timing of
the gate enables at the slow corner, utilization, the bank enables, scan
shift and capture with every gate opened by ``scan_en``, each reset alone,
the register port's crossing, IR, the cell ceilings and the fold of release
1.3, and found no fault in them. Its findings are DR-44 to DR-47. Their rows
were closed by release 1.4's run (run 023).

Release 1.5, which measures power and drop again over steady windows of
longer virus and traffic cases, had a review of its own with the same rules.
It read the plan of the change with the specification's power and workload
sections, the integration notes, runs 022 and 023, the case generators, the
locked main testbench, the gating and activity benches, the sign-off
configurations, design files and Makefile, the lane and solver RTL and the
lock, and lengthened the two cases in a scratch copy of the generator. It
worked the regenerated files against every other locked case, the longer
cases against the generator's update-latency sweep, hazard checks and
intents, the stimulus and expected-data depths, the watchdog, the reset
runs' traffic prefix, the gating bench's rules, the window keys beside the
locked power table, the partition's figure from the top's bench run, the
drop limits and the measurement of release 1.3 with the new cases, and found
no fault in them. It estimated the partition's standard-cell saving on the
new workloads at about 25 to 30%, and run 024 measured 19.9% in the virus
(DR-48). Its findings are DR-48 to DR-51.

Release 1.6, which rebuilds the partition with lanes that spend less and
releases both levels again, had a review of its own with the same rules.
Its findings are DR-52 to DR-58, and release 1.6's run (run 025) closed
them.

Release 1.7, the fast grade at 150 MHz on the same outline, had a review of
its own with the same rules. It read the plan of both steps with the
earlier findings, the standard grade's limits and the fast grade's, run
025, the specification, integration notes, configurations, design files,
benches, model, RTL and constraints, the kit's SRAM and standard-cell
Liberty, and the logs of the locked benches run at 6.666 ns on release
1.6's RTL. Its findings are DR-59 to DR-63. Step 1 (run 026) closed the
parts that it covers, and step 2 covers the rest. The plan for step 2, at
the end of run 026, had a review of its own with the same rules. Its
findings are DR-64 to DR-68, and release 1.7's run (run 027) closed them
with the rest of DR-59 to DR-61.

Release 1.8, which fills both levels and holds the strip to the kit's
density rules, had a review of its own with the same rules. Its findings are
DR-69 to DR-73, and release 1.8's run (run 028) closed them.

DR-74 is a fault of release 1.8's RTL, found after that release in a
simulation of the whole top. Release 1.9 fixes it.

.. list-table::
   :header-rows: 1
   :widths: 7 7 28 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-01
     - high
     - At the nominal rate a partition's next reference comes 32 cycles after
       the last, while that pass is still reading or draining. Dropping it as
       an error loses every other slot, 16 of the 32 lines.
     - Passes run back to back with one waiting reference per partition, and
       the pipeline tail carries its slot. Only a reference while one waits,
       or out of turn, is an error. Slots not yet armed discard ``rx``
       silently.
     - ``virus`` (16.67 cancelled samples per us), ``traffic`` (sticky bits
       clear, one ``can`` per line every 256 cycles), ``protocol`` (a
       reference 31 cycles early sets ``ref_error``)
     - passed
   * - DR-02
     - high
     - The window sums in ``u_corr_ram`` are exact integrators. Power-up
       contents (``r01 = 2^29`` with zero history gives ``det < 0``) or the
       state left by a mid-traffic reset stay forever, and the top RAMs start
       unknown in four-state simulation.
     - Initialization after ``core_rst_n`` writes zero to all 64 words of
       both top RAMs and to the partition banks, and the sample ports stay
       closed until every level is done. The register port cannot write
       correlation words.
     - ``reset_core``, ``reset_both`` (reset at minimum length in mid-traffic,
       then a fresh case bit-exact), ``correlated`` (``r00`` and ``r01`` read
       back), the four-state reset simulation, and the bench on the netlists
     - passed, except the four-state reset simulation (not run yet)
   * - DR-03
     - high
     - A reset on one side of the register handshake while the other side
       still sees the old request or acknowledge. The master gets ``reg_ack``
       with read data cleared to 0, or the core writes 0x0000 to address
       0x00 without a request.
     - The handshake's data registers take no reset, and each side's reset
       idles only its own state machine. A transfer in flight is performed
       with its own data or not at all, and is never acknowledged unless
       performed.
     - ``reset_core``, ``reset_reg``, ``reset_both`` (each reset at minimum
       length in every ``reg_clk`` cycle of a read and of a write)
     - passed
   * - DR-04
     - high
     - The ``x(n-129)`` register file is overwritten with ``x(n-128)`` before
       lane 3 and the window message read it, so ``r01`` drifts by about
       1.4e6 per sample and ``det`` turns negative after some 380 samples.
     - The pass reads the slot's entry into a register at ``t = 0`` before
       writing the new one, and both users take it from that register.
     - ``correlated`` (``r01`` read back against the model), ``traffic``
     - passed
   * - DR-05
     - medium
     - History addressed ``{slot, t}`` makes every pass read and shift word 0
       only, so taps beyond the first of each lane see zero. An impulse on
       line 0 never reaches tap 1.
     - History address ``{slot, (p - t) mod 32}`` with a 5-bit pointer per
       slot. The coefficient address stays ``{slot, t}``.
     - ``impulse`` (every line over 98 samples)
     - passed
   * - DR-06
     - medium
     - A constant reference (2047) gives ``r00 = r11 = r01``, and normalizing
       before forming ``det`` cancels it to 0. With ``det`` exact, ``g0`` and
       ``g1`` are about ``r00/d`` times their sum, so 16-bit rounding swamps
       the step when ``d`` is small.
     - ``det`` at full width (62-bit products) before normalizing, and
       ``d >= 2^16``, derived in the specification.
     - ``correlated`` (constant and alternating references against a 96-tap
       echo, bit-exact)
     - passed
   * - DR-07
     - medium
     - The update store is tagged by slot only and never consumed. After a
       dropped ``rx`` the last step is applied again on every pass, and a late
       ``rx`` applies step ``n`` to the regressors of ``n+1``.
     - Every error gives an update message with its enable equal to the
       flag. A step carries the sample's sequence bit, is cleared on read,
       is applied only to the next sample, and is dropped and counted when
       late.
     - ``protocol`` (dropped ``rx`` on two lines, one 60 cycles late, and two
       late enough to set ``late_step``)
     - passed
   * - DR-08
     - medium
     - The error former and the solver use different bounds. A fixed bound
       changed from 0 to 300 in mid-traffic, or a mean updated before the
       step, gives ``s = e - bound*sign(e)`` of the wrong sign.
     - The step uses exactly the bound that the flag was decided on, carried
       in the error message.
     - ``bounds`` (fixed bound 0 to 300 in mid-traffic)
     - passed
   * - DR-09
     - medium
     - One clock gate per lane enabled by the current slot cuts off the last
       taps of an updating pass, or leaves a stale increment that the next
       slot filters with.
     - Every tap carries its own update bit, the gate enable is the OR of the
       bits in flight, and a tap with its bit clear is filtered with the
       coefficient as read and not written.
     - ``neighbours`` (updating and idle slots side by side, bit-exact)
     - passed
   * - DR-10
     - medium
     - The partition has no status path, so initialization done and the
       sticky protocol errors never reach the register port, and the
       first-access-after-reset test cannot be judged.
     - ``status_*`` outputs and a ``status_clear`` input on every partition,
       with equal stages to the top's registers.
     - ``protocol`` (error forced in ``u_part2``, read and cleared),
       ``reset_core``, ``reset_both`` (INIT_DONE after each reset)
     - passed
   * - DR-11
     - high
     - The outline allowed 10% growth for the tree and repair. The kit shows
       15 to 20%, and hold into the SRAM inputs needs about 0.7 ns on some
       180 pins. At +20% a 1,650 x 660 um outline ends at 57%, frozen.
     - Estimate at +20% (1,695 x 678 um), and fix the outline at RTL freeze
       from the routed area of the first full pass.
     - first full pass (routed against synthesized cell area), floorplan
       check
     - fixed at RTL freeze, a 1,590.24 x 638.82 um core at 52.4% (run 015)
   * - DR-12
     - medium
     - The plan's utilization (cells over the core less the macros) differs
       from the sign-off ``utilisation_pct`` (cells and macros over the core),
       69% against 53% on one layout.
     - The definition is stated once in the specification. Our check prints
       both figures and holds its own to 53%.
     - floorplan check
     - passed (52.5% and 68.4% on the placed partition)
   * - DR-13
     - high
     - The top's IR share covered its own clock buffers and SRAMs but not the
       partitions' supply pins. A partition's clock buffer sees the top's drop
       at its supply pin plus its own, 0.6% + 0.75% at virus power, or 1.69%
       at 1.25 times virus power, over the 1.5% target.
     - The top holds 0.45% at every partition supply pin as well. The
       sign-off figure covers only the worst rail, so our own IR script
       reads the drop at those pins.
     - IR script of the own checks (drop at the partition supply pins and
       the sum over both levels)
     - passed
   * - DR-14
     - high
     - The core is reset just after it has acknowledged a transfer, while the
       acknowledge is crossing to ``reg_clk``. The plan both forbade any
       acknowledge during core reset and required the transfer to be
       performed once. No design meets both, because the port either
       acknowledges during the reset or repeats the request after it.
     - An acknowledge that has reached the first ``reg_clk`` synchronizer
       flop when the reset is asserted completes its four phases and is not
       repeated. A request not acknowledged by then waits for the end of
       initialization and is performed once.
     - ``reset_core``, ``reset_both``
     - passed
   * - DR-15
     - high
     - Turn order was defined only relative to the last accepted reference.
       One idle line (line 9) then puts the next reference of its partition
       out of turn, and every later one, so all eight lines stop.
     - 32-edge reference windows, anchored at the first accepted reference
       after initialization, each expecting one slot. A window without a
       reference affects only its own line.
     - ``protocol`` (line 9 idle for several frames)
     - passed
   * - DR-16
     - medium
     - While the bound was fixed high no steps were taken, and the noise mean
       followed the unadapted error. On release the bound is three times
       that error, no sample is flagged, and adaptation never resumes.
     - Releasing the fixed bound sets a restart bit for every line, and each
       line's next error message starts its mean from zero.
     - ``bounds`` (bound fixed high over a one-tap echo, then released)
     - passed
   * - DR-17
     - medium
     - A 64-bit RAM word read 16 bits at a time through four register reads
       is rewritten by the solver between them, so the parts of ``r00`` come
       from different samples and the value read is no window sum.
     - Reading RAM_DATA0 fetches the whole word into a holding register in
       an idle solver slot, and RAM_DATA1 to RAM_DATA3 return that register.
     - ``regport`` (``r00`` read during traffic and checked as a true window
       sum)
     - passed
   * - DR-18
     - high
     - The specification allowed the host 31 edges of phase error per
       reference. A reference 31 edges late is accepted, but its pass starts
       one edge into the next window, so the next reference on time is
       dropped with ``ref_error`` and its line's sample with ``rx_error``. A
       late first reference moves the whole grid, and every later reference
       that is less late is dropped.
     - The specification and the interface require one fixed phase per
       partition and allow a reference up to 30 edges after the start of its
       window. No RTL change, because the precoders keep a fixed schedule.
     - ``protocol`` (a reference 30 and then 31 edges late, each followed by
       one on time), ``reset_core`` and ``reset_both`` (a first reference
       10 edges late after initialization)
     - passed
   * - DR-19
     - medium
     - The solver was allowed 60 cycles, but with the bus and pin stages on
       either side that puts the update at ``R+68`` or ``R+69``, over the
       stated ``UPD_LAT`` of at most 64.
     - The solver may take at most 55 cycles. The frozen RTL has
       ``UPD_LAT = 26``.
     - every bench run checks ``UPD_LAT`` against 64, and ``deadline`` checks
       that a step lands exactly ``UPD_LAT`` edges after its sample
     - passed
   * - DR-20
     - medium
     - The channel track counts left out the register port (43 signals) and
       the west end's test and reset pins, and did not say which track grid
       they assume.
     - The counts now name the floorplan's 0.42 um tracks and include both
       groups: 307 signals in 450 tracks north (68%) and 140 in 225 south
       (62%).
     - top global route (no overflow) and detailed route (no violation)
     - passed
   * - DR-21
     - low
     - Taps "on the centerline" would land in the 6 um gap between the VDD
       and VSS straps or short one net's tap to the other's strap.
     - The taps sit 11 um north (VDD) and 11 um south (VSS) of the
       centerline, on their own straps, and the IR analysis feeds them there.
     - the grid stage stops if a tap misses its strap, and sign-off's grid
       and IR checks
     - passed
   * - DR-22
     - low
     - The frozen partition outline is 2.475:1, not 2.5:1.
     - The specification gives the core (2.49:1) and the outline (2.475:1).
       The outline is locked at RTL freeze and keeps its area, and the
       floorplan check holds the core to 2.5:1 within 2%.
     - floorplan check
     - passed
   * - DR-23
     - low
     - The reason against a block mapping quoted 70 cycles, which the
       schedule does not give.
     - The figure is now 86 cycles, from the eighth line's ``y`` against its
       received sample at the partition.
     - document only
     - passed
   * - DR-24
     - high
     - The hold bit was read when the solver took the error message. A window
       message that has waited 16 cycles goes ahead of errors, and with legal
       bursts 3 cycles apart a message waited up to 12 cycles. A write
       requested after ``R+6`` (performed at ``R+14``) then held a sample
       that the interface promised to the old value.
     - The bit is read at the merged ``can`` stage, edge ``R+5``, and travels
       with the error message through the queue. A write performed by
       ``R+4`` holds the sample, one at ``R+5`` or later does not. The
       solver's order and the exactness of ``UPD_LAT`` are stated with the
       window exception.
     - bench runs ``hold_edges``, which fails with the bit read one edge
       later, and ``hold_phases``, and the equivalence of the ECO netlist with
       the RTL
     - passed
   * - DR-25
     - medium
     - A write whose handshake spans the line's read point matched neither
       port-level row, and about 2 of 16 lines of a random mid-traffic write
       fall there.
     - A row says the order is free for that sample and fixed for every later
       one, with the edges.
     - bench run ``hold_edges`` (the model reports writes inside that window
       as a hazard, and the case places none there)
     - passed
   * - DR-26
     - medium
     - "While held, no coefficient changes" failed for a step decided before
       the write, which a pass applies up to about 240 cycles later, and for
       one that waits in the store while references stop.
     - The promise now starts at the first held sample. At most one earlier
       step is applied, in the next accepted pass, and software can take the
       line as parked 200 cycles after ``reg_ack`` at the nominal schedule.
     - bench runs ``hold`` (one line held and released) and ``hold_phases``
     - passed
   * - DR-27
     - low
     - The first row of the write-phase table had no lower bound: a write
       long before ``R`` does not make the previous sample's step apply.
     - The row starts at the previous sample's read point, and says "if
       flagged".
     - document only
     - passed
   * - DR-28
     - low
     - The interface said the mean follows ``|e|`` after CONTROL[0] changes,
       and that steps resume after a restart, which a held line does not do.
       ``can_update`` was said to be seen by software.
     - Both rows name the held line's case, and ``can_update`` is described
       as seen by the receive path.
     - document only
     - passed
   * - DR-29
     - low
     - "Lines 0 to 15 are held a few cycles before lines 16 to 31": two
       writes are one handshake apart, about 48 cycles.
     - The specification gives the gap and says that no single sample divides
       all 32 lines.
     - bench run ``hold_all`` (every line held, released in two writes)
     - passed
   * - DR-30
     - low
     - Text left stale by the change: the update store's enable, the note on
       changes after the freeze, the integration notes' configuration list
       after a core reset and power-up, and the chain flop counts.
     - Each is updated, the chain counts from the scan check of run 019.
     - document only
     - passed
   * - DR-31
     - low
     - The ID's new revision named a release that nothing else mentioned,
       and the specification said post-freeze changes are made in the RTL.
     - The release is named once, with the ECO method, in the
       specification's section on changes after the freeze.
     - document only
     - passed
   * - DR-32
     - high
     - With the solver taking a message every 4 edges, the ``deadline``
       case's partition phases (0, 3, 5 and 6 edges) make a ``u_part0``
       message wait 2 edges behind a ``u_part3`` one in every frame, so its
       step lands after its pass and is dropped as a late step.
     - Plan withdrawn. The intake of one message every 2 edges stays, since
       the late-sample window of ``131 - UPD_LAT`` edges holds only while no
       message waits.
     - bench run ``deadline``
     - passed
   * - DR-33
     - high
     - ``det`` already shares its arrays over two cycles. One array for all
       four products at a 4-edge intake keeps at least 961 of 1,488
       partial-product bits, so the top would stay above 15,000 cells, not
       13,000.
     - Plan withdrawn. ``det`` stays at full width as the specification
       derives it.
     - none needed (no change)
     - closed
   * - DR-34
     - medium
     - A rebuilt solver breaks ``make signoff``, which held the top to release
       1.0's digests, and release 1.1's RTL patch no longer applies.
     - A release that rebuilds the top folds release 1.1's patches into
       ``rtl/`` and ``tb/``, retires the ECO stages and digests, and the
       specification's rule on changes after release says when a change is
       an ECO and when a rebuild.
     - release 1.2's fresh-clone ``make signoff``
     - passed
   * - DR-35
     - medium
     - A longer ``UPD_LAT`` under the unchanged ID 0xEC02: a host built to
       release 1.1 sends a sample 80 edges late and loses its step on the new
       part, with no way to tell the parts apart.
     - Plan withdrawn. A release that changes behaviour at the ports gives a
       new ID.
     - bench run ``regport`` (ID 0xEC03)
     - passed
   * - DR-36
     - medium
     - ``ec_det`` formed ``a = r00 + d`` from the live DELTA_CFG at edge
       ``S+2`` and ``c = r11 + d`` at ``S+3`` (``S`` is the message's first
       correlation RAM read), and the noise estimator read ``k`` at ``S+3``
       and ``mult``, CONTROL[0] and BOUND_FIXED at ``S+5``. A write performed
       at ``S+2`` gave a step from a mixed ``d``, and writes at ``S`` to
       ``S+4`` reached a message that had already started.
     - The solver takes CONTROL, BOUND_FIXED, NOISE_CFG, DELTA_CFG and the
       line's restart bit once, at ``S``, and carries them with the message.
     - settings bench runs ``delta_edges`` and ``settings_edges``: writes
       performed at every edge from ``S-1`` to ``S+3`` (DELTA_CFG) and
       ``S-1`` to ``S+5`` (the others), both ways, compared with the model.
       Both fail on release 1.1's RTL.
     - passed
   * - DR-37
     - high
     - A spare flop with its clock tied is an unclocked register pin: the
       flow's constrained-endpoint check stops placement, and sign-off's
       ``constrained`` check and CI's early runs fail in every mode.
     - Spare flops hang on ``core_clk`` with the ungated registers, so the
       tree builder puts each on a leaf of at most 8 sinks, which a later
       metal-only fix needs anyway.
     - the flow's constrained checks at both levels, and sign-off's
       ``constrained`` in func, shift and capture (run 020)
     - passed
   * - DR-38
     - high
     - Spare flops placed after the scan stage are plain flops, which the
       floorplan check allows only with scan, or scan flops on no chain,
       without ``scan_en`` or clock. The specification says full scan.
     - Spare flops are inserted before the scan stage as the design's own
       flops, then swapped, stitched and checked with the others.
     - the floorplan and scan check, and the scan shift simulation through
       every chain (run 020)
     - passed
   * - DR-39
     - high
     - The partition's room under 53% was about 2,500 um2, routed repair
       moved utilization by about 1,260 um2 between rebuilds of the same
       netlist, and 160 gates, 10 flops and their ties come to about
       2,430 um2. Repair gives each constant pin its own tie unless the tie
       net is shared and protected.
     - Partition spares capped at about 1,200 um2 with ties, on shared
       dont_touch tie nets, counted from the first rebuilt placement. The
       top takes the rest.
     - the floorplan check's utilization on the routed partition, at or
       below 53% (52.8% in run 020)
     - passed
   * - DR-40
     - medium
     - The plan kept release 1.1's function and so shipped DR-36's fault,
       while fixing it changes behaviour at the ports and needs a new ID.
     - Function is release 1.1's with the DR-36 fix, and the ID is 0xEC03.
     - settings bench runs and bench run ``regport``
     - passed
   * - DR-41
     - medium
     - A new register reset from a ``core_rst_n`` branch sits on the raw
       port net, which reaches only the reset synchronizer and the stage
       flops. The register file is reset by the synchronized reset ORed
       with ``test_mode``. A spare flop on the raw net fails sign-off's
       reset crossing scheme and the resets item of ``equiv`` and ``rtl``,
       and ``test_mode`` does not hold it off in capture.
     - The reset comes from a leaf of the synchronized core reset that
       clears ADAPT_HOLD0 and ADAPT_HOLD1, with room under the fanout limit
       of 8, chosen from a report of the leaves written before the edit.
     - sign-off's ``crossings``, ``equiv`` and ``rtl`` on the edited top, and
       the four-state reset check and the scan shift through every chain on
       it (run 021)
     - passed
   * - DR-42
     - medium
     - An ECO configuration that only replaces the layout and adds
       ``[frozen]``, as release 1.2's trial edits did, keeps ``files.synth``
       and the design's sources at release 1.2's. ``equiv`` then fails at
       the read data's ID bits and at the hold bit's register, ``gatesim``
       runs the new bench on the release 1.2 netlist, and ``bench`` runs it
       on the unpatched RTL.
     - A stage synthesizes the patched copy with the release's script and
       settings. The ECO's configuration names that netlist as
       ``files.synth`` and a design file that lists the patched copies, and
       the project's routed equivalence run takes the same sources.
     - the ECO's whole sign-off (run 021), and the new bench runs, each of
       which fails on release 1.2's RTL
     - passed
   * - DR-43
     - medium
     - An edit that may reconnect only spare cells and tie nets cannot make
       the OR into the hold bit, nor the new ID and readback bits. Those
       need the data pins of the merged ``can`` stage's hold register and of
       the read data's bits 2 to 0 moved, and neither is a spare.
     - The edit changes connections only, of spare cells, tie nets and the
       data pins of the existing cells that the change passes through. No
       cell is added, removed, moved or resized, and the frozen check with
       ``base_layers`` judges the result.
     - sign-off's ``frozen`` (base layers, ports, pins, pin order, outline)
       against release 1.2's final layout (run 021)
     - passed
   * - DR-44
     - high
     - The plan gated each group on its load condition and removed its load
       multiplexer. The update store's enable flag loads on a message for its
       slot but is also cleared at pass start. Gated on the message alone it
       misses the clear, so after a pass applies a step and the next sample
       is dropped, the pass after that finds the flag still set and refuses
       its step as late. With the clear ORed into the gate and the
       multiplexer gone, every field of the entry loads the solver's last
       message at pass start, with another line's bound, and the error former
       compares against the wrong bound in traffic. The virus, with every
       bound at 0, hides this. The error former's fresh flag, cleared when a
       sample uses it, has the same trap.
     - Registers share a gate only where they take a new value on exactly
       the same condition, and only then lose their hold multiplexer. A
       register with a second set or clear keeps its multiplexer under a gate
       on the OR of its conditions, or stays ungated. Synthesis keeps the
       two flags' next-value logic and leaves them ungated, and every RTL
       gate at the top is enabled by the OR of every condition under which
       its registers change.
     - bench runs ``protocol``, ``traffic`` and ``bounds`` of the locked
       testbench on the gated RTL and on the netlists (sign-off's ``bench``
       and ``gatesim``), and the equivalence of each netlist with the gated
       RTL (sign-off's ``equiv`` and the project's equivalence runs)
     - passed (run 023)
   * - DR-45
     - medium
     - The plan classed the solver's registers as loading once a message.
       ``det``'s operand registers take ``b`` on the message's first edge
       and ``a`` and ``c`` on the next, and its products form on the two
       edges after. Gated on the message's valid, the product stage loads
       once, and ``det`` comes out as ``b*b - b*b = 0``, which fails the
       positive-determinant assertion. In the divider the second numerator
       follows the first by one edge through every stage, and a gate on the
       first alone loses ``g1``.
     - Stages shared over two edges are a class of their own, gated on the
       stage's own valid bits for every edge on which it loads: ``det``'s
       operands on ``valid_in`` or ``a_valid``, its products on ``a_valid``
       or ``b_valid``, and each divider stage on both numerators' valid bits.
     - bench runs ``virus``, ``correlated`` and ``deadline`` of the locked
       testbench and ``det``'s assertions, on the RTL and on the netlists.
       During the work a scratch copy with ``det``'s operand gate on
       ``valid_in`` alone failed ``det_positive_check``, and one with the
       divider gated on the first numerator alone failed the bench. Neither
       copy is part of the build.
     - passed (run 023)
   * - DR-46
     - medium
     - The power targets were to be goals in the project's configurations,
       but the release run's workload is locked to the virus. The traffic
       figures would have come from a copy of the same configuration run for
       power alone, so no goal judged traffic, one bound could not hold the
       targets of both workloads, and the top's traffic run counted each
       partition at its virus figure.
     - A traffic configuration of each level
       (``signoff/ec_partition_traffic.toml``,
       ``signoff/gangkhar_ec_traffic.toml``) with its own goals, whose power
       and goals run in ``make signoff``. The top's traffic run counts each
       partition at the partition's own traffic run.
     - ``make signoff``'s traffic runs of both levels, with their goals
     - passed (run 023)
   * - DR-47
     - medium
     - The plan wrote clock gates by hand in about ten modules, although
       synthesis infers gates from the registers' existing enables with the
       kit's integrated gate, and the team uses its own tools wherever they
       serve. Gating enable-muxed registers by hand is also the route that
       leads to DR-44.
     - Registers with a load enable are gated by synthesis, with a minimum
       group width of 4, their test enables moved to ``scan_en`` by the scan
       stage, and an equivalence check that takes the gates as enables. RTL
       gates (``ec_clock_gate``) cover the pipeline stages that have no
       enable. At the top synthesis takes no enable, because every register
       there is reset by a reset stage's flop ORed with ``test_mode``, so the
       top's registers with an enable take RTL gates on the OR of every
       condition, reset included, and keep their multiplexers.
     - the synthesis log's gate count by kind in the release run's record,
       the equivalence of each netlist, and the scan shift through every
       chain
     - passed (run 023). The synthesis logs give 153 inferred gates for 1,094
       bits in the partition and none at the top

   * - DR-48
     - high
     - On the old cases the partition's ``macro_power_mw`` was 16.0195 mW on
       release 1.4 against 16.0191 mW on release 1.3, the switching of two
       banks' read-data nets whose wires moved, and its goal passed only
       because it was rounded. Set exactly from release 1.3's figures on the
       new cases, with lanes 1 and 2 reading live data over more moved
       wires, the goal fails on layouts that this release may not change.
       The partition's sign-off is then open, the top's ``levels`` check
       with it, and ``--release`` cannot pass.
     - The SRAM target is each bank's and RAM's own internal power, from
       sign-off's per-instance file, held by the project's macro-power check
       in ``make signoff``. ``macro_power_mw`` leaves the goals, and both
       layouts' figures with their switching share go in the record. A
       power goal that misses on the new figures stays listed and open, and
       the release says so.
     - the macro-power check, with its bad input (a bank 1 uW above its
       bound) failing as it must, and the release run's power table
       (run 024)
     - passed (run 024). The banks and the noise RAM draw exactly release
       1.3's own power and the correlation RAM 0.196 mW less, and
       ``macro_power_mw`` is 23.324 mW against 23.338 mW. The partition's
       virus standard-cell goal misses by 0.038 mW (24.618 mW against at
       most 24.580 mW). It is listed in ``signoff/pending`` as the fix asks,
       so the partition's sign-off, the top's ``levels`` check and
       ``--release`` stay open
   * - DR-49
     - medium
     - The generator compared the first 48 traffic samples with the
       convergence data. Lengthened to 130 frames, it rewrote the four files
       and stopped with "traffic line 0 is not the start of the convergence
       data". The specification still said 48 samples, and ``make
       cases-check`` covered only release 1.3's cases, so nothing compared
       the committed virus and traffic files with their generator.
     - The generator's checks take their lengths from the cases, the
       specification follows, and ``make cases-check`` writes the virus and
       traffic files again and compares them.
     - ``make cases-check`` with the virus and traffic files, and the
       generator's own checks
     - passed (run 024). ``make cases-check`` wrote 18 case files again,
       equal to the committed ones, and stopped at ``virus.exp.hex`` with
       one word of the committed file changed
   * - DR-50
     - low
     - Tap ``k``'s update uses ``x(n-1-k)`` and ``x(n-2-k)``, and the
       window's leaving terms are ``x(n-96)`` and ``x(n-97)``. A window
       opened right after the 96th sample spends two samples with zero
       leaving-term products in the solver and a zero operand in lane 2's
       last update.
     - The fill is 98 samples a line (``TAPS + 2``, as the ``impulse`` case
       counts) plus the pipeline, so the window is frames 98 to 129. Each
       workload has its own window in its own configurations, since the
       virus frames start at edge 512 and traffic's at edge 0.
     - the specification's derivation of each window, and lane and solver
       power by unit over the windows in the release run (run 024)
     - passed (run 024). Every windowed run reports ``workload_ns`` =
       61,440, and each lane takes 6.16 to 6.29 mW in the virus and 4.47 to
       4.54 mW in traffic in both releases
   * - DR-51
     - low
     - The activity bench's defaults (64 ``can`` samples of settling, 4,096
       edges) dump samples 2 to 18, while lane 1 holds data only from
       sample 32 and lane 2 from sample 64, so the load-class check would
       again prove nothing for lanes 1 and 2.
     - The load-class check runs on activity dumped over each workload's
       power window, and ``make register-classes`` fails unless that window
       equals the configurations' ``from_ns`` and ``to_ns``.
     - ``make register-classes`` at both levels and in both workloads, on
       release 1.3 and release 1.4, with the window it used
     - passed (run 024). No register loaded more often than its class
       allows, and lanes 1 and 2 changed within about 5% as many bits as
       lane 0. The window check failed as it must on a window one edge off
   * - DR-52
     - high
     - The plan allowed only flow levers for the lanes, which add almost
       nothing (every scan flop kind has the same clock-pin energy, and the
       leaves are at their fanout limit). But ``g0``, ``g1`` and the shift
       (37 bits) and ``beyond`` (24 bits) load once per pass behind the
       update gate, which is open on every virus edge: 183 bits, about
       0.71 mW of clock less about 0.08 mW of gates. The lanes' copies of
       pass control's tags, about 26 bits a lane, are another 0.3 mW.
     - The step registers and the neighbour samples get RTL gates of their
       own on their own load conditions, and pass control's tag registers
       drive the lanes in place of the copies. Each change carries an
       estimate from the specification's energies and its measured saving.
     - The lane diagnosis (``make lane-power``) and the savings by change in
       the release run's record, with power by unit
     - passed (run 025). The step and neighbour registers fell from 1.183 to
       0.338 mW (0.683 mW estimated from the energies), and the control
       copies from 0.507 to 0.077 mW (0.240 mW estimated). The lanes fell
       from 18.652 to 17.403 mW and the partition's standard cells from
       24.618 to 23.262 mW
   * - DR-53
     - high
     - The goal's figure is ``power_mw`` less ``macro_power_mw``, and the
       latter carries the banks' output-net switching, which the layout
       alone moved by 14.2 uW between releases 1.3 and 1.4. A release at
       24.57 mW would pass, and the next rebuild could reopen it.
     - The goal in the release configuration is 24.080 mW, the 20% target
       less 0.5 mW, which covers the wire share many times over. The record
       gives the output-net share before and after.
     - The goal in the release run, and the output-net share in its record
     - passed (run 025). 23.262 mW against 24.080 mW. The switching of the
       banks' output nets took 39.5 uW before and 36.7 uW after in the
       virus window
   * - DR-54
     - medium
     - Sign-off counts no glitch power, and gate simulation runs without
       delays. Merging filter stages 8 and 9 removes 44 partial-product bits
       but feeds two partial-product arrays' glitches straight into the
       28-bit adder, so the figure would show the whole saving and none of
       the glitch power, and the drop is judged on the same figure.
     - No stage merges in this release.
     - The lockstep bench's comparison on every edge, and the record's
       register counts by stage
     - passed (run 025). The lanes keep every stage, and the lockstep bench
       found both partitions equal at the ports and the bank pins on every
       edge of all 12 main-bench runs
   * - DR-55
     - high
     - At a release only the design's own bench counts, and it is locked.
       The partition's own-bench mutants were 27 of 30 and 18 of 20 against
       bars of 26 and 14. Rewritten lane lines get a new draw, and the shift
       stage's arm for R = 0 is reachable at the partition's pins but not
       from the top, so a mutant there survives with no test that the
       project may add.
     - Few changed lines. The shift and saturation code is left as written,
       the draw runs on the candidate RTL in a scratch copy before the change
       is adopted, and a survivor that only a main-bench change could catch
       stays listed with the proposed change.
     - Mutants of the release run, by the design's own bench and by every
       bench
     - passed (run 025). The partition's own bench caught 26 of 30 and 18
       of 20 (every bench 29 and 19), the top's 27 of 30 and 20 of 20 (29
       and 20). The own bench's survivor in the R = 0 arm is listed. No
       input at the top's ports reaches that arm, so no change to the main
       bench can catch it, and a new partition-level bench, which counts
       for every bench, catches it
   * - DR-56
     - medium
     - The lane depth is wired into ``ec_partition.sv`` (bank read at tag 5,
       write-back at tag 8, lane sum at tag 11), so even removing the tag
       copies needs changes outside the lanes. The gating bench typed its
       edge constants in, so a moved gate fails its first updating pass, and
       as an extra bench of both configurations it then fails coverage and
       mutants at both levels. The register-class script stops on any new
       register name.
     - The partition, pass control and the lane sum are among the files that
       may change. The gating bench covers every new gate with constants
       derived from the lane pipeline and is seen to fail on a wrong enable.
       The class rules take every new or renamed register.
     - The gating bench and ``make gating-fails``, and ``make
       register-classes`` over both windows
     - passed (run 025). The gating bench holds all 36 new gates to their
       load edges, with every lane constant computed from the stage
       numbers, and ``make gating-fails`` stops on a neighbour gate given
       the tap-0 decode. ``make register-classes`` passes in both windows
   * - DR-57
     - medium
     - The plan allowed a merge only with +0.25 ns at 6.667 ns, but the
       unmerged worst path (lane 0's accumulator, +0.360 ns at 7.5 ns) is
       already -0.473 ns at 6.667 ns and the top -0.162 ns, while the
       partition is synthesized at 7.5 ns, so the rule barred every merge
       and protected nothing.
     - The rule is dropped. This release holds the 7.5 ns targets, and
       retiming the lanes belongs to the speed-grade release.
     - Setup at the slow corner in func and capture at each level and flat,
       in the release run
     - passed (run 025). +0.439 ns in the partition, +0.528 ns at the top
       and +0.439 ns flat
   * - DR-58
     - low
     - ``checks-macro-power`` holds each bank's own internal power exactly
       to release 1.3's, and that power follows the data at the bank's pins
       (``u_hist0`` reads 3.6101 mW in the virus and 3.6071 mW in traffic
       with the same accesses). A change that writes back one edge earlier
       puts different data in the fixed window and can raise a bank's figure
       with no access added.
     - Every SRAM pin's activity stays as it was on every edge. The lockstep
       bench compares the enables, addresses, write data and masks of both
       RTLs on every edge.
     - The lockstep bench and ``make lockstep-fails``, and
       ``checks-macro-power`` in the release run
     - passed (run 025). Every bank pin was equal on every edge, each bank's
       internal power equals release 1.3's to the microwatt in both windows,
       and ``make lockstep-fails`` stops on the first changed write data
   * - DR-59
     - high
     - Once the lock takes the new benches, step 2 cannot change them, yet
       a retimed lane or solver stage moves what they fix. The locked cases
       were made with the update latency of 26 edges, the filter result's
       ready edge is bounded at S+44, and the exact-edges cases fix the
       RAMs' access edges. The gating bench types the lane stage map, so an
       added stage fails its first updating pass, and a failing extra bench
       errors coverage and mutants at both grades.
     - Step 2 moves no port edge, RAM access edge or fixed latency. Logic
       moves between existing stages, and a stage is added only where it
       moves none of them. The lock takes the main, settings, hold-all and
       exact-edges benches and the fast cases. The gating, symmetry,
       lockstep and activity benches stay project files that step 2
       updates with the RTL.
     - Step 2: the locked benches unchanged at both periods, the lockstep
       bench against release 1.6 at both levels, and the gating bench with
       the stage map
     - passed (run 027). No stage was added or moved, the locked benches
       pass unchanged at both periods on the RTL and in gate simulation,
       both lockstep benches pass every main-bench run against release 1.6
       at both periods, and the gating bench passes with its stage map
   * - DR-60
     - medium
     - The top's worst path ends at an input of ``u_corr_ram``
       (``hold_valid[0]``, about -0.31 ns at 6.666 ns). The RAM's one clock
       also launches its read into ``corr_word``, which has about 0.27 ns
       above the margin, so a later RAM clock takes slack from the read one
       for one. A register in front of the RAM would move the access edges
       that the locked cases fix.
     - At least 0.3 ns of the top's gain comes from logic and placement,
       with the access schedule unchanged. The diagnosis gives both paths
       of each top RAM with the RAM clock's arrival.
     - Step 1: the table of the top's RAM paths. Step 2: the fast grade's
       timing and the locked benches
     - step 1 passed (run 026): inputs -0.306 ns and read +0.522 ns, with the
       RAM clock 0.458 ns before the launching register's. Built for
       6.666 ns the inputs reach +0.635 ns, 0.84 ns of the gain from logic
       and placement. Step 2 passed (run 027): inputs +0.780 ns and read
       +0.549 ns at 6.666 ns, the RAM clock 0.591 ns before its launching
       register and 0.087 ns after its read register
   * - DR-61
     - medium
     - The partition's own bench catches 26 of 30 mutants, exactly the bar,
       and survivor 30 cannot be reached from the top's ports. Step 2
       rewrites expressions that the draw follows by their text, so a new
       survivor fails ``--release`` at both grades.
     - The draw runs on each candidate RTL in a scratch copy with the main
       bench at both periods before it is adopted, the shift and saturation
       code keeps its text, and a survivor that only a change to the locked
       bench could catch is listed with the proposed change.
     - Step 2: the scratch draws and the release draw at both grades
     - passed (run 027). Each candidate RTL was drawn in a scratch copy at
       both periods. The release draw gives 26 of 30 and 18 of 20 in the
       partition and 27 of 30 and 19 of 20 at the top at both grades. The
       top's new control survivor 110 is the line of the partition's old
       survivor 93, which a new partition bench now catches
   * - DR-62
     - medium
     - The plan gave all of the 0.818 mW left under the partition's
       24.080 mW goal to new registers, but the layout built for 6.666 ns
       is also synthesized and repaired for it, which costs logic power.
     - Step 1 builds release 1.6's RTL for 6.666 ns in a scratch layout
       and measures its virus power at 133.33 MHz. Step 2 gives registers
       only what remains.
     - Step 1: the scratch layout's slack by class and its power at
       133.33 MHz
     - passed (run 026). Built for 6.666 ns the partition's standard cells
       take 23.475 mW, which leaves 0.605 mW (about 60 bits that load on
       every edge). The plan for step 2 adds no partition register
   * - DR-63
     - low
     - The shared configuration files and constraints held 7.5 ns figures
       (the scan ports' 3.75 ns outside shift, the core period, and the
       bounds on the register-port crossings and raw resets with the reason
       "one core_clk period"). At 6.666 ns the half period falls below the
       configuration's 3.75 ns entry, and the reason becomes false.
     - Each configuration passes its period to its constraints, and every
       period-dependent budget, bound and reason is derived from it.
     - Step 1: the fast grade's ``sdc``, ``constrained`` and ``exceptions``
       checks on release 1.6's layouts, and the standard grade's sign-off
       unchanged
     - passed (run 026). The three checks pass at both grades, and the
       standard grade's layouts rebuild byte for byte
   * - DR-64
     - medium
     - The plan cut the partition's ``core_rst_n`` budget to 3.5 ns from the
       top's side measured on release 1.6 (3.08 ns). Balancing the top's
       tree only by delaying early branches can launch the reset up to
       about 0.4 ns later, because the reset stages are ungated flops among
       the early ones. The partition's repair keeps 0.15 ns of recovery
       margin and the flat check fails only below zero, so the flat reset
       path could fall under +0.25 ns with every check passing.
     - The budget stays 4.0 ns at both grades, with the specification's
       derivation corrected. The reset stages get taps of their own, ahead
       of the tree's target, and the flat run's reset class must keep
       +0.25 ns.
     - ``make timing-classes`` at both grades on the release layouts
     - passed (run 027). The flat partition reset class is +2.250 ns at
       6.666 ns, the partition's own reset class +0.559 ns and the top's
       +1.575 ns
   * - DR-65
     - medium
     - The correlation RAM was left where the tree puts it while the tree
       is tightened by delaying early sinks. Its read into ``corr_word`` had
       only 0.114 ns above the margin on the trial build, and a later RAM
       clock also asks more hold on its address pins. The plan expected
       the tree to remove the top's hold multiplexers, which are its RTL
       gates' enable multiplexers.
     - The correlation RAM gets a tap of its own with a written window
       against ``hold_valid`` and ``corr_word``, at most 0.11 ns later and
       0.38 ns earlier than on the trial build, which the tree stage checks.
       The claim about the multiplexers is dropped.
     - The table of both paths of each top RAM with their clock arrivals,
       each at +0.25 ns or more at 6.666 ns
     - passed (run 027). Correlation RAM inputs +0.780 ns and read
       +0.549 ns, noise RAM inputs +2.083 ns and read +0.508 ns. The RAM's
       clock stands -0.284 ns against ``hold_valid`` and -0.226 ns against
       ``corr_word``, inside its window, and 1,023 registers still read
       their own output
   * - DR-66
     - medium
     - The register-class rules name the determinant's product registers
       one by one, so a third product register falls to the determinant's
       catch-all class, which allows 1,025 loads in the 8,192-edge window,
       while the product stage loads about 2,048 times, and
       ``make signoff-fast`` fails. A copy of ``u_history.sample`` would
       match no rule and stop the script.
     - Every new or copied register gets its class rule and its row in the
       specification's register table. No sample copy was needed.
     - ``make register-classes`` at both grades, seen to fail once with the
       new rule removed (``make register-classes-fails``)
     - passed (run 027). Both grades hold every register to its class, and
       the bad input fails with the six product registers over the
       catch-all class's count
   * - DR-67
     - medium
     - The lockstep make file passed the period only from ``PERIOD_NS``,
       which ``make GRADE=fast checks`` does not set, so the lockstep bench
       ran at 7.5 ns in the fast release run, and it still compared with
       release 1.5. A top lockstep built the same way would inherit both.
     - Both lockstep benches take the grade's core period, compare with
       release 1.6 (368edf6), compile side by side with their own
       suffixes, and print the period and the release.
     - The fast release run's lockstep lines at 6.666 ns, and each lockstep
       bench's failing case at both periods
     - passed (run 027). 12 of 12 runs of each bench pass at 7.5 ns and at
       6.666 ns in the release runs, and both bad inputs stop on a lockstep
       difference at both periods
   * - DR-68
     - medium
     - The top's trial metal-only edit had stopped on the router's own
       antenna diodes since release 1.5, while the plan claimed an empty
       pending list, and the trial was judged with the standard
       configuration only.
     - Spare antenna diodes stand in the top's spare groups, the edit
       wires one in metal, and the edit's router inserts none. The edit is
       judged at both grades, and an own key would stand in the pending
       list until it passes.
     - ``make eco-trial`` at both levels, with ``frozen`` (base layers) and
       ``slack`` at both grades
     - passed (run 027). The top's trial wires a spare diode in metal, the
       router adds no cell, and frozen, routing, antenna, DRC, LVS,
       equivalence and slack pass at both levels and both grades, so no
       own key stands in the pending list
   * - DR-69
     - high
     - The partition's LEF blocks every layer over its outline, so the top's
       router may run wires at minimum spacing from it (0.21 um on Metal3,
       1.64 um on TopMetal1). Partition fill close to the outline would break
       MFil.c (0.42 um) or TM1Fil.c (3.0 um) against them, and fill of both
       levels meeting at the outline would break the fill-to-fill rules.
       Neither level's DRC sees the other's wires there.
     - A fill-free band on both sides of every partition outline, 0.5 um on
       Metal1 to Metal5 and 2 um on TopMetal1, derived in the specification
     - ``make fill-bands`` on both levels' GDS, and ``fill-bands-fails`` (a
       Metal3 shape moved 0.2 um from the outline, and a GDS without fill)
     - passed (run 028). The smallest distances are 0.50 um on Metal2 to
       Metal4 and 2.34 um on TopMetal1 at both levels, and both bad inputs
       fail
   * - DR-70
     - high
     - Fill adds capacitance to every net beside it, and the partition's
       virus standard cells had 0.464 mW of room under the 24.080 mW goal
       while sign-off measured the unfilled database.
     - Power and drop are measured on the same filled copy that is timed, at
       both grades, after the method is shown to give sign-off's figures on
       a copy without fill; keep-outs around the clock nets would widen if a
       figure missed
     - ``make fill-rc`` at both grades in the release runs, and
       ``fill-rc-fails``
     - passed (run 028). The unfilled copies give sign-off's figures
       exactly. With fill the partition takes 23.984 mW (0.096 mW of room),
       the drop sums 0.43% and 0.37% at 133.33 MHz and 0.48% and 0.42% at
       150 MHz, and no figure misses, so no keep-out was widened
   * - DR-71
     - high
     - The hand-off copied the SPEF extracted from the database and wrote
       the Liberty and the SDC budgets from it, beside a filled GDS. A view
       written without fill is optimistic on the clock insertion alone by
       more than the 5 ps allowance.
     - The hand-off's SPEF, Liberty and SDC come from the extraction of the
       filled copies, and ``make handoff-check`` reads them back against
       sign-off's timing of the filled copies
     - ``make handoff-check``, ``handoff-unfilled-fails`` (views written
       without fill) and ``handoff-fill-fails`` (each level's GDS before
       fill)
     - passed (run 028). Without fill the views are optimistic by 10 to
       134 ps on the clock insertion, and the unfilled views fail the
       read-back at both levels
   * - DR-72
     - high
     - Activ fill is a base mask that lives only in the GDS, and the edit
       stage fills again. Sign-off's frozen check compares databases, so a
       changed fill between release and edit would give new base masks with
       every check passing, and the fill beside the edit's new wires would
       never be timed.
     - The edit carries the released Activ and GatPoly fill over unchanged
       and makes only the metal fill again, and the edited, filled copy is
       timed like the release
     - ``make eco-trial`` with the base-layer check at both levels and both
       grades, and ``eco-base-layers-fails`` (one Activ fill square moved)
     - passed (run 028). The edited levels keep every base layer, the
       Activ fill included, pass sign-off's checks of an edit at both
       grades, and with fill keep the release's +0.345 ns and +0.455 ns at
       6.666 ns. The moved square fails the check on 1/22 alone
   * - DR-73
     - low
     - The kit's fill scripts fill only inside a seal ring, which neither
       level has, and their TopMetal step fills TopMetal1 and TopMetal2
       together, so the partition could not take TopMetal1 fill alone and
       the strip's TopMetal2 (69.5%) would pass its 70% maximum.
     - Our own fill on the kit's rule values, Metal1 to TopMetal1 and Activ,
       with the stated keep-outs and no shape on TopMetal2
     - Sign-off's density and DRC at both levels in the release runs
     - passed (run 028). The strip passes every global and window rule of
       the density deck, and both levels pass DRC and LVS on the filled GDS
   * - DR-74
     - high
     - A ``RAM_DATA0`` read waits for the correlation RAM behind bunched but
       legal received samples, and ``reg_rst_n`` is pulsed for its minimum
       length meanwhile. The core side stays busy until the fetch ends, and
       the port side, out of its reset, has taken the next access by then.
       That access is acknowledged with the RAM word and never performed,
       so a write of BOUND_FIXED is lost and an ID read returns RAM data.
     - The core side cancels an access as soon as it sees the request level
       low. The fetch leaves the solver's queue, and no access starts while
       a RAM read that had already started is in flight, so the core side is
       idle within six ``core_clk`` cycles, inside the reset's minimum length
     - ``gangkhar_ec_regport_reset_tb`` at 7.5 and 6.666 ns, and
       ``regport-reset-fails`` (the same runs fail on release 1.8's RTL)
     - passed (run 029). Every run passes at both periods and for resets
       of 160 to 280 ns, in the simulator and in Verilator as an extra bench
       of sign-off's coverage and mutant checks, and fails on release 1.8's
       RTL with a lost BOUND_FIXED write, an ID read that returns RAM data
       or a repeated RAM read of the wrong word. Like every extra bench it
       does not run on the netlists
