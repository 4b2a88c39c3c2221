=========================
Gangkhar-EC specification
=========================

The design
==========

Gangkhar-EC cancels the near-end echo of a 32-line full-duplex copper node.
Every line carries 1.56 Mb/s in both directions over kilometres of industrial
and trackside pair cable, as 16-level trellis-coded PAM at 520.8 kBd. For every
symbol a line sends one 12-bit precoder output, which is our echo reference, and
receives one 14-bit sample. The echo of the line's own transmission sits on top
of the far-end signal, and we remove it with a 96-tap adaptive filter per line.

Per line and per sample we do three things:

1. Filter. The reference history is convolved with the line's 96 coefficients
   to give the echo estimate ``y(n)``.
2. Cancel. When the received sample ``d(n)`` arrives, the cancelled sample
   ``e(n) = d(n) - y(n)`` leaves the block, together with an update flag that is
   set when ``|e(n)|`` exceeds the line's bound.
3. Adapt. A flagged sample starts an order-2 set-membership affine-projection
   (SM-AP) step, which moves the coefficients just far enough for the error to
   reach the bound. The step is applied at the start of the line's next filter
   pass, so the update from sample ``n`` enters the pass for sample ``n+1``.

The core clock runs at 133.33 MHz (7.5 ns), exactly 256 times the symbol rate,
so every line has 256 cycles per sample. A fast grade runs every line at
585.9 kBd (1.76 Mb/s) with the core clock at 150 MHz, again 256 times the
symbol rate. Its period is taken as 6.666 ns, which is what the testbench's
clock with 1 ps steps gives. Both grades use one layout per level (`Clocks
and modes`_). The work is split over two levels:

``ec_partition``
  One partition serves eight lines and is placed four times (``u_part0`` to
  ``u_part3`` from west to east). It holds the filters and coefficient updates
  of its lines. Three tap lanes each retire one tap a cycle, so a 96-tap pass
  takes 32 cycles. Two two-port 256x32 banks hold the coefficients (two 16-bit
  values per word) and two hold the reference history (two 12-bit samples per
  word). The partition also forms the cancelled sample and the update flag.

``gangkhar_ec``
  The top holds one order-2 projection solver shared by all 32 lines, one noise
  estimator per line that sets the bounds, the bus pipelines between the
  partitions and the ports, and the register port. Two single-port 64x64 RAMs
  hold the correlation terms and the noise state.

The number of tap lanes is the parameter ``LANES`` of ``ec_partition``. It is 3
in this design, and 2 to 4 are accepted, with ``32*LANES`` taps per line. The
choice is explained in `Lane count`_.

Line schedule
=============

Line ``l`` belongs to partition ``l mod 4`` and is slot ``l div 4`` (0 to 7)
there. The host sends references round-robin, one every 8 cycles, and the
received sample of a line 128 cycles after its reference. Partition ``p`` then
sees one reference every 32 cycles, in slot order, which is exactly the length
of one pass. A block mapping (lines 0 to 7 on one partition) does not work,
because the eighth line's ``y`` would be ready 86 cycles after its received
sample reached the partition.

For the reference of line ``l`` sampled at top edge ``F`` (``F = 8l + 256n`` at
the nominal schedule), one sample runs as follows. Edges are rising edges of
``core_clk`` counted at the top ports, and the latencies are those of the
table in `Fixed latencies`_.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - ``F``
     - The reference is sampled by the top's input register.
   * - ``F+2``
     - The reference is in the partition's input register.
   * - ``S >= F+4``
     - The pass reads the slot's update-store entry and its first RAM words
       (tap ``t = 0``). It starts at ``F+4``, or on the cycle after the
       previous pass's last read if that is later.
   * - ``S+1`` to ``S+31``
     - The pass reads taps 1 to 31 of every lane. The window message leaves
       the partition early in the pass.
   * - ``S+44``
     - ``y(n)`` is held for the slot and is fresh.
   * - ``R = F+128``
     - The received sample is sampled at the top.
   * - ``R+7``
     - The cancelled sample is seen at the top ports.
   * - ``R+UPD_LAT``
     - The solver's update message for this sample is in the slot's update
       store.
   * - ``F+256``
     - The next reference of the line arrives, and its pass applies the step.

Back-to-back passes
-------------------

A pass holds the banks' read ports for exactly 32 cycles, and its pipeline tail
overlaps the next pass. Every tap carries its own slot and update bit down the
lane pipeline, so a tail never mixes with the pass behind it. Each partition
accepts one waiting reference: if a reference arrives while the previous pass
is still reading, its pass starts on the cycle after the last read. A reset
clears every tag of the pass pipeline, its valid bit with the rest. Without
that clear, a pass cut by a reset would leave valid bits in the later tag
stages. They would carry tap 0 of slot 0 without an update bit and leave the
pipeline within 11 cycles, long before initialization ends, so nothing would
be seen at the ports. We clear them so that no unit sees a read in flight
after a reset. The pass
start is therefore ``S = max(F+4, S_prev+32)``, where ``S_prev`` is the start
of the previous pass of the same partition. At the nominal schedule every pass
starts at ``F+4`` and the passes follow each other without a gap.

Reference windows
-----------------

The first reference that a partition accepts after initialization, with slot
``s0`` at partition edge ``A0``, fixes a grid of 32-edge windows. Window ``k``
covers partition edges ``A0+32k`` to ``A0+32k+31`` and expects slot
``(s0+k) mod 8``. A reference that arrives at partition edge ``A`` in window
``k`` is accepted only if all of the following hold:

* its slot is the one that window ``k`` expects,
* no reference has been accepted in window ``k`` yet,
* no accepted reference is still waiting, which means that every earlier pass
  start satisfies ``S <= A``.

Any other reference is dropped and sets the partition's ``ref_error``. A window
without a reference is legal and affects only its own line, whose history,
pointer and sequence bit simply do not advance.

The grid serves a host that keeps one fixed schedule, as the transmit
precoders do. A reference may come up to 30 edges after the start of its
window. One that comes 31 edges late is accepted, but its pass starts at
``A+2``, one edge into the next window, so the next reference, if it comes at
the start of its window, still finds a reference waiting and is dropped. The
first accepted reference fixes the grid, so a late first reference moves
every window with it: a later reference that is less late than the first one
falls into the window before its own and is dropped. A reference that comes
before its window, or 32 edges or more after its start, falls into another
window and is dropped itself. After such a drop the line's received sample
finds no ``y`` and is dropped with ``rx_error``. The
host must therefore keep each partition's references at one fixed phase,
which the interface states.

Five examples on one partition, with the previous reference accepted at the
start of window ``k``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Next reference
     - Outcome
   * - At the start of window ``k+1``, next slot
     - Accepted, pass starts two edges later.
   * - One edge into window ``k`` (31 edges early)
     - Dropped, ``ref_error`` set, because window ``k`` is taken.
   * - At the end of window ``k+1``, next slot
     - Accepted, with a later pass start.
   * - 30 edges into window ``k+1``, then at the start of window ``k+2``
     - Both accepted. The pass of ``k+1`` starts on the first edge of window
       ``k+2``, the edge on which the next reference arrives.
   * - 31 edges into window ``k+1``, then at the start of window ``k+2``
     - The first is accepted, the second dropped with ``ref_error``, because
       the first one's pass has not started yet.

Arming and sequence bits
------------------------

After initialization no slot is armed, and a slot is armed by its first
accepted reference. A received sample for a slot that is not armed is
discarded without an error, so the host can start its lines in any order. A
received sample that reaches the partition on the edge of its slot's first
accepted reference is discarded in the same way, without ``rx_error``.

Every slot keeps a sequence bit that toggles on each accepted reference and is
0 after initialization, so the first accepted reference of a slot carries 1.
The sequence bit of the sample that produced ``y`` travels with the error
message and comes back with the update message. The pass uses it to apply a
step only to the sample that follows the one that produced it.

The partition
=============

Banks and addresses
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Instance
     - Lanes
     - Address
     - Field of lane ``j``
   * - ``u_hist0``
     - 0 and 1
     - ``{slot[2:0], (p - t) mod 32}``
     - bits 11:0 of its half
   * - ``u_hist1``
     - 2
     - ``{slot[2:0], (p - t) mod 32}``
     - bits 11:0 of its half
   * - ``u_coef0``
     - 0 and 1
     - ``{slot[2:0], t[4:0]}``
     - its whole half
   * - ``u_coef1``
     - 2
     - ``{slot[2:0], t[4:0]}``
     - its whole half

Every bank is an ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the wrapper
``ec_ram_2p256x32``. Lane ``2b`` uses bits 15:0 of bank ``b`` and lane ``2b+1``
bits 31:16, so each lane sits under its own half of the macro's pin edge. The
upper 4 bits of every history half are written 0. Port A reads every cycle of a
pass and port B writes back. A slot's passes are eight windows apart, so the
two ports never address the same word in one cycle.

With three lanes, bits 31:16 of ``u_hist1`` and ``u_coef1`` belong to no lane,
and no lane uses what is read from them. They hold zero, because initialization
clears every word, the history write-back puts zero there and the coefficient
write mask never enables them.

``p`` is a 5-bit history pointer per slot. It is 0 after initialization, the
accepted reference uses ``p = ptr[slot]``, and ``ptr[slot]`` then becomes
``p+1``. Tap ``t`` runs from 0 to 31 within a pass.

History as a delay line
-----------------------

Lane ``j`` owns taps ``k = 32j + t``. Before the pass for ``x(n)``, the history
word at address ``p`` holds ``x(n-32(j+1))`` in lane ``j``'s field. The pass
reads it at ``t = 0``, moves every field up one lane, puts ``x(n)`` into lane
0 and writes the word back through port B. The old lane 2 field, ``x(n-96)``,
leaves the line. All three lanes read one address in both history banks on
every cycle, so no lane needs a crossbar.

For example, after the shift the word at ``p`` holds ``x(n)``, ``x(n-32)`` and
``x(n-64)`` in lanes 0 to 2, and the word at ``p-5`` (written five passes ago)
holds ``x(n-5)``, ``x(n-37)`` and ``x(n-69)``, which are the samples of taps 5,
37 and 69.

The update of tap ``k`` needs ``x(n-1-k)`` and ``x(n-2-k)``, which the lane
reads one and two cycles after ``x(n-k)``. For ``t = 30`` and ``t = 31`` these
lie beyond the lane's own samples and are taken from lane ``j+1``'s fields read
at ``t = 0`` and ``t = 1``. Lane 2 takes them from ``x(n-96)`` and from
``x(n-97)``. The RAM holds 96 samples a line and a pass needs 98, so an 8-entry
register file ``X129[slot]`` keeps the last sample that left each slot. The
pass reads ``X129[slot]`` into a register at ``t = 0`` and only then writes
``x(n-96)`` into the entry, and both lane 2 and the window message take
``x(n-97)`` from that register. The names ``X129``, ``x128`` and ``x129`` date
from the first sizing at 128 taps and are kept for every value of ``LANES``.

Lanes
-----

On every cycle a lane reads ``w_k`` and its samples, forms the updated
coefficient ``w_k'`` with two 16x12 products, multiplies ``w_k' * x(n-k)``
(16x12) and accumulates over its 32 taps, then writes ``w_k'`` back. The SRAM
read data goes straight into a register at the pin edge, with no logic in
front of it, because the macro's clock-to-output takes most of the cycle.

A pass takes its step (``g0``, ``g1``, ``R``) from the update store at its
pass start ``S``, and the lanes load it when tap 0 reaches them three edges
later. The entry could change in between only through a message for the same
slot written at ``S`` or ``S+1``, and such a message would need a second fresh
``y`` of the slot before this pass's ``Y_READY``, so it is never sent. The
step registers load only at pass start all the same, so that the step depends
only on the state at ``S`` and stays still for the rest of the pass.

A lane keeps no tag pipeline of its own. The valid and update bits of its
stages 4 to 10 are pass control's tag registers (``tag_valid[10:4]`` and
``tag_apply[10:4]``). The tap decodes that the lanes need (taps 0 and 1 at
stage 5, tap 0 at stage 9) are formed once in ``ec_partition`` from
``tag_tap[5]`` and ``tag_tap[9]`` and shared by the three lanes, and the
write enable of port B is the stage-8 update bit. Three flags stay registers
in each lane, because they start its tightest paths: the first-tap flag at
the accumulator (``first_last``, loaded from the stage-9 decode) and the
flags of taps 30 and 31 (``penultimate_tap``, ``last_tap``), which select the
end-of-lane samples.

A tap whose update bit is clear is filtered with the coefficient as read, and
port B does not write its half (the write mask is clear). The update stages
of a lane sit behind one clock gate (``u_update_gate``, an
``ec_clock_gate``). Its enable is the OR of the update bits in flight in that
lane, so the tail of an updating pass is never cut off by a pass behind it
that does not update. In back-to-back updating passes that gate is open on
every edge, so the registers that load once per pass have gates of their
own. ``u_step_gate`` opens on the one edge of an updating pass on which tap 0
is at stage 3 and loads ``g0``, ``g1`` and ``shift_u0`` (37 bits).
``g_neighbour[k].u_neighbour_gate`` opens when tap ``k`` of an updating pass
is at stage 5 and loads the neighbour sample ``beyond[k]`` (12 bits). Note
that ``beyond`` is a packed array. As an unpacked array under two clocks it
was inferred as a memory, which sign-off's mutant prover cannot model. Most
other registers of both levels are gated too (`Clock gates`_).

Sum, error former and update store
----------------------------------

The three lane sums are added, rounded to ``y`` and held per slot until the
slot's next pass replaces them. On a received sample the error former forms
the 16-bit cancelled sample, compares ``|e|`` with the slot's bound and sends
the result on the partition's ``can`` bus with the slot, the sequence bit and
the bound it used.

The update store keeps per slot an enable, a sequence bit, ``g0``, ``g1``, the
shift ``R`` and the bound, all zero after initialization. The solver sends an
update message for every error message, with its enable equal to the update
flag of a line that is not held (`Adaptation hold`_), and the message
overwrites the whole entry of its slot. At pass start the
pass reads its slot's entry and clears the enable. The step is applied when the
enable is set and the entry's sequence bit equals that of the slot's previous
accepted reference (the complement of the new reference's bit). A set enable
with the other sequence bit is a late step, which is dropped and sets the
sticky ``late_step``. The bound is never cleared, and the error former always
uses the latest one.

Status
------

Each partition drives ``status_init_done`` (a level) and the sticky bits
``status_ref_error``, ``status_rx_error`` and ``status_late_step``. A one-cycle
``status_clear`` pulse clears the sticky bits but not ``status_init_done``. The
top registers all four partitions' status through the same number of stages.

The top
=======

Solver
------

The solver serves one line every 8 cycles on average and takes two kinds of
message. A window message (slot, ``x0 = x(n)``, ``x1 = x(n-1)``,
``x128 = x(n-96)``, ``x129 = x(n-97)``) updates the line's sliding-window
correlation terms in ``u_corr_ram``. An error message (line, ``e``, flag,
bound, sequence bit) produces the step for that line. Both are specified bit
for bit in `Solver arithmetic`_.

The RAM is single-port, so the solver takes its requests in a fixed order:
error messages first, then window messages (one holding register per
partition), then reads from the register port. The one exception is a window
message that has waited 16 cycles from the first edge at which it could start
(from ``P+23`` for a pass that starts at ``P``), which takes the RAM ahead of
any error for its four cycles, so that it is served before its partition's
next window 32 cycles later. Error messages then wait in the queue. With
received samples 8 cycles apart this never happens, and with legal bursts a
few cycles apart an error can wait up to about 12 cycles. A holding register
takes the window fields only with ``win_valid``, since the fields carry no
meaning while ``win_valid`` is low. The partition holds them between messages,
so loading them on every cycle would give the same result, but the top does
not rely on it. Error messages wait in a 4-entry queue. One that arrives while
four others still wait after that edge's start is dropped and sets the sticky
``overrun`` in STATUS, and its line then gets no update message for that
sample. The solver's pipeline may take at most 55 cycles from the register
that takes the error message to its output register, because the bus and pin
stages on either side add up to nine more and ``UPD_LAT`` must stay within 64.

Noise estimators
----------------

For every error message the line's noise estimator updates a running mean of
``|e|`` with a shift-only rate, and sets the next bound to a register-set
multiple of it. The state sits in ``u_noise_ram``. A register can instead fix
every bound to one value, and the power virus fixes it at zero, so every line
updates on every sample.

When the fixed bound is released (``CONTROL[0]`` goes from 1 to 0), all 32
restart bits are set, and each line's next error message starts its mean from
zero. While the bound was fixed the mean followed the unadapted error, and a
bound of three times that error would hold every step off after the release.

Settings of a message
---------------------

``det`` reads ``d`` on two edges, one for ``r00 + d`` and one for
``r11 + d``, and the noise estimator reads ``NOISE_CFG.k`` two edges before
``NOISE_CFG.mult``, ``CONTROL[0]`` and ``BOUND_FIXED``. Up to release 1.1 each
stage read the live register, so a write that landed between two of those
edges gave a message that matched neither setting (for ``DELTA_CFG``, ``a``
with the old ``d`` and ``c`` with the new one). From release 1.2 the solver
takes the four registers and the line's restart bit once, at the edge at which
it starts the message, and they travel down the pipeline with it. The restart
pulse of a ``CONTROL`` write counts for a message that starts on the edge
after the write, so that the message sees the restart together with the new
``CONTROL[0]``. The hold bit already travels with the message from the merged
``can`` stage. This costs 138 registers in the top.

Adaptation hold
---------------

Software can stop the adaptation of any line and start it again later, for
example while the line is under a loop test, while its cable is being
re-patched, or to park it in a known state. Each line has a hold bit in the
ADAPT_HOLD0 and ADAPT_HOLD1 registers, and bit 0 of ADAPT_HOLD_ALL holds
every line at once. All three are 0 (adapting) after a core reset. A sample
is held when its line's bit or ADAPT_HOLD_ALL[0] is 1. The per-line hold was
added in release 1.1 (register ID 0xEC02), as an ECO on the routed release
1.0 top, and ADAPT_HOLD_ALL in release 1.3 (ID 0xEC04), as a metal-only ECO on
the routed release 1.2 top (`Changes after the freeze`_).

The hold is read once for every received sample, at the merged ``can`` stage
of the top: the register there takes the line's bit ORed with
ADAPT_HOLD_ALL[0] at edge ``R+5`` for a sample received at ``R``, and the
result then travels with the error message. A hold write that the core
performs (the register changes) at edge ``R+4`` or earlier holds that sample,
and one performed at ``R+5`` or later does not. The rule is the same for all
three registers, since they are read at the same edge. The queue in front of
the solver does not move this point. One read decides both halves of the
sample's adaptation:

- the update message goes out with its enable, gains and shift at zero, as for
  an error within its bound, so the partition's store holds no step for the
  line's next pass;
- the noise estimator keeps the line's mean, ``M' = M_old``, and sets the
  bound from it as usual.

From the first held sample on, the line therefore gets no step and its mean
stays where it is. Its filter goes on with the taps that it holds, its
cancelled samples keep coming, and the other 31 lines are not affected. The
window messages go on as well and keep the correlation sums exact, so the line
adapts correctly from its first step after the hold is released.

A step decided before the write (its sample read the bit as 0) completes as
usual, whether it is still in the solver, waits in the partition's store or is
being applied by a running pass. After a hold is set, the line's coefficients
therefore change at most once more, in its next accepted pass, and never after
that. With references on schedule that pass has ended within 200 ``core_clk``
cycles of the write, so software can take the line as parked 200 cycles
after ``reg_ack`` (1.5 us at 133.33 MHz, 1.33 us at 150 MHz). With the references of a line stopped, a step that
waits in the store is applied by the first pass after they resume. For
example, with references at ``F`` and ``F+256`` and the sample of ``F``
received at ``R = F+128``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hold set (write performed) at
     - Last step applied
   * - from ``R-251`` (the previous sample's ``R+5``) to ``R+4``
     - the previous sample's step, if it was flagged, in the pass that starts
       at ``F+4``
   * - from ``R+5`` to ``R+UPD_LAT`` (step in the solver)
     - this sample's step, if flagged, in the pass that starts at ``F+260``
   * - from ``R+UPD_LAT`` to ``F+260`` (step in the store)
     - the same
   * - during the pass that starts at ``F+260``
     - the same. The next sample (received at ``R+256``) is held

Clearing the bit works the same way in reverse. The first sample that reads
the bit as 0 gives a step if its flag is set, and the line's next pass applies
it. A sample that read the bit as 1 never gives a step later.

What the rest of the line does while it is held:

- ``can_update`` still shows whether ``|e|`` exceeded the bound. It no longer
  means that a step follows. The receive path can use it to see a held line
  leave its bound.
- The bound follows the kept mean, so ``BOUND_FIXED``, ``CONTROL[0]`` and
  ``NOISE_CFG.mult`` still act on a held line.
- A restart bit (set when ``CONTROL[0]`` goes from 1 to 0) is used by the
  line's next error message, held or not. A held line's mean then becomes zero
  and stays there, and so does its bound from the estimate, so ``can_update``
  is set on every nonzero error until the hold is released and the mean grows
  again.

One write of 1 to ADAPT_HOLD_ALL holds all 32 lines from one sample on.
Every sample whose ``R+5`` comes after the edge at which the write is
performed is held, whatever its line, so a single sample divides the lines.
For example, with the write performed at edge ``W``, the sample of line 3
received at ``W-5`` reads the hold at ``W`` and is not held, while the sample
of line 4 received 8 cycles later, at ``W+3``, is held, as is every later
sample of every line. Every line's coefficients then change at most once
more, and the whole node is parked 200 ``core_clk`` cycles after ``reg_ack``.
With every line held the solver sends only update messages without a step,
and the partitions filter with the coefficients that they hold.

In release 1.2 the only way to hold every line was to write ADAPT_HOLD0 and
ADAPT_HOLD1, two writes one full handshake apart (about 360 ns with a master
that answers within one ``reg_clk`` cycle, 48 ``core_clk`` cycles at 133.33 MHz
and 54 at 150 MHz). No single
sample divided all 32 lines then, and some of lines 16 to 31 took one step
more than lines 0 to 15. ADAPT_HOLD0 and ADAPT_HOLD1 keep their contents
while ADAPT_HOLD_ALL is 1, and writes to them are stored as usual. When
ADAPT_HOLD_ALL returns to 0, each line follows its own bit again from the
first sample that reads the 0.

ADAPT_HOLD_ALL has an address of its own rather than a bit in CONTROL. A
CONTROL write that clears bit 0 restarts the noise estimates (when
``CONTROL[0]`` goes from 1 to 0, `Noise estimators`_), so a hold bit in
CONTROL would force software into a read-modify-write of CONTROL, and a write
with a stale bit 0 could restart every line's mean.

The hold registers are core-domain registers. ``core_rst_n`` clears all three,
so software writes them again with the rest of its configuration after a core
reset. ``reg_rst_n`` alone leaves them as they are. In the test modes they are
scan flops like the other top registers, so after a scan test the core is
reset before operation resumes. The power virus runs with every bit at 0.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase request/acknowledge
handshake. The register file is in the ``core_clk`` domain, behind two-flop
synchronizers (``ec_sync``). The handshake, the register map and the outcome of
every collision are given in the interface specification.

Register timing in core edges
-----------------------------

``reg_clk`` stays at 40 ns at both speed grades and is asynchronous to
``core_clk``, so the edge on which an access lands depends on the phase of
the two clocks, and every figure that counts ``core_clk`` edges depends on
the ratio of the periods. The model and the testbenches derive each of them
from the core period ``T`` and the register period ``P = 40 ns`` as below,
and hold no table of their own. The derivation gives exactly the figures
that release 1.6 used at 7.5 ns.

The testbench raises ``reg_req`` on the first falling ``reg_clk`` edge after
the falling ``core_clk`` edge that follows an access's stim edge ``E``, so it
waits ``w`` after ``E + T/2``, with ``w`` from 0 to ``P``. The port samples
``reg_req`` half a period later and raises its request level one period after
that, ``1.5 P`` after ``reg_req``. The core takes the level through its two
synchronizer flops and performs the access on the next edge, the third
``core_clk`` edge after the level. Its acknowledge level rises on that edge,
before the next rising ``reg_clk`` edge because ``3 T < P``, and comes back
through two flops into ``reg_ack`` on the third rising ``reg_clk`` edge. The
testbench sees ``reg_ack`` on the fourth, ``5.5 P`` after ``reg_req``. Over
``w`` this gives:

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Figure
     - Derivation
     - 133.33 MHz (7.5 ns)
     - 150 MHz (6.666 ns)
   * - First edge at which a write is performed, after ``E``
     - ``floor((T/2 + 1.5 P) / T) + 3``
     - ``E+11``
     - ``E+12``
   * - Last edge at which a write is performed, after ``E``
     - ``floor((T/2 + 2.5 P) / T) + 3``
     - ``E+16``
     - ``E+18``
   * - Last edge at which the testbench sees ``reg_ack``
     - ``floor((T/2 + 6.5 P) / T)``
     - ``E+35``
     - ``E+39``
   * - Hold write raised early enough to decide the sample at ``R``, and one
       raised late enough to miss it (read at ``R+5``)
     - ``R+4`` less the last edge, ``R+5`` less the first
     - ``R-12``, ``R-6``
     - ``R-14``, ``R-7``
   * - Spacing of a replay's register accesses, 30 ``reg_clk`` cycles
     - ``ceil(30 P / T)``
     - 160 edges
     - 181 edges
   * - Spacing of an aligned replay's accesses, 12 ``reg_clk`` cycles
     - ``ceil(12 P / T)``
     - 64 edges
     - 73 edges
   * - Edges after which the two clocks repeat their phase
     - ``P / gcd(T, P)``
     - 16 (120 ns)
     - 20,000 (133.32 us)
   * - Rising ``reg_clk`` edge after an aligned replay's base
     - ``(21.7 ns - T/2) mod P``, the bench's first ``reg_clk`` edge being at
       21.7 ns
     - 17.95 ns
     - 18.367 ns

The main testbench's case runs see each access performed 11 to 16 edges and
acknowledged 30 to 35 edges after its stim edge at 7.5 ns, and 12 to 18 and
33 to 39 edges at 6.666 ns, so the limits are reached at both periods. The
model takes a hold or settings write in a replay of unknown phase as
performed anywhere in its window, and reports a sample that this could
decide either way. The main testbench stops on a hold write acknowledged
after the last edge, because it may have landed outside the window.

The settings, hold-all and exact-edges testbenches start each replay on an
edge at which the clocks have the phase of the last row, so every access has
one performed edge, which the model computes exactly. At 6.666 ns six core
cycles are 39.996 ns, so the phase moves by only 4 ps a ``reg_clk`` cycle and
recurs after 20,000 core cycles, and these benches wait up to that long for
their base. For the same reason the writes of the ``hold_edges`` case, which
must meet every phase of ``reg_clk`` in 16 equal parts of its period, need 31
more frames at 6.666 ns than the 16 phases of 7.5 ns.

The cases of the standard grade are in ``tests/cases``. The model generates
those of every other period into a folder of their own (``tests/cases/fast``
for 6.666 ns), and each such file names its period in its header. Each
testbench reads the folder of its run's period and stops on a case made for
another period, so a standard case, whose header names none, is taken as
made for 7.5 ns.

Bus pipelines
-------------

``ref``, ``upd`` and the window messages run in the north channel, ``rx`` and
``can`` in the south channel. Every partition is reached through the same
number of stages, so the latencies below hold for all four. Every message
carries its slot (or line) and sequence bit, and no rule depends on a fixed
latency except those listed in `Fixed latencies`_.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Format
   * - reference ``x``
     - 12-bit two's complement, -2048 to 2047
   * - received sample ``d``
     - 14-bit two's complement
   * - cancelled sample ``e``
     - 16-bit two's complement, saturated
   * - coefficient ``w``
     - 16-bit two's complement, Q2.14 (real value ``w/2^14``)
   * - step mantissas ``g0``, ``g1``
     - 16-bit two's complement
   * - step shift ``R``
     - 5-bit unsigned, 0 to 31
   * - bound
     - 16-bit unsigned
   * - ``r00``, ``r11``
     - 30-bit unsigned, at most ``96*2048^2 = 3*2^27``
   * - ``r01``
     - 31-bit two's complement
   * - filter accumulator
     - 35-bit two's complement
   * - ``y``
     - 21-bit two's complement
   * - noise mean ``M``
     - 24-bit unsigned, 16 integer and 8 fraction bits

Every shift written ``>>>`` is arithmetic, which rounds toward minus infinity.
``sat16(v)`` clamps ``v`` to -32768 to 32767.

Datapath arithmetic
===================

Coefficient update
------------------

A tap is updated only when its pass applies a step. With the step ``g0``,
``g1``, ``R`` of the previous sample::

   P     = g0*x(n-1-k) + g1*x(n-2-k)
   delta = (P + (R > 0 ? 2^(R-1) : 0)) >>> R
   w'    = sat16(w + delta)

``P`` fits 28 bits, since ``|g| <= 32767`` and ``|x| <= 2048`` give
``|P| < 2^27``. The shift rounds half up. When no step is applied,
``w' = w`` and the word half is not written.

Filter and y
------------

::

   acc = sum over the 96 taps of w'_k * x(n-k)
   y   = (acc + 2^13) >>> 14

The accumulator is exact (``|acc| <= 96 * 2^15 * 2^11 = 3*2^31``), and ``y``
is rounded half up and never saturates.

Error and flag
--------------

::

   e    = sat16(sext(d) - y[s])
   flag = |e| > bound[s]

``|e|`` is taken as a 17-bit unsigned number, so ``e = -32768`` gives 32768.
With a bound of zero every nonzero error is flagged.

The error former does not form ``|e|`` for the flag. Its second stage takes
the registered 22-bit difference ``D = sext(d) - y[s]`` and decides the flag
by two compares side by side, with the saturation limits folded into the
bound::

   flag = (D > bound  and  bound < 32767)  or  (D + bound < 0  and  bound < 32768)

This equals ``|e| > bound`` for every ``D`` and every bound. A positive ``D``
saturates at 32767, so no bound from 32767 up can flag it, and a negative one
at -32768, so no bound from 32768 up can. For example, ``D = 40000`` with a
bound of 32767 gives ``e = 32767`` and no flag, although ``D`` is above the
bound, and ``D = -40000`` with the same bound gives ``|e| = 32768`` and a
flag. The saturated ``e`` itself is formed as before and goes to ``can_data``.

Window sums
-----------

The correlation terms of line ``l`` are kept in two words of ``u_corr_ram``,
``corr[2l] = {3'b0, r01[30:0], r00[29:0]}`` and
``corr[2l+1] = {34'b0, r11[29:0]}``, and a window message updates them as::

   r11' = r00
   r00' = r00 + x0^2  - x128^2
   r01' = r01 + x0*x1 - x128*x129

After the window message of sample ``n``, ``r00`` is the sum of ``x(n-k)^2``,
``r11`` the sum of ``x(n-1-k)^2`` and ``r01`` the sum of ``x(n-k)*x(n-1-k)``,
each over ``k = 0`` to 95. The arithmetic is exact and never saturates. These
sums are integrators that never forget a starting value, which is why
initialization clears both top RAMs and why the register port cannot write
them.

The window message of a pass always reaches the sums before the error message
of the same sample, because the error cannot leave the partition before
``Y_READY``, some 40 cycles after the window message.

Solver arithmetic
-----------------

For an error message of line ``l`` with error ``e``, flag, bound and sequence
bit, the solver reads the line's terms and forms::

   d    = 2^(16 + DELTA_CFG[2:0])
   s    = flag ? (e > 0 ? e - bound : e + bound) : 0        (17-bit signed)
   a    = r00 + d
   c    = r11 + d
   b    = r01
   det  = a*c - b*b                                        (62-bit)
   N0   = s*c                                              (48-bit signed)
   N1   = -(s*b)                                           (48-bit signed)
   L    = floor(log2(det))
   Dm   = L >= 15 ? det >> (L-15) : det << (15-L)          (16 bits, MSB set)
   K    = floor(log2(max(|N0|, |N1|)))
   |Nn| = K >= 14 ? |N| >> (K-14) : |N| << (14-K)          (sign kept apart)
   |G|  = floor(|Nn| * 2^15 / Dm)                          (15 quotient bits)
   g    = sign(N) * |G|
   R    = clamp(L - K, 0, 31)

When the flag is clear, ``s = 0`` and the solver sends ``g0 = g1 = 0``,
``R = 0`` with the enable clear. The update message carries the slot, the
sequence bit of the error message, ``enable = flag & ~held``, ``g0``,
``g1``, ``R`` and the next bound from the noise estimator. When the message
is held (`Adaptation hold`_), the gains and ``R`` are sent as zero as well.

The quotient is formed by restoring division, one quotient bit per step. We
chose it over other shift-and-add reciprocal schemes, such as the CORDIC-based
one in Huajun and Jin, "Direct Exponential Function Computer in Neural Network
Application Based on Evolvable Hardware", section "Direct CORDIC in
exponential function", because it gives the exact floor in 15 steps and the
model reproduces it bit for bit.

Why the step has this form
--------------------------

The step of order-2 SM-AP solves the 2x2 system of the two latest regressors,
regularized by ``d``::

   [a b] [G0]   [s]
   [b c] [G1] = [0]     so   G0 = s*c/det,  G1 = -s*b/det

``s = e - bound*sign(e)`` uses exactly the bound the flag was decided on, so
``s`` has the sign of ``e`` and ``|s| < |e|``. The mantissas are scaled so
that ``g_i / 2^R`` is ``2^14 * N_i / det``, and the lane's shift by ``R``
restores the Q2.14 scale of the coefficients. As a check on the scales::

   G ~ (N / 2^(K-14)) * 2^15 / (det / 2^(L-15)) = 2^14 * 2^(L-K) * N/det

and the lane's shift by ``R = L-K`` leaves ``2^14 * N/det``.

det at full width
-----------------

For a strongly correlated reference the two products ``a*c`` and ``b*b`` are
nearly equal. Take a constant reference ``x = A`` on every tap. Then
``r00 = r11 = r01 = r = 96*A^2`` and::

   det = (r + d)^2 - r^2 = d*(2r + d)

At full scale (``A = 2047``, so ``r`` is about ``2^28.6``) and ``d = 2^16``,
both products are about ``2^57.2`` and ``det`` is about ``2^45.6``, so the top
11 bits cancel. If ``a``, ``b`` and ``c`` were normalized to 16-bit mantissas
first, ``det`` would keep only a few meaningful bits, and none at all for a
smaller ``d``. We therefore form ``det`` exactly from 31-bit terms and 62-bit
products, and normalize only the result. An alternating reference
(``x = +-A``) gives ``r01 = -r`` and the same cancellation.

One pair of multipliers serves both edges of a message, ``b*b`` and ``s*b``
on the first and ``a*c`` and ``s*c`` on the second. Each multiplier splits
its second operand (``b`` on the first edge, ``c`` on the second) at bits 11
and 22 into three parts, so it forms three partial products of at most
31 x 11 bits (17 x 11 for ``s``). The product registers hold these six partial products,
206 bits, and the sum stage adds them with shifts of 0, 11 and 22 bits on
its way into ``bb``, ``det``, ``n0_mag`` and ``n1_mag``. For example,
``b = 2^30 - 1`` splits into 2047, 2047 and 255. The split keeps the product
stage short enough for 6.666 ns, and the three-input sums fit their stage
with room to spare. The valid bits and edges of the stage are those of a
single product, so ``det`` and the numerators keep their edges.

Lower bound on the regularization
---------------------------------

With the constant reference both regressors are equal, so every tap moves by
``A * (g0 + g1)``, and::

   g0 + g1 = s*(c - b)/det = s/(2r + d)        g0 = s*(r + d)/det

The useful part of the step, ``g0 + g1``, is ``(r + d)/d`` times smaller than
``g0``. The normalization keeps the larger mantissa at 14 to 15 significant
bits (``|G| >= 2^13``), and each mantissa is truncated to an integer. The sum
of the two mantissas therefore keeps about ``14 - log2((r + d)/d)`` bits. For
it to keep at least one bit at full scale we need ``2^13 * d >= r``, and with
``r <= 96*2048^2 = 3*2^27`` this gives::

   d >= 3*2^27 / 2^13 = 3*2^14 = 49,152

``d`` is a power of two, so ``d = 2^16`` is the smallest regularization at
which a full-scale constant reference still moves the taps, with a third to
spare, and ``2^15`` falls short. For example, with ``A = 2047`` and ``s = 100``
the mantissas are 12,800 and -12,798 at ``d = 2^16``, and every coefficient
grows by 4 (in units of ``2^-14``). At ``2^15`` they would be 12,799 and
-12,799, and no coefficient would move. Truncation is monotone in each
mantissa, so the rounded sum can vanish but never takes the wrong sign.
``DELTA_CFG`` raises ``d`` by up to ``2^7`` where more precision on correlated
references is worth slower adaptation on weak ones. On a white reference of
ordinary level (``r01 ~ 0``) ``d`` is small against ``r00`` and hardly changes
the step.

Range of the step and of R
--------------------------

``[r00 r01; r01 r11]`` is a Gram matrix, so adding ``d`` makes every
eigenvalue of ``[a b; b c]`` at least ``d``. Hence ``det >= d^2 >= 2^32``, and
the real step obeys::

   |G_i| <= sqrt(G0^2 + G1^2) <= |s|/d <= 2^15/2^16 = 0.5

because ``|s| <= |e| <= 2^15``. Three facts follow for every flagged step:

* ``2^K <= max|N| <= det/2 < 2^L``, so ``K <= L-1`` and ``R >= 1``. The clamp
  at 0 never acts, and the rounding constant ``2^(R-1)`` always exists.
* ``L >= 32`` and ``K >= 16`` (``|N0| >= |s|*d``), so both normalizations shift
  right. The left-shift branches only complete the definition.
* ``R <= 29``. Since ``det <= a*c`` and ``max|N| >= |N0| = |s|*c >= c``
  (a flagged step has ``|s| >= 1``), the ratio ``det/max|N|`` is at most
  ``a``, which stays below ``3*2^27 + 2^23 < 2^29`` even at the largest ``d``,
  and ``L - K`` is less than ``log2(det/max|N|) + 1``. The clamp at 31 never
  acts. From ``R = 28`` on ``delta = 0`` anyway, because ``|P| < 2^27``.

The lane's shift stage still has an arm for ``R = 0``, which gives
``delta = P`` as the formula does, so that the lane forms the update for every
5-bit ``R``. The solver never sends an enabled step with ``R = 0``, because
every window message is served and the window sums stay a Gram matrix. The
arm can't be reached from the ports, and we keep it so that the lane does not
depend on the solver's range.

Noise estimator
---------------

Line ``l`` keeps ``noise[l] = {24'b0, bound[15:0], M[23:0]}`` in
``u_noise_ram`` (words 0 to 31). For every error message, flagged or not::

   M_old      = restart[l] ? 0 : M           (restart[l] is cleared as the message starts)
   A          = |e|                          (17-bit)
   M'         = held ? M_old : M_old + (((A << 8) - M_old) >>> k)
   bound_next = CONTROL[0] ? BOUND_FIXED : min(65535, (M' * mult) >> 10)

``held`` is the hold that the message carries, the line's bit ORed with
ADAPT_HOLD_ALL[0] (`Adaptation hold`_). ``k = NOISE_CFG[3:0]``, with 0 taken
as 1, and ``mult = NOISE_CFG[13:8]`` in Q4.2. ``{bound_next, M'}`` is written
back, and ``bound_next`` goes to the partition in the update message. ``M'``
always lies between ``M_old`` and ``A << 8``, so it fits its 24 bits and never
goes negative.

The difference ``(A << 8) - M_old`` takes 26 bits, but its bit 0 never
reaches ``M'``, because ``k`` is at least 1. The estimator registers bits 25
to 1 of it, and its step stage shifts them by ``k`` with a zero in place of
bit 0, which gives the same ``M'`` bit for bit.

The estimator holds ``{line, bound_next, M'}`` until its next result, at least
two cycles later. The write-back waits one cycle when it meets an error
message's read of the RAM, and then writes the held result. Both top RAMs keep
the read enable low during a write, so the macro does not drive the written
word to its output. Every reader registers the word on the edge after its
read, so this is not seen at the ports. It saves the switching of the 64
output bits on every write. At reset
(``k = 4``, ``mult = 1.5``) the mean has a time constant of 16 samples and the
bound is one and a half times the mean of ``|e|``. We first had a multiple of
3.0, which lets the canceller update only on outliers. On the convergence data
below, with NOISE_CFG set to 0x0C04, the model reached only about 6 dB of echo
return loss enhancement.

Convergence
-----------

We run the model on synthetic echo data for lines 0, 9, 18 and 27 with
``python3 -m model.convergence``, which reads ``tests/cases/convergence``. Each
line has a 96-tap echo path with an exponentially decaying random impulse
response, 12.7 to 18.1 dB below the reference. The reference and the far-end
signal are 16-level PAM, with the far end 20 dB and white noise 40 dB below the
echo. The echo return loss enhancement (ERLE) is taken over the last 200 of
2,000 samples of each line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bound
     - Mean ERLE
     - Updates per line
   * - Estimated, NOISE_CFG at reset
     - 29.0 dB
     - 474 to 491 of 2,000
   * - Fixed at zero
     - 19.9 dB
     - 1,961 to 1,991 of 2,000

The set-membership bound saves three quarters of the updates and still
converges further, because updates driven by the far-end signal alone are
skipped. These figures come from the model only. The ``traffic`` testbench run
carries the first 130 samples of the same data on lines 0, 9, 18 and 27 and
checks the RTL bit-exactly against the model. The case generator checks that
these samples are the start of the convergence data, over the length that
the case gives.

Fixed latencies
===============

An input is sampled at edge ``E`` when the top's input register captures it
at ``E``. The RTL meets these values exactly, and the model uses them.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Name
     - Value
     - Meaning
   * - ``REF_TO_PART``
     - 2
     - A reference sampled at ``F`` is in the partition's input register from
       ``F+2`` (top input register, one bus stage, partition input register).
   * - ``PASS_START``
     - ``F+4`` at the earliest
     - First RAM read (``t = 0``) of the pass, and the edge at which it reads
       and clears its slot's update-store entry. ``S = max(F+4, S_prev+32)``.
   * - ``Y_READY``
     - ``S+44``
     - From this edge on the slot's ``y`` is fresh. The RTL may be earlier,
       never later.
   * - ``RX_AT_PART``
     - ``R+2``
     - A received sample sampled at ``R`` is in the partition's input register
       from ``R+2``, and the error former decides on the state at that edge.
   * - ``RX_TO_CAN``
     - 7
     - ``can_valid`` is high in the cycle after edge ``R+6``, so it is sampled
       at ``R+7``.
   * - ``UPD_LAT``
     - 26
     - The update message for the sample received at ``R`` is written into
       the update store at ``R+UPD_LAT``. A pass that reads the store at
       ``R+UPD_LAT+1`` or later sees it, one that reads at ``R+UPD_LAT`` or
       earlier does not.

``UPD_LAT`` is what the top's pipeline needs, with no padding registers, and
must stay within 64. The RTL package ``ec_pkg`` holds it as the constant
``UPD_LAT``, and the model and testbench read it from there. It holds exactly
while the solver takes every error message as it arrives, which the nominal
schedule (8 cycles) always gives. A burst of close messages, or a window
message that has waited 16 cycles (`Solver`_), makes an error message wait in
the queue, and its step then lands later.

A step lands in time when ``R + UPD_LAT < S_next``. At the nominal schedule
``R = F+128`` and ``S_next >= F+260``, so a received sample may come up to
``131 - UPD_LAT`` edges after its nominal edge, 105 edges, and still have its
step applied.

The received-to-cancelled latency is built from fixed stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - ``R``
     - top input register
   * - ``R+1``
     - south bus stage
   * - ``R+2``
     - partition input register
   * - ``R+3``, ``R+4``
     - two error-former stages, the second driving the partition's ``can``
       pins
   * - ``R+5``
     - south bus stage
   * - ``R+6``
     - top output register, seen by the receiver at ``R+7``

This gives 7 cycles against the 10 allowed. The path crosses half the strip
twice, so the two bus stages cannot be removed.

Initialization and resets
=========================

Initialization
--------------

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
Each is released through a two-flop synchronizer (``ec_reset_sync``) in the
top, and the synchronized core reset reaches every partition through two more
register stages, the same for all four, so all partitions leave reset on one
edge.

After the core reset is released, every partition writes zero to all 256 words
of its four banks (256 cycles) and clears its registers: windows, arming,
sequence bits, pointers, ``X129``, ``y``, the update store and the sticky
bits. At the same time the top writes zero to all 64 words of ``u_corr_ram``
and ``u_noise_ram``, clears the restart bits and empties its error queue,
whose read and write pointers both return to entry 0. STATUS.ready
is set when every partition and the top are done. Until then ``ref_valid`` and
``rx_valid`` are ignored and the register port does not acknowledge.

Resets and their minimum length
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 46

   * - Reset
     - Minimum low time
     - 133.33 MHz
     - 150 MHz
     - Effect
   * - ``core_rst_n`` alone
     - 4 ``core_clk`` cycles
     - 30 ns
     - 26.7 ns
     - Every core-domain register returns to its reset value, initialization
       runs again, and samples in flight are lost. The register port keeps
       its state and follows the handshake rules of the interface
       specification.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - 160 ns
     - 160 ns
     - The port side of the handshake returns to idle and ``reg_ack`` falls.
       Traffic and the registers are untouched. The core side finishes or
       abandons its access and is idle within six ``core_clk`` cycles.
   * - both
     - the longer of the two
     - 160 ns
     - 160 ns
     - Both effects, as at power-up.

The clocks must run during a reset, because the release goes through the
synchronizers.

The core reset is asserted asynchronously at the synchronizer and reaches every
partition within the two distribution stages, and the stages delay assertion
and release alike. A 4-cycle pulse therefore holds every partition and the top
in reset for at least 4 cycles, clears every valid bit, state machine and
sticky bit, and leaves data registers without reset harmless because nothing
reads them until new valid data arrives. Every distribution stage also clears at
once from the raw ``core_rst_n``, not only through the stage before it. A
pulse that meets no clock edge, or ``test_mode`` falling while ``core_rst_n``
is low, then leaves no stage holding a 1, so the top and the partitions still
leave reset on one edge. Without this the top could leave reset one cycle
ahead of the partitions and be reset again at the next edge, which is not
seen at the ports. The handshake needs nothing more from
the core reset, because the port side never takes a new request before it has
seen the core's acknowledge return to 0.

The register reset must give the core side time to see the request level fall
and to finish or abandon its access before the port side can accept the next
request, since the address and data hold registers take no reset and the port
side leaves its reset with its copy of the acknowledge at 0. The core side
sees the level low within three of its cycles through ``ec_sync``. On the next
edge it drops its acknowledge, or abandons an access that it has not yet
performed without an acknowledge. A RAM_DATA0 read that still waits for a
solver slot leaves the solver's queue then. A RAM read that the solver has
already started ends within two more cycles and still loads RAM_DATA1 to
RAM_DATA3, and no new access starts before it has ended. The core side is
therefore idle within six of its cycles of the level falling. 160 ns is more
than 21 core cycles at 133.33 MHz and 24 at 150 MHz, so the port side takes
its next request only from an idle core side, and the hold registers never
change under an access.

Protocol errors
===============

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Condition
     - Action
     - Status bit
   * - Reference in a window that already has one, or with a slot the window
       does not expect, or while an accepted reference still waits
     - dropped
     - ``ref_error`` of the partition
   * - Received sample for an armed slot without a fresh ``y``
     - dropped, no ``can``
     - ``rx_error`` of the partition
   * - Step whose sequence bit is not the previous sample's
     - dropped at pass start
     - ``late_step`` of the partition
   * - Error message that arrives while four others still wait after that
       edge's start
     - dropped, no update message
     - ``overrun``
   * - Received sample for a slot that is not armed
     - discarded
     - none
   * - Missing reference
     - its line does not advance
     - none
   * - ``ref_valid`` or ``rx_valid`` before STATUS.ready
     - ignored
     - none

A line whose reference is missing but whose received sample arrives finds
``y`` stale (the previous sample used it), so that sample is dropped with
``rx_error``. Every sticky bit is cleared by writing STATUS_CLEAR.

Clocks and modes
================

``core_clk`` enters at the middle of the south edge and is carried by a trunk
along the strip to the four partition clock pins and the channel registers.
``reg_clk`` serves the register port at the west end and is asynchronous to
``core_clk``. The only crossings are the handshake's request and acknowledge
levels and the reset synchronizers, each through two flops.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 12 12 18

   * - Mode
     - ``core_clk``, standard grade
     - ``core_clk``, fast grade
     - ``reg_clk``
     - ``test_mode``
     - ``scan_en``
     - Purpose
   * - ``func``
     - 7.5 ns
     - 6.666 ns
     - 40 ns
     - 0
     - 0
     - operation
   * - ``shift``
     - 40 ns
     - 40 ns
     - 40 ns
     - 1
     - 1
     - scan load and unload
   * - ``capture``
     - 7.5 ns
     - 6.666 ns
     - 40 ns
     - 1
     - 0
     - at-speed capture

The two grades differ only in the functional core period. Each grade has its
own sign-off configurations (``ec_partition`` and ``gangkhar_ec`` for the
standard grade, ``ec_partition_150`` and ``gangkhar_ec_150`` for the fast
grade), each with its design file, and each passes its period to the
constraints in ``CORE_PERIOD_NS``. The constraints derive from it every figure
that follows the period: the clock, the scan ports' budgets outside shift
(half the period), and the bounds on the register-port crossings and the raw
resets (one functional period). The port budgets of the top stay in
nanoseconds, because the precoders and the receive path keep their own
clock-to-output and wire delays. Synthesis and every layout stage take the
fast grade's period whatever the grade, so one build serves both, and
``make`` takes the judging period from the grade's design file
(``GRADE=fast`` for the fast grade) for sign-off and the own checks.

Timing is closed in every mode at the slow corner (1.08 V, 125 C) with 225 ps
setup and 50 ps hold uncertainty and 5% OCV, and hold also at the fast corner.

From release 1.4 most registers of both levels take their clock through a
clock gate (`Clock gates`_). Each gate is a latch that is transparent while
the clock is low, so the enable is held while the clock is high and the
gated clock cannot glitch. The clock tree is built through the gates. In the
partition the tree builder treats each gate as a sink and builds a tree of
its own below it. At the top every gate is balanced on its own, as described
below. The partition's bank read registers stay ungated, and their skew is
held, because the read leaves them about 1.35 ns of the cycle.

The top's clock tree
--------------------

At the top, ``core_clk`` runs from a root buffer beside its port along two
spines in the south channel, and up a riser in the centre column to a north
root that drives two spines in the north channel. Spine buffers stand every
600 um. The riser runs up the column's west side, between the column's edge
and the RAMs' halos, and its top buffer drives the north root alone. When the
riser ran up the middle with column taps on its top net, the router took that
net round the west end of ``u_corr_ram``, and the whole north spine arrived
0.1 ns later than the tree stage had estimated.

Each partition clock pin has a buffer of its own, fed from the nearest south
spine buffer. The top's registers hang on taps of the nearest spine buffer
(or riser level, split into west and east halves). Each node has one tap for
its ungated registers, one for its clock gates and one for its reset stages,
and each top RAM has a tap of its own. The tree builder makes the leaves below
the taps and a tree below every gate.

The balance then brings every branch to one arrival at the slow corner, with
delay cells at the branch's root. A branch is an ungated tap (the mean
arrival of its registers), a clock gate (the mean of the registers behind
it), a partition pin (its arrival plus the latency in the partition's timing
view) or a RAM. The trees below the gates of one tap range from one leaf to
four levels, so each gate is its own branch, and a delay that every gate of a
tap needs goes ahead of the tap. When the balance weighed a gate tap by all
its registers, its small gates arrived 0.4 ns early and its large ones 0.4 ns
late. The balance estimates the wires with the slow corner's capacitance
(times 1.12) and the vias' resistance from the technology, as the extraction
does. With the platform's lighter figures the north spine was routed up to
0.23 ns later than estimated.

Some clock pins are set apart from the common arrival on purpose:

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - Clock pins
     - Set against
     - Offset
     - Reason
   * - Reset synchronizer and stages (``u_core_reset_sync``,
       ``g_reset[*]``, 12 flops)
     - the common arrival
     - 0.15 ns early
     - They launch the recovery paths into every register of the strip and
       capture only from each other (DR-64).
   * - ``u_noise_ram``
     - mean of ``noise_word``
     - 0.15 ns earlier than on the trial build
     - Its read into ``noise_word`` is its tighter path. Its inputs keep
       over 1.3 ns.
   * - ``u_corr_ram``
     - means of ``u_corr_update.hold_valid`` and of ``corr_word``
     - from 0.38 ns earlier to 0.11 ns later than on the trial build, aimed
       at the middle
     - A later clock takes slack from its read, an earlier one from its
       inputs, and either keeps +0.25 ns inside the window (DR-65).

The trial build is release 1.6's RTL laid out for 6.666 ns. On it, with the
same wire figures at the tree stage, ``u_corr_ram``'s clock came 0.038 ns
before the mean of ``hold_valid`` and 0.029 ns before that of ``corr_word``,
and ``u_noise_ram``'s 0.095 ns before that of ``noise_word``. The tree stage
stops if ``u_corr_ram``'s clock falls outside its window against either
register.

The top's ``core_clk`` registers, reset stages included, must arrive within
0.5 ns of each other at the slow corner, as ``make top-clock-report`` gives
them (``insertion: slow core_clk all registers``).

Test
====

The design is full scan. There are 20 chains, each of one clock domain and at
most 1,600 flops:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Contents
   * - ``4p+c`` (0 to 15)
     - chain ``c`` (0 to 3) of ``u_part<p>``
   * - 16 to 18
     - top registers on ``core_clk``
   * - 19
     - top registers on ``reg_clk``

Scan is inserted after synthesis. In the RTL a partition's ``scan_out`` is tied
to 0, and the top ties ``scan_out[19:16]`` to 0 until insertion. In test modes
``test_mode`` holds the synchronized resets inactive, so the scan chains alone
set the state, and every clock gate takes ``scan_en`` on its test enable so
that shift reaches every flop. The SRAMs are not scanned. Their BIST pins are
tied off, and ``A_DLY`` and ``B_DLY`` are tied high in the wrappers.

This holds for the gates that synthesis places as well as for the RTL's own.
Synthesis ties the test enables of its gates low, the scan stage moves each
one to ``scan_en``, and the top's scan stage stops if any gate's test enable
is elsewhere. With ``scan_en`` high in shift every gate passes the clock and
every register shifts. In capture ``scan_en`` is low and each gate follows
its functional enable, which the loaded chains and the inputs set, so the
gates and their enables are tested like the rest of the logic.

Spare cells
===========

From release 1.2 both levels hold spare cells, so that a fix after tape-out
can be made in metal alone. A spare does nothing until an ECO reconnects it.
Every spare's name starts with ``spare_``, and the hand-off lists each one
with its type, place and state (free, used or tie). Release 1.3 uses one
flop and 20 gates of the top's (`Changes after the freeze`_).

Spare gates come in groups of seven drive-1 cells: a two-input NAND and NOR
(``sg13g2_nand2_1``, ``sg13g2_nor2_1``), two inverters (``sg13g2_inv_1``), an
AND-OR-invert (``sg13g2_a21oi_1``), a 2:1 mux (``sg13g2_mux2_1``) and a buffer
(``sg13g2_buf_1``). They go in after global placement and its repair, on a
regular pitch over the standard-cell area and beside the registers of the
control logic, found by module name, and the detailed placement then
legalizes them. Every input is tied low and every output is left open. A
group has 13 inputs and a tie cell may drive 8, so each group has two
``sg13g2_tielo`` cells. The tie nets and the spares are dont_touch, so no
repair splits, sizes or removes them, and every stage from placement on
stops if a spare has gone, moved, changed size or lost its tie.

From release 1.7 each of the top's groups also holds two antenna diodes
(``sg13g2_antennanp``), placed with the group and with their pin left open.
A net that an edit routes again can break the antenna rule, and the router
would cure that with a diode of its own, which is a new cell and so no
metal-only change. The edit stage therefore routes without that cure and
wires the nearest spare diode onto each net that breaks the rule (`Changes
after the freeze`_). A group's cells, diodes included, stand within 30 um of
the group's point. Every stage from placement on also stops if a spare
diode's pin has joined a net. The partition's spares are capped by its
utilization and hold no diodes. Its trial edits have routed without an
antenna violation.

Spare flops are the design's own flop (``sg13g2_dfrbpq_1``), added before
the scan stage, so that they are swapped to ``sg13g2_sdfrbpq_1``, stitched
into a chain and checked like every other flop, and full scan holds. Their
clock pin is on ``core_clk`` with the ungated registers and their data input
is tied low. Flops rather than latches or gates alone were kept because none
failed a check: sign-off's equivalence, RTL, structure and crossings checks
and the project's equivalence, floorplan and scan checks passed on the placed
levels with spares, and sign-off compares only the design's own registers.

A fix that uses a spare flop often needs one more register on the same
clock and reset, so from release 1.4 each spare flop sits on a clock leaf and
a reset net that both have room for one more load under the kit's fanout
limit of 8. The clock tree stage sees to this before its timing repair:

* A flop must be on a leaf of the ungated ``core_clk`` tree, driven by a tree
  buffer, with at most 7 sinks. The tree builder fills leaves to 8, so a flop
  on a full leaf is moved to the nearest ungated leaf that has at most 6
  sinks. The flop itself stays on its fixed site.
* The flop's reset leaves its tie for the nearest net of the synchronized
  reset that drives reset pins of functional registers and has at most 6
  loads. In the partition that is the buffered ``core_rst_n`` tree, which the
  top already synchronizes. At the top it is the tree of ``rst_n``, after the
  top's own reset stage and the OR with ``test_mode``. The top's raw
  ``core_rst_n`` is never used, because it reaches only the reset
  synchronizers and stage flops and ``test_mode`` does not hold it off in
  capture.

The tie-high cell stays in place with an open output, so the spare counts
and types are release 1.2's. Repair may later buffer a long reset net, and
the flop then sits on a new net of the same tree. Every later stage and the
hand-off check stop if a spare flop's clock or reset net has more than 7
loads. Near the ends of the top's channels the nearest ``rst_n`` net can be
a millimetre or more away, so those reset nets are long and repair buffers
them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``ec_partition``
     - ``gangkhar_ec``
   * - Gate groups
     - 12 (84 gates): 8 on a grid of 397.56 x 113.4 um over the lane
       channel, and one beside each of ``u_pass_control``,
       ``u_update_store``, ``u_error_former`` and ``u_status``
     - 35 (245 gates): 9 along each channel at 800 um, 12 on a grid of
       300 x 150 um over the centre column, and one beside each of
       ``u_reg_port``, ``u_reg_core``, ``u_regfile``, ``u_solver.u_queue``
       and ``u_solver.u_init``
   * - Flops
     - 4, one in each column of the grid
     - 16, five along each channel at 1,300 um and six in the centre column
   * - Antenna diodes
     - none
     - 70 ``sg13g2_antennanp``, two in each group, pin open (from release
       1.7)
   * - Tie cells
     - 24 ``sg13g2_tielo`` for the gates, and one ``sg13g2_tielo`` and one
       ``sg13g2_tiehi`` for each flop (the flop's low net also takes the
       nearest group's spare inputs up to 8, and the tie-high's output is
       open)
     - 70 ``sg13g2_tielo`` for the gates, and one ``sg13g2_tielo`` and one
       ``sg13g2_tiehi`` (output open) for each flop
   * - Area with ties
     - 1,175.7 um2
     - 4,233.0 um2 (3,851.9 um2 before the diodes)

The partition's spares are capped by its utilization. Its outline is locked,
and the routed partition stood at 52.6% of the 53% target before spares. The
cap of about 1,200 um2 leaves room for the spread that routed repair shows
between rebuilds. That room came from the clock tree: an early bank clock
moved onto an upper net of the tree whose driver the tree builder had sized
for a single buffer, and the long wire to the bank slowed every register
below that net by up to 0.8 ns. The tree stage now resizes that driver, so
the flops' clock arrivals at the slow corner spread over 1.02 to 1.17 ns in
place of 1.22 to 1.72 ns, and the hold repair needs far fewer buffers.

Spare outputs are constant by design, since every input is tied. Sign-off's
structure check does not report them as constant outputs, and it refuses an
entry that matches no finding, so the configurations list none.

Floorplan
=========

Partition
---------

The partition is 2.5:1 with its long edges north and south. Utilization is
the standard-cell area (fill and decap excluded) over the core area less the
macro footprints, on the final layout, and it must not exceed 53%. The macros
take over a third of the core, so the sign-off figure ``utilisation_pct``,
which counts them, says little about how crowded the logic is. On the frozen
layout it reads about 70% where ours reads 52.4%. The floorplan check prints
both and holds ours to 53%.

The RTL is frozen at three lanes, from the first full pass to sign-off of
both levels (run 015 in the run records). A later change to the RTL needs a
reason from a report, a review finding or a failing test, and a run record.
The outline stays as it is. Because every level rebuilds from the committed
files in a few minutes, such a change before release is made in the RTL
itself, and every level that it touches is rebuilt and signed off again.
After release a change is made as an ECO or as a rebuild, by the rule in
`Changes after the freeze`_, which also lists both kinds.

The outline was fixed at RTL freeze from the routed cell area. We solve for a
2.5:1 core that holds that area at 53% beside the four banks (4 x 702.83 x
136.97 = 385,067 um2), then round the width up to whole 0.48 um sites and the
height up to whole 3.78 um rows. The first step used the area routed in the
outline that had been estimated for four lanes (1,694.88 x 676.62 um). The
smaller core needed more repair, so we repeated the step once from its own
routed area:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - First step
     - Second step
   * - Routed cell area
     - 330,087 um2
     - 331,787 um2
   * - Core at 53%
     - 330,087 / 0.53 + 385,067 = 1,007,871 um2
     - 331,787 / 0.53 + 385,067 = 1,011,079 um2
   * - Core at 2.5:1
     - 1,587.35 x 634.94 um
     - 1,589.87 x 635.95 um
   * - Rounded up
     - 3,307 sites by 168 rows, 1,587.36 x 635.04 um
     - 3,313 sites by 169 rows, 1,590.24 x 638.82 um
   * - Routed utilization
     - 53.3%, over the target
     - 52.4%

The second outline is the frozen one. Its core is 2.49:1 and its outline,
with the margins, 2.475:1, because the height rounds up by most of a row and
the margins add more to the height in proportion. The floorplan check holds
the core to 2.5:1 within 2%. At 168 rows the same area needs 3,317 sites
to reach exactly 53.0%, which leaves the repair nothing to vary by, so we keep
the extra row.

The history banks sit at the north-west and north-east corners in R0, with
their pins facing south. The coefficient banks sit at the south-west and
south-east corners in MX, with their pins facing north. This leaves two
channels:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Channel
     - Size
     - Contents
   * - East-west
     - 638.82 - 2 x 136.97 = 365 um high
     - lanes 0 and 1 under the western banks, lane 2 under the eastern ones,
       then pass control, adder tree, error former and update store
   * - Centre, north-south
     - 1,590.24 - 2 x 702.83 = 185 um wide
     - the ports, the history window and lane cells

Every lane sits under its own data pins. Bits 15:0 lie in the west half of a
bank in both orientations, so lane 2 is next to the centre channel, and the
east end of the lane channel, under bits 31:16 of ``u_hist1`` and ``u_coef1``,
holds no lane.

The banks' 10 um pin strips leave the lane channel 345 um of free rows.
Pass control, adder tree, error former and update store take 74,600 um2, which
is 65% of the centre channel, but the placer puts most of them east of it, at
the end of the lane channel that holds no lane. On the frozen layout only
10,000 um2 of them stay in the centre channel.

North pins sit at the north end of the centre channel and south pins at its
south end. Only Metal5 is free above the SRAMs and it runs horizontally, so no
signal crosses a macro row vertically, and all north-south traffic uses the
centre channel. A routing-only strip is kept along every pin edge.

Strip
-----

``u_part0`` and ``u_part1``, the centre column, then ``u_part2`` and
``u_part3`` are placed in a row, all R0, between a north and a south channel
that run the whole strip and carry the top's buses and pipeline registers. A
partition's outline is its core, rounded to whole sites and rows, plus margins
of whole sites and rows, so abutting partitions stay on the top's tracks. The
channels are whole numbers of 3.78 um rows, which puts the partitions' south
edges on a row boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Derivation
     - Size
   * - Partition outline
     - (1,590.24 + 2 x 4.8) x (638.82 + 2 x 3.78) um
     - 1,599.84 x 646.38 um
   * - North channel
     - 32 rows
     - 120.96 um
   * - South channel
     - 16 rows
     - 60.48 um
   * - Centre column
     -
     - 1,200 um
   * - Strip length
     - 4 x 1,599.84 + 1,200 um
     - 7,599.36 um
   * - Strip height
     - 646.38 + 120.96 + 60.48 um
     - 827.82 um
   * - Far partition pins to centre
     - 1.5 x 1,599.84 + 600 um
     - about 3.0 mm
   * - Near partition pins to centre
     - 1,599.84 / 2 + 600 um
     - about 1.4 mm

The centre column holds ``u_corr_ram`` (784.48 x 64.36 um) against the north
channel in R0 and ``u_noise_ram`` against the south channel in MX, so that both
pin edges face the solver, noise estimators and registers between them. The
column has no rows across the band of each RAM and its halo, because the
slivers beside a RAM are too narrow for the straps of both supplies.

The first floorplan had 60 um channels and an 840 um column, and the trial
global route of that strip overflowed by up to 228% in the north channel at
``u_part1``'s north pins. The channel and column trials are recorded with the
runs (top global route, north channel and centre column). The new sizes come
from the bus count and from the top's cell area.

The north channel carries every partition's own reference (16 signals),
window (52), update (59) and status (5) buses, 132 signals in all. Between
``u_part1``'s pins and the centre column it carries those of both western
partitions, 264 signals, and as many on the east side. Horizontal tracks are
Metal3 and Metal5 on the floorplan's own tracks at a 0.42 um pitch, 4.8 a
micron for the pair. The Metal5
straps take 2 x 2 um in every 30.24 um and the cells keep about 30% of Metal3
for their pins, which leaves about 3.7 tracks a micron. In 16 rows (60.48 um)
that is about 225 tracks for 264 signals. In 32 rows there are about 450.
The register port's 43 signals run from the west end to the centre column in
the north channel too, so beside ``u_part1`` it carries 307 signals, 68% of
its tracks, and the pins' own turns fit. The south channel carries ``rx`` (18)
and ``can`` (38) per partition, 112 signals beside ``u_part1``, and the test
and reset pins of the west end (the scan ends of ``u_part2``, ``u_part3`` and
the top's chains, ``test_mode``, ``scan_en`` and the resets, about 28), 140
signals in 16 rows, or 62% of its 225 tracks.

The top's own cells take about 0.37 mm2 placed and 0.43 mm2 after the tree and
repair. With the four-lane partition, between the two RAM bands
(684.18 - 2 x (64.36 + 2 x 8) = 523 um) an 840 um column had 0.44 mm2, so the
placer put solver logic above ``u_corr_ram`` and its nets crossed the RAM on
TopMetal1. At 1,200 um the same band had 0.63 mm2 and was about 68% full. With
the frozen partition and 12 um RAM halos the band is
646.38 - 2 x (64.36 + 2 x 12) = 470 um high (0.56 mm2), and the routed top
places 0.28 mm2 of its cells there and the rest along the channels, and each RAM keeps
(1,200 - 784.48) / 2 = 208 um free at either side for the signals that pass
its row.

Partition port budgets
----------------------

Every partition input goes straight into a register at the pin, and every
output comes straight from a register, so the top owns the wire across the
strip. The partition's own constraints use these budgets on ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Input delay
     - 4.0 ns max, 0.0 ns min
   * - Output delay
     - 4.0 ns max, 0.0 ns min
   * - Driver and load
     - ``sg13g2_buf_4``, 20 fF
   * - ``status_clear``, ``test_mode``, ``scan_en``
     - as the other inputs
   * - ``scan_in``, ``scan_out``
     - 20 ns in ``shift`` only (40 ns period)

The partition keeps 7.5 - 4.0 - 0.225 = 3.275 ns for its own pin-to-register
and register-to-pin paths, which need well under 1 ns. The top's side of a bus
stage is a register's clock-to-output plus up to about 3.2 mm of buffered wire.
From the slow Liberty tables and the kit's layer resistance and capacitance,
we estimate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the path (slow corner)
     - Estimate
   * - Scan flop clock-to-output (``sg13g2_sdfrbpq_1``)
     - 0.5 ns
   * - One ``sg13g2_buf_4`` and 0.5 mm of Metal4 or Metal5
     - 0.3 ns
   * - 3.2 mm of buffered wire
     - 1.9 ns
   * - Top side of the longest stage
     - 2.4 ns

That fits in the 4.0 ns with 1.6 ns to spare, and even within 3.275 ns, so
either split of the period leaves margin on both sides. The flat timing run
across both levels checks the real sum, including the clock skew between a
top bus register and a partition port register.

The top's side of a stage is wire and a clock-to-output, so it does not
shrink with the period, and the budgets stay in nanoseconds at the fast
grade. At 6.666 ns the partition keeps 6.666 - 4.0 - 0.225 = 2.441 ns for a
data pin's path, still well over the 1 ns that it needs, and the top's 2.4 ns
still fits in the 4.0 ns.

The reset input is the tightest. ``core_rst_n`` comes from the top's last
reset stage (``ec_reset_stage``) and reaches 1,064 reset pins in the
partition through a buffer tree. Its budget stays 4.0 ns at both grades,
because the top's side is not fixed. It measured 3.08 ns from the
partition's mean clock arrival on release 1.6, and the reset stages are
ungated ``core_clk`` flops, which sit among the early branches of the top's
tree. Balancing that tree delays early branches, so the reset can launch up
to about 0.4 ns later, which would leave almost nothing of a 3.5 ns budget.
At 6.666 ns the partition keeps 6.666 - 4.0 - 0.225 = 2.441 ns for its reset
tree. Release 1.6's tree, built for 7.5 ns, took about 2.6 ns and missed
recovery by 0.133 ns at 6.666 ns, while the same RTL built for 6.666 ns
meets it by 0.398 ns (run 026). The partition's repair keeps only 0.15 ns of
recovery margin, so the flat run checks the real path: its reset class must
keep 0.25 ns or more at 6.666 ns (``make timing-classes GRADE=fast``).

The top's ports have their own budgets, given in the interface specification.

Power
=====

Power is sign-off's figure at the typical corner in ``func`` mode, from two
runs of the testbench on the final netlists: the virus (``+test=virus``) and
``traffic``. Each is counted over a window of steady operation, in which
every tap, update term and window term of every line holds data. Run 024
measured release 1.3 and release 1.4 on their own layouts over the same
windows, and the power targets are judged against release 1.3's figures.
Release 1.5 kept release 1.4's layouts. Run 025 measured release 1.6, whose
partition is rebuilt, over the same windows.

Workloads and power windows
---------------------------

Both cases start from reset with an empty reference history. Tap ``k`` of a
line holds data only from the line's sample ``k`` on (counting from 0), and
lane ``l`` holds taps ``32l`` to ``32l+31``. Runs 022 and 023 measured a
24-frame virus and a 48-frame traffic run, so lanes 1 and 2 multiplied zeros
in the virus, lane 2 never carried data in traffic, and the solver's window
and update terms saw the same short history. Both cases now run 130
frames of one sample a line, 98 of fill and 32 of steady operation.

The fill is set by the last terms to receive data. The filter of the pass
for sample ``n`` uses ``x(n-k)`` for ``k`` = 0 to 95, and the update applied
in that pass uses ``x(n-1-k)`` and ``x(n-2-k)``. The first pass with no zero
operand is therefore sample 97, the 98th (``TAPS + 2``, as the ``impulse``
case counts). The window's leaving terms at the top, ``x(n-96)`` and
``x(n-97)``, are also live from sample 97. The solver's work on sample 96,
whose leaving term ``x(-1)`` is zero, lasts until about edge 192 of frame 97,
because line 31's received sample comes 376 edges after its frame starts,
reaches the solver 8 edges later and takes up to 64 edges of update latency.
Frame 98 is the first frame in which no unit carries a zero from the fill,
and frames 98 to 129 give 32 steady samples a line. At the window's end the
received samples of lines 16 to 31 of frame 129 and their solves are still
in flight, so every unit works at its full rate up to the last edge.

Sign-off counts power from ``[power] from_ns`` to ``to_ns``. Replay edge 0,
the first edge of the case after power-on, reset and initialization, is at
2,673.75 ns in the main testbench, on the RTL of releases 1.3, 1.4 and 1.6.
Each window boundary sits a quarter period (1.875 ns) before its rising edge,
so a window holds exactly 8,192 rising edges, and sign-off reports
``workload_ns`` = 61,440 for every windowed run. A boundary at replay edge
``e`` is at ``2673.75 + 7.5 * e - 1.875`` ns.

At the fast grade the windows hold the same replay edges. Edge 0 is at
2,429.757 ns, 364.5 core periods from the start against 356.5 at 7.5 ns,
because the testbench's initialization poll runs on the 40 ns register
clock. A boundary at edge ``e`` is then at
``2429.757 + 6.666 * e - 1.6665`` ns, so ``workload_ns`` is 54,607.872. The
activity bench finds edge 0 on the RTL at each grade, and ``make
register-classes`` (``GRADE=fast`` for the fast grade) holds each
configuration's window to it.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 20 20 12

   * - Workload
     - Frames start at
     - Window, replay edges
     - Window at 7.5 ns, ns
     - Window at 6.666 ns, ns
     - Configurations
   * - Virus
     - edge 512, after two register writes
     - 25,600 to 33,792
     - 194,671.875 to 256,111.875
     - 173,077.6905 to 227,685.5625
     - release
   * - Traffic
     - edge 0
     - 25,088 to 33,280
     - 190,831.875 to 252,271.875
     - 169,664.6985 to 224,272.5705
     - traffic

Each workload has its own window in its own configurations, because the two
cases' frames start at different edges (DR-50). The partition's figure comes
from the same bench run as the top's, so one window serves both levels.

The virus keeps its definition, in which every line updates every sample
(bound fixed at zero) with full-scale random reference and echo. Traffic
keeps its echo lines and level, and its lines 0, 9, 18 and 27 carry the start
of the convergence data (`Convergence`_). ``make cases-check`` writes both
cases again from the generator and compares them with the committed files,
as it does for the other cases (DR-49). The main testbench's runs together take
3.51 s of CPU time on the top's RTL and 3.38 s on the partition's, against
sign-off's 40 s, and at most 7.8 s on the top's netlists and 31.2 s on the
partition's (run 024).

The virus as the worst case
---------------------------

The supply grid is designed and judged on the virus, so it must remain the
main testbench's worst case. At each level the virus window's standard-cell
and total power must be at or above those of every other main-bench run that
carries samples, each measured by sign-off on the release's final netlists.
Every run carries samples. Each other run is measured over the last 8,192
edges of its longest stretch of sample flow, where its history is fullest,
or over the whole stretch where that is shorter (``protocol``, ``deadline``
and the core resets). ``make power-compare`` makes these runs and their
table, and ``make power-compare-fails`` shows the comparison failing on a
virus measured over an idle stretch before its replay. If another run beats
the virus, the virus's data must be changed and the comparison repeated.

The virus is the worst case at both levels on release 1.6 (run 025), as it
was on release 1.4 (run 024). The closest run is ``regport``, whose traffic
in its last 8,192 edges gives 22.834 mW of standard cells and 45.056 mW in
all in the partition, against the virus's 23.262 and 46.583 mW, and 13.563
and 198.234 mW at the top, against 13.758 and 204.618 mW. ``correlated``
follows with 20.529 and 42.213 mW in the partition.

Where the power goes
--------------------

.. list-table:: Power over the steady windows at the typical corner, in mW (runs 024 and 025)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Level and workload
     - Release
     - Standard cells
     - SRAMs
     - Strip
   * - Partition, virus
     - 1.3
     - 30.725
     - 23.338
     -
   * -
     - 1.4
     - 24.618
     - 23.324
     -
   * -
     - 1.6
     - 23.262
     - 23.321
     -
   * - Partition, traffic
     - 1.3
     - 25.308
     - 14.786
     -
   * -
     - 1.4
     - 19.170
     - 14.772
     -
   * -
     - 1.6
     - 18.754
     - 14.769
     -
   * - Top, virus
     - 1.3
     - 38.396
     - 4.722
     - 259.371
   * -
     - 1.4
     - 14.084
     - 4.527
     - 210.380
   * -
     - 1.6
     - 13.758
     - 4.527
     - 204.618
   * - Top, traffic
     - 1.3
     - 37.156
     - 4.727
     - 202.260
   * -
     - 1.4
     - 13.443
     - 4.536
     - 153.745
   * -
     - 1.6
     - 13.112
     - 4.536
     - 151.743

Standard-cell power is sign-off's ``power_mw`` less its ``macro_power_mw``.
At the top the SRAM column holds the two RAMs alone. The strip is the top's
own power plus four partitions, each at its own figure for the same workload.
In the virus run sign-off takes each partition from the partition's own
run. The traffic run gives it each partition's figure as a fixed number
(``power.macro_mw``), so sign-off marks that run's top power and drop as
estimates. Release 1.5's figures are release 1.4's, on the same layouts.

The banks take 23.3 of a partition's 46.6 mW in release 1.6's virus. Port A
reads on every cycle of a pass and port B writes only the taps that update,
so that share is set by the function, and no release adds or moves a bank
access.

The three lanes took 18.6 mW in releases 1.3 and 1.4, 60% of release 1.3's
standard-cell power. Most of their registers load on every edge of a pass,
but the step registers and neighbour samples load once per pass and sat
behind the update gate, which is open on every virus edge, and each lane
kept copies of pass control's tags. Release 1.6 gives those registers gates
of their own and drives the lanes from pass control's tags (`Lanes`_), and
the lanes take 17.4 mW, so the lanes' clock gates now save power as well
(`Expected saving`_). The rest of the partition falls from 12.1 mW in
release 1.3 to 6.0 mW in release 1.4 and 5.9 mW in release 1.6. At the top
the solver falls from 20.5 to 7.8 mW and the bus pipelines from 10.2 to
2.3 mW in release 1.4. The top's RTL is unchanged in release 1.6, and its
standard cells fall by a further 0.326 mW, almost all of it in the clock
tree, which was built again against the new partition's views.

.. list-table:: Standard-cell power by unit in the virus window, in mW (runs 024 and 025)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Release 1.3
     - Release 1.4
     - Release 1.6
   * - Partition: lanes 0 to 2
     - 18.627
     - 18.652
     - 17.403
   * - Partition: update store
     - 3.123
     - 0.385
     - 0.369
   * - Partition: history
     - 2.307
     - 1.890
     - 1.977
   * - Partition: pass control
     - 2.150
     - 1.252
     - 1.281
   * - Partition: error former
     - 1.958
     - 0.281
     - 0.299
   * - Partition: lane sum
     - 1.056
     - 0.344
     - 0.332
   * - Partition: clock distribution
     - 1.200
     - 1.509
     - 1.295
   * - Partition: other units
     - 0.305
     - 0.306
     - 0.306
   * - Partition, all standard cells
     - 30.725
     - 24.618
     - 23.262
   * - Top: solver
     - 20.491
     - 7.788
     - 7.840
   * - Top: bus pipelines
     - 10.235
     - 2.317
     - 2.233
   * - Top: noise estimators
     - 1.920
     - 0.457
     - 0.465
   * - Top: register core and file
     - 1.070
     - 0.150
     - 0.144
   * - Top: clock distribution
     - 3.982
     - 2.972
     - 2.646
   * - Top: other units
     - 0.698
     - 0.400
     - 0.430
   * - Top, all standard cells
     - 38.396
     - 14.084
     - 13.758

Each lane takes 6.16 to 6.29 mW in the virus and 4.47 to 4.54 mW in traffic
in releases 1.3 and 1.4, and 5.76 to 5.88 mW and 4.32 to 4.43 mW in release
1.6. The windows changed the figures of releases 1.3 and 1.4 as the table
below shows.
Release 1.3's traffic strip is the figure as corrected in run 022, with each
partition at its own traffic power.

.. list-table:: Before and after the windows, in mW
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 1.3, old cases (run 022)
     - 1.4, old cases (run 023)
     - Change
     - 1.3, windows (run 024)
     - 1.4, windows (run 024)
     - Change
   * - Partition standard cells, virus
     - 19.978
     - 13.559
     - -32.1%
     - 30.725
     - 24.618
     - -19.9%
   * - Partition standard cells, traffic
     - 18.045
     - 11.513
     - -36.2%
     - 25.308
     - 19.170
     - -24.3%
   * - Top standard cells, virus
     - 37.003
     - 12.235
     - -66.9%
     - 38.396
     - 14.084
     - -63.3%
   * - Top standard cells, traffic
     - 35.607
     - 11.068
     - -68.9%
     - 37.156
     - 13.443
     - -63.8%
   * - Strip, virus
     - 185.041
     - 134.450
     - -27.3%
     - 259.371
     - 210.380
     - -18.9%
   * - Strip, traffic
     - 143.599
     - 92.806
     - -35.4%
     - 202.260
     - 153.745
     - -24.0%

The saving in mW hardly moved (6.4 to 6.1 mW in a partition's virus, 24.8 to
24.3 mW at the top). Release 1.3's partition standard-cell figure grew by
10.7 mW on the windows, 9.6 mW of it in the lanes, which now multiply live
data in all three, so the same saving is a smaller share.

A scan flop's clock pin draws the same energy on every edge, whether the
register loads or not, and most registers hold their value on most edges.
That is the power that the clock gates of releases 1.4 and 1.6 recover.

Register load classes
---------------------

Each register is classed by how often it takes a new value, as read from its
load condition in the RTL. The counts are bits of the synthesized netlists,
as ``make register-classes`` gives them for release 1.6.

.. list-table:: Register bits by class, release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Partition bits
     - Top bits
   * - Every edge of a pass
     - 1,326 (471 behind the lanes' update gates)
     - 213
   * - Both edges of a two-edge stage
     - 0
     - 564
   * - Once per slot pass
     - 623 (183 behind gates of their own)
     - 0
   * - Once per message
     - 737
     - 2,462
   * - On register writes
     - 4
     - 221
   * - Constant, test or initialization
     - 10
     - 30
   * - All
     - 2,700
     - 3,490

Releases 1.3 to 1.5 had 2,755 partition bits, 1,381 of them in the
every-edge class. Release 1.6 takes 60 of them out of the lanes (the copies
of pass control's tags and the registered write enable), and pass control
keeps five bits of its update tag (``tag_apply[8:4]``) that synthesis used
to remove as unused. In those releases the 183 once-per-pass bits sat
behind the lanes' update gates. Release 1.3's top had one message bit fewer
(``u_solver.u_noise.difference[0]``, which its synthesis removed as unused).
Release 1.7 synthesizes both levels for 6.666 ns. The determinant's
three-way product split adds 48 bits to the two-edge class of the top, which
then has 612. The noise estimator's difference keeps bits 25 to 1 in the
RTL (`Noise estimator`_), so the top has 3,537 bits whatever the synthesis
period. The partition keeps its 2,700 bits.

A register that loads on every edge in the RTL but holds data only under its
valid bits is classed by those bits. There are 48 such bits in the partition
(the ``ref``, ``rx`` and ``upd`` input registers), and at the top they are
most of the solver's stages and the bus registers. These are the stages that
take RTL gates below.

In the partition a per-pass or per-message register loads on about one edge
in 32 and a per-slot entry on one in 256. At the top a per-message stage
loads on one edge in 8 and a two-edge stage on two in 8. These shares are the
duty ``d`` of their gates below.

``make register-classes`` holds the activity of every register with a load
enable to its class's rate, at both levels and in both workloads, over the
8,192 edges of each power window (DR-51). A register may change at most
``ceil(edges / period) + 1`` times, and set-and-clear flags and per-slot
entries are held to their own period. The check takes the activity from a
replay of the same case as sign-off, and it fails unless the dumped window and every
configuration's ``from_ns`` and ``to_ns`` agree with replay edge 0 to within
1 fs. On releases 1.3 and 1.4 (run 024) and on release 1.6 (run 025), in
both workloads, no register loaded more often than its class allows. In the
window, lanes 1 and 2 of every partition change within about 5% as many
register bits as lane 0.
The activity bench's default window, samples 2 to 18, gave them about 2% of
lane 0's, so the earlier check (run 022) said nothing about those lanes. No
register write falls in either window, so the register-write class is only
seen to hold still, and the error queue never loads in either window.

Cost of a clock gate
--------------------

The energies come from the kit's typical Liberty at a clock slew of
0.0966 ns. A register's share of its leaf buffer is measured, as run 022's
power of the tree cells that drive sinks over the number of sinks.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Energy per edge
     - Partition
     - Top
   * - Scan flop clock pin (``sg13g2_sdfrbpq_1``), on every edge
     - 0.0214 pJ
     - 0.0214 pJ
   * - A register's share of its leaf buffer
     - 0.0086 pJ
     - 0.0136 pJ
   * - Saved per bit on each edge that its gate holds off (``e_bit``)
     - 0.030 pJ
     - 0.035 pJ
   * - Clock gate (``sg13g2_slgcp_1``) clock pin and its load on the leaf,
       on every edge (``e_gate``)
     - 0.0217 pJ
     - 0.0217 pJ
   * - Clock gate output, on each enabled edge only (``e_gclk``)
     - 0.0147 pJ
     - 0.0147 pJ

At 133.33 MHz one pJ an edge is 133.3 uW, so a bit whose gate never opens
saves 4.0 uW in the partition and 4.7 uW at the top. A gate of ``N`` bits
that is open on a share ``d`` of the edges pays for itself when::

   N * (1 - d) * e_bit >= e_gate + d * e_gclk

For a partition group at ``d = 1/4`` this needs
``N >= (0.0217 + 0.0037) / (0.75 * 0.030) = 1.13``, so two bits. One bit is
enough up to ``d = 1/8``, and two bits at ``d = 1/2``. Every class above has
``d`` of 1/4 or less, so the minimum group width of 4 bits that synthesis
uses leaves a factor of two in hand. Smaller sets stay ungated.

Expected saving
---------------

Before the work, release 1.4's saving was estimated on the cases of that time
(run 022). Gating the per-pass, per-message, two-edge and register-write
classes, with the bits already behind the lanes' gates left out, was
expected to give the following:

.. list-table:: Release 1.4's estimate, on the old cases (run 022)
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Saving
     - Virus
     - Traffic
   * - Partition, standard cells
     - about 4.4 mW
     - 20.0 to about 15.6 mW (22%)
     - 18.0 to about 13.6 mW (25%)
   * - Top, standard cells
     - about 12.8 mW
     - 37.0 to about 24.2 mW (35%)
     - 35.6 to about 22.8 mW (36%)
   * - Strip
     - about 30.5 mW
     - 185.0 to about 154 mW
     - 143.6 to about 113 mW

The saving in mW is the same in both workloads, because passes and messages
come at the schedule's rate whatever the data. The estimate left out two
effects that add to it: registers that used to follow their inputs between
messages stop toggling once gated, and synthesis removes the hold
multiplexers of the partition's gated registers. Measured over the steady
windows, release 1.4 saves 6.1 mW in a partition and 24.3 mW (virus) and
23.7 mW (traffic) at the top, more than estimated. The estimate's base was
too low, however, because the old cases left lanes 1 and 2 without data, and
release 1.4's partition virus saving came to 19.9%, short of the 20% target.

Release 1.6 took the rest from the lanes. Its two changes were estimated
from the energies above on release 1.4's layout, with the lane's registers
split by group over the virus window (``make lane-power``). The step
registers and neighbour samples, 61 bits a lane, go behind three gates a
lane that are open on one edge in 32 (``d = 1/32``), which saves
``61 * (31/32) * 0.030 pJ`` an edge less the three gates, about 0.23 mW a
lane. Removing the 20 tag copies that each lane's netlist held saves
``20 * 0.030 pJ`` an edge, 0.08 mW a lane. The measured figures are the
groups' registers with their share of the clock, before and after, over the
same window:

.. list-table:: Release 1.6's changes, three lanes, virus window, in mW (run 025)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Change
     - Estimate
     - Release 1.4
     - Release 1.6
     - Saving
   * - Own gates for ``g0``, ``g1``, ``shift_u0`` and ``beyond`` (183 bits)
     - 0.683
     - 1.183
     - 0.338
     - 0.845
   * - Tags from pass control (66 bits before, 9 after)
     - 0.240
     - 0.507
     - 0.077
     - 0.430

Both savings exceed their estimates. Sign-off charges a scan flop that is
clocked on every edge and never changes about 5.7 uW, twice the clock-pin
energy above (0.0214 pJ, or 2.85 uW), so a register that stops being clocked
saves more than ``e_bit`` says. We have not found why sign-off's figure is
twice the Liberty's. The
neighbour samples keep 3.2 uW a bit behind closed gates, because their D
pins follow the neighbour lane's sample on every edge. The three lanes fall
from 18.652 to 17.403 mW, and the partition's virus saving comes to 24.3%
(`Targets and results`_).

Clock gates
-----------

Every gate is the kit's integrated gate ``sg13g2_slgcp_1``, a latch that is
transparent while the clock is low followed by an AND, with ``scan_en`` on
its test enable. The RTL places its own gates through the wrapper
``ec_clock_gate``, and synthesis places the others. Registers that have a
load enable in the RTL are gated by synthesis, with 4 to 8 registers a gate,
so that each gate is one leaf of the tree under the fanout limit of 8.
Pipeline stages that load on every edge in the RTL but hold data only under
their valid bits take RTL gates, enabled by the stage's own valid bits on
every edge on which it loads, and so do the lanes' registers that load once
per pass. The gates keep to these rules:

* Registers share a gate only where they take a new value on exactly the
  same condition, and only then do they lose their hold multiplexer.
* A register with a second set or clear keeps its multiplexer, under a gate
  whose enable is the OR of all its conditions, or it stays ungated. The
  update store's enable flag (set by a message, cleared at pass start) and
  the error former's fresh flag (cleared when a sample uses it) are such
  registers, and both stay ungated with their next-value logic as written.
  Gated on the message alone, the enable flag would miss its clear, and a
  later pass would refuse a good step as late. Gated on the OR without its
  multiplexer, every field of the entry would load the solver's last message
  at pass start, with another line's bound (DR-44).
* A stage that loads on two edges of a message is gated on both. ``det``
  takes ``b`` into its operand registers on the message's first edge and
  ``a`` and ``c`` on the next, and its products form on the two edges after.
  The divider's second numerator follows the first by one edge through every
  stage. Gated on the first edge alone, ``det`` would come out as
  ``b*b - b*b = 0`` and ``g1`` would be lost (DR-45).
* A gate's enable comes from a register or a short cone of logic. The gate
  sits a sub-tree above its registers and sees the clock that much earlier,
  and its enable must be settled before that earlier edge. The partition's
  pin enables come from the top's bus registers, about 2.3 ns into the
  cycle.
* At the top, synthesis takes no enable. Every top register is reset by a
  reset stage's flop ORed with ``test_mode``, and synthesis does not infer a
  gate behind such a reset. That reset scheme is the design's test scheme and
  stays, so the top's registers with a load enable take RTL gates as well.
  Each of these gates is enabled by the OR of every condition under which its
  registers change, reset included, and the registers keep their code and
  hold multiplexers, so an enable wider than needed cannot change the
  function.

Reset is in those enables because of simulation. In silicon a gated register
with an asynchronous reset clears without a clock, but a simulation that
starts with the reset already low sees no falling edge and runs the reset
branch only on a clock edge, so the gate must pass that edge.

In a partition 1,935 of the 2,700 register bits sit behind 168 gates: 151
from synthesis (1,094 bits) and 17 in the RTL (841 bits). The RTL gates are
five on input and sum stages (187 bits), the three lanes' update gates
(471 bits) and each lane's step gate and two neighbour gates (183 bits in
all). Each of the five input and sum stages is read only under its valid bit
on the next edge, so what it holds between loads is never used. The step
registers and neighbour samples are read for a whole pass, so each of their
gates opens on the one edge of an updating pass that loads its registers,
and the registers have no hold multiplexer.

.. list-table:: RTL gates of ec_partition
   :header-rows: 1
   :widths: 18 20 30 32

   * - Unit
     - Gate
     - Enable
     - Registers (bits)
   * - Pass control
     - ``u_ref_gate``
     - ``ref_valid`` (pin)
     - ``ref_slot_q``, ``ref_data_q`` (15)
   * - Update store
     - ``u_message_gate``
     - ``upd_valid`` (pin)
     - ``upd_slot_q``, ``upd_seq_q``, ``upd_enable_q``, ``upd_g0_q``,
       ``upd_g1_q``, ``upd_shift_q``, ``upd_bound_q`` (58)
   * - Error former
     - ``u_rx_gate``
     - ``rx_valid`` (pin)
     - ``rx_slot_q``, ``rx_data_q`` (17)
   * - Lane sum
     - ``u_pair_gate``
     - ``tag_valid`` and ``tag_tap == 31``, the next value of ``pair_valid``
     - ``pair_slot``, ``pair_seq``, ``pair[0]``, ``pair[1]`` (72)
   * - Lane sum
     - ``u_total_gate``
     - ``pair_valid``
     - ``y_slot``, ``y_seq``, ``y`` (25)
   * - Each lane
     - ``u_update_gate``
     - OR of the update bits at stages 3 to 6
     - update stages 4 to 6: ``partial_low``, ``partial_high``,
       ``shift_u1``, ``step_sum``, ``shift_u2``, ``scaled`` (157)
   * - Each lane
     - ``u_step_gate``
     - update bit and tap 0 at stage 3
     - ``g0``, ``g1``, ``shift_u0`` (37)
   * - Each lane
     - ``g_neighbour[k].u_neighbour_gate``, k = 0 and 1
     - ``tag_apply[5]`` and tap ``k`` at stage 5, from the shared decode of
       ``tag_tap[5]``
     - ``beyond[k]`` (12 each)

.. list-table:: Registers of ec_partition gated by synthesis
   :header-rows: 1
   :widths: 16 12 48 24

   * - Unit
     - Bits with an enable
     - Gated (bits)
     - Left ungated (bits)
   * - Update store
     - 440
     - per-slot entry fields, 8 x 54 (432)
     - ``entry_enable`` (8)
   * - Error former
     - 263
     - ``slot_y`` and ``slot_seq``, 8 x 22, the error stage (42), the ``can``
       outputs (37), 255 in all
     - ``slot_fresh`` (8)
   * - Pass control
     - 156
     - step (38), wait (21), pass (21), per-slot armed bit, sequence bit
       and pointer, 8 x 7, ``read_line`` (5), ``read_valid`` and
       ``read_tap`` (6), window (5), 152 in all
     - ``window_slot``, ``window_taken`` (4)
   * - History
     - 147
     - ``X129`` file, 8 x 12, and the window message (51), 147 in all
     -
   * - Lanes
     - 3 x 33
     - each lane's ``sum`` (99), behind 13 gates
     -
   * - Bank initialization
     - 9
     - 9
     -
   * - All
     - 1,114
     - 1,094 behind 151 gates, none with its multiplexer kept
     - 20, in sets under 4 bits

The lanes' sums share one enable, pass control's stage-10 valid bit
(``tag_valid[10]``), so synthesis fills their gates across the lanes, and
two of the 13 gates clock bits of two lanes.

At the top 3,188 of the 3,490 register bits sit behind 81 RTL gates, 52 on
pipeline stages and 29 on registers with a load enable.

.. list-table:: RTL gates of gangkhar_ec on pipeline stages
   :header-rows: 1
   :widths: 16 24 32 28

   * - Unit
     - Gate
     - Enable
     - Registers (bits)
   * - Inputs
     - ``u_ref_in_gate``
     - ``ref_valid`` and ``ready``
     - ``ref_in_line``, ``ref_in_data`` (17)
   * - Inputs
     - ``u_rx_in_gate``
     - ``rx_valid`` and ``ready``
     - ``rx_in_line``, ``rx_in_data`` (19)
   * - Bus stages
     - ``g_bus[p].u_ref_gate``, one per partition
     - ``ref_bus_load[p]``, which is ``ref_in_valid`` and
       ``line[1:0] == p``
     - ``ref_bus_slot[p]``, ``ref_bus_data[p]`` (15 each)
   * - Bus stages
     - ``g_bus[p].u_rx_gate``, one per partition
     - ``rx_bus_load[p]``
     - the ``rx`` bus stage of partition ``p`` (17 each)
   * - Bus stages
     - ``g_bus[p].u_upd_gate``, one per partition
     - ``upd_bus_load[p]``
     - the ``upd`` bus stage of partition ``p`` (58 each)
   * - Bus stages
     - ``g_win[p].u_win_gate``, one per partition
     - ``part_win_valid[p]``
     - ``win_slot``, ``win_x0``, ``win_x1``, ``win_x128``, ``win_x129`` of
       partition ``p`` (51 each)
   * - Outputs
     - ``u_can_stage_gate``
     - ``merge_valid``
     - ``can_stage`` (40)
   * - Outputs
     - ``u_can_out_gate``
     - ``can_stage_valid``, or reset
     - ``can_line``, ``can_data`` (21)
   * - Solver
     - ``u_service1_gate``, ``u_service2_gate``
     - ``error_start``, ``service_valid1``
     - ``step_mag``, ``step_neg``, ``error_mag`` and the tag of stages 1
       and 2 (74 each)
   * - Solver
     - ``g_tag[k].u_tag_gate``, k = 7 to 17
     - ``tag_load[k]``: ``det``'s valid (7), the normalizer's
       ``window_valid`` (8) and ``norm_valid`` (9), and the divider's
       ``stage_second[0]`` to ``stage_second[7]`` (10 to 17)
     - ``tag_line``, ``tag_seq``, ``tag_flag`` and ``bound_pipe`` of stage
       ``k`` (23 each)
   * - ``det``
     - ``u_operand_gate``
     - ``valid_in`` or ``a_valid``, both edges
     - ``operand_x``, ``operand_y`` (62)
   * - ``det``
     - ``u_product_gate``
     - ``a_valid`` or ``b_valid``, both edges
     - ``square_low``, ``square_middle``, ``square_high``, ``step_low``,
       ``step_middle``, ``step_high`` (206)
   * - Normalizer
     - ``u_coarse_gate``, ``u_fine_gate``
     - ``valid_in``, ``window_valid``
     - ``windows``, ``coarse``, ``side`` (75), ``divisor``,
       ``dividend0``, ``dividend1``, ``shift``, ``side_out`` (53)
   * - Divider
     - ``g_stage[s].u_stage_gate``, s = 0 to 7
     - ``stage_valid[s]``, which at stage 0 is ``valid_in`` or
       ``second_valid``, so both numerators' edges
     - each stage's quotient slice, side, divisor and remainder (344 for the
       eight)
   * - Step
     - ``u_message_gate``
     - ``valid_in``
     - the update message (60)
   * - Noise estimators
     - ``u_difference_gate``, ``u_step_gate``, ``u_mean_gate``
     - ``valid_in``, ``difference_valid``, ``step_valid``
     - the difference (81), step (76) and mean (52) stages
   * - Correlation update
     - ``u_stage1_gate``, ``u_stage2_gate``, ``u_stage3_gate``
     - ``start``, ``stage1_valid``, ``stage2_valid``
     - stages 1 to 3 (53, 79, 66)

.. list-table:: RTL gates of gangkhar_ec on registers with a load enable
   :header-rows: 1
   :widths: 16 24 32 28

   * - Unit
     - Gate
     - Enable
     - Registers (bits)
   * - Error queue
     - ``g_entry[i].u_entry_gate``, i = 0 to 3
     - ``in_valid`` and ``write_pointer == i``, from registers and wider
       than the push
     - ``entry[i]`` (40 each)
   * - Correlation update
     - ``g_hold[p].u_hold_gate``, one per partition
     - ``win_valid[p]``
     - ``hold_slot`` and ``hold_x*`` of partition ``p`` (51 each)
   * - Correlation update
     - ``g_hold[p].u_age_gate``, one per partition
     - ``win_valid[p]``, or ``hold_valid[p]`` and not ``hold_age[p][4]``,
       or reset
     - ``hold_age[p]`` (5 each)
   * - ``det``
     - ``u_message_gate``
     - ``valid_in``
     - ``operand_s``, ``a_hold``, ``delta_taken``, ``s_neg``, ``b_neg`` (53)
   * - ``det``
     - ``u_b_sum_gate``, ``u_c_sum_gate``
     - ``b_valid``, ``c_valid``
     - ``bb``, ``n1_mag``, ``n0_neg``, ``n1_neg`` (112), ``det``,
       ``n0_mag`` (110)
   * - Divider
     - ``u_second_gate``
     - ``valid_in``
     - ``second_divisor``, ``second_dividend``, ``second_side`` (38)
   * - Divider
     - ``u_first_gate``
     - ``stage_valid[8]`` and not ``stage_second[8]``
     - ``first_quotient`` (15)
   * - Noise estimators
     - ``u_result_gate``
     - ``mean_valid``
     - ``line_out``, ``mean_out``, ``bound_out`` (45)
   * - Solver
     - ``u_restart_gate``
     - ``restart_all`` or ``error_start``, or reset
     - ``restart`` (32)
   * - Top initialization
     - ``u_walk_gate``
     - not ``done``, or reset
     - ``address``, ``done`` (7)
   * - Register file
     - ``u_bound_gate``, ``u_noise_gate``, ``u_hold_low_gate``,
       ``u_hold_high_gate``, ``u_ram_address_gate``
     - a write to the register's address, or reset
     - ``bound_fixed`` (16), ``noise_rate`` and ``noise_mult`` (10),
       ``adapt_hold[15:0]`` (16), ``adapt_hold[31:16]`` (16),
       ``ram_select`` and ``ram_word`` (7)
   * - Register file
     - ``u_snapshot_gate``
     - ``ram_data_valid``, or reset
     - ``snapshot`` (48)
   * - Register core
     - ``u_read_gate``
     - ``access_done``
     - ``read_hold`` (16)
   * - Register port (``reg_clk``)
     - ``u_accept_gate``, ``u_complete_gate``
     - ``accept``, ``complete``
     - ``hold_write``, ``hold_address``, ``hold_wdata`` (25), ``reg_rdata``
       (16)

The solver's ``restart`` bits are an example of the second rule. A release of
the fixed bound sets them all and each line's error message clears its own,
so their gate opens on either condition and their multiplexers stay.

Registers left ungated
----------------------

These registers stay on the ungated tree in the partition:

* The tag pipeline (``tag_tap``, ``tag_slot``, ``tag_seq``, 99 bits, and
  most of ``tag_valid`` and ``tag_apply``), which also gives the lanes their
  stage tags. It loads on every edge, and passes run back to back, so its
  gate would never close.
* The history's sample and tail registers and the lanes' delayed,
  coefficient-used and filter registers and their three tap flags, which are
  busy on every edge of a pass.
* The bank read registers (the history's ``read_word`` and the lanes'
  ``coef_read``). The read leaves them about 1.35 ns of the cycle at the slow
  corner (`Known risks`_), so they stay on the ungated tree, where their skew
  is held.
* Every valid, flag and status bit that has a set and a clear of its own
  (DR-44), and the 20 bits that synthesis leaves in sets under 4 bits.

At the top they are the valid bits (about 70, each set and cleared on its
own), the status bus, status and ready registers (33, levels that can change
on any edge) and the RAM read registers ``corr_word`` and ``noise_word``
(128), which load on every edge. The tag stages 3 to 6 through ``det``
(7 bits each), the read selects (2), the reset synchronizers and stages, the
``ec_sync`` synchronizers, ``rx_age``, the error queue's pointers and count,
the handshake's state machines and the register file's single bits and
pulses (``bound_fixed_enable``, ``delta_exponent``, ``adapt_hold_all``,
``overrun``, ``ram_request``, ``restart_all``, ``status_clear``) stay
ungated as well.

The can outputs between samples
-------------------------------

The top's ``can`` stage and output registers are gated like the other
stages. Between cancelled samples ``can_line`` and ``can_data`` therefore
hold the last sample, where release 1.3 drove the merge's zero. The interface
gives them no meaning while ``can_valid`` is low, so nothing at the ports
changes that a receiver may use. Their gate also opens in reset, so they are
zero until the first sample and no unknown reaches a port.

Targets and results
-------------------

Release 1.4's power targets, restated on the steady windows, are these:

* standard-cell power at least 20% below release 1.3's at each level, in the
  virus and in traffic,
* the strip's power below release 1.3's in both workloads,
* the own internal power of every bank and RAM no higher than release 1.3's
  (`SRAM power`_).

The first two are goals in the project's own sign-off configurations rather
than locked limits, set from release 1.3's figures over the same windows. The
virus goals are in ``signoff/ec_partition.toml`` and
``signoff/gangkhar_ec.toml``, and the traffic goals in
``signoff/ec_partition_traffic.toml`` and ``signoff/gangkhar_ec_traffic.toml``
(DR-46). Every other target stays as it was.

.. list-table:: Releases 1.4 and 1.6 against release 1.3 over the steady windows, in mW (runs 024 and 025)
   :header-rows: 1
   :widths: 24 12 12 12 12 14 14

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.6
     - Change from 1.3
     - Goal, at most
     - Result, release 1.6
   * - Partition standard cells, virus
     - 30.725
     - 24.618
     - 23.262
     - -24.3%
     - 24.080
     - met
   * - Partition standard cells, traffic
     - 25.308
     - 19.170
     - 18.754
     - -25.9%
     - 20.246
     - met
   * - Top standard cells, virus
     - 38.396
     - 14.084
     - 13.758
     - -64.2%
     - 30.716
     - met
   * - Top standard cells, traffic
     - 37.156
     - 13.443
     - 13.112
     - -64.7%
     - 29.724
     - met
   * - Strip, virus
     - 259.371
     - 210.380
     - 204.618
     - -21.1%
     - 259.371
     - met
   * - Strip, traffic
     - 202.260
     - 153.745
     - 151.743
     - -25.0%
     - 202.260
     - met

Release 1.4's partition missed its virus goal, then 24.580 mW, by 0.038 mW
(-19.9%), and release 1.5, which kept its layouts, left the miss in
``signoff/pending``. The lanes then took 18.6 mW, with the step registers
and neighbour samples clocked on every virus edge behind the update gate.
Release 1.6 rebuilt the partition with the lane changes above, and its
goal is 0.5 mW inside the 20% target, at 24.080 mW. A rebuild moves the
switching of the banks' output nets, which ``macro_power_mw`` carries and
the goal's figure leaves out, by tens of microwatts (14.2 uW from release
1.3 to 1.4), and the margin keeps the goal clear of it (DR-53). Every goal
is met on release 1.6, ``signoff/pending`` is empty, and both levels pass
sign-off (run 025).

SRAM power
----------

The SRAM target is each bank's and RAM's own internal power, at or below
release 1.3's for the same instance, level and workload. The check
``checks/power/macro_power.py`` reads ``internal_w`` of every SRAM from
sign-off's per-instance power file and compares it exactly with its bound in
``checks/power/macro_bounds.toml``, which holds release 1.3's figures over
the steady windows (run 024). ``make signoff`` runs it with the project's
other checks, and its bad input, a bank 1 uW above its bound, fails as it
must.

Sign-off's ``macro_power_mw`` is not the target, because it also carries the
switching of the SRAMs' output nets, and that share follows the wires of the
layout. On the old cases release 1.4's partition came out 0.4 uW above
release 1.3's (16.0195 against 16.0191 mW), and its goal passed only through
rounding (DR-48). The figure has left the goals and is recorded below.

.. list-table:: Own internal power of the SRAMs over the steady windows, in mW (runs 024 and 025)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Instance
     - Virus, 1.3
     - Virus, 1.4
     - Virus, 1.6
     - Traffic, 1.3
     - Traffic, 1.4
     - Traffic, 1.6
   * - ``u_coef0.u_mem``
     - 8.1103
     - 8.1103
     - 8.1103
     - 3.8396
     - 3.8396
     - 3.8396
   * - ``u_coef1.u_mem``
     - 8.0211
     - 8.0211
     - 8.0211
     - 3.7419
     - 3.7419
     - 3.7419
   * - ``u_hist0.u_mem``
     - 3.6101
     - 3.6101
     - 3.6101
     - 3.6071
     - 3.6071
     - 3.6071
   * - ``u_hist1.u_mem``
     - 3.5423
     - 3.5423
     - 3.5423
     - 3.5433
     - 3.5433
     - 3.5433
   * - Partition banks, sum
     - 23.2838
     - 23.2838
     - 23.2838
     - 14.7319
     - 14.7319
     - 14.7319
   * - ``u_solver.u_corr_ram.u_mem``
     - 3.3974
     - 3.2018
     - 3.2018
     - 3.3972
     - 3.2057
     - 3.2057
   * - ``u_solver.u_noise_ram.u_mem``
     - 1.3199
     - 1.3199
     - 1.3199
     - 1.3249
     - 1.3249
     - 1.3249

The banks and the noise RAM draw exactly release 1.3's own power in releases
1.4 and 1.6, and the correlation RAM draws 0.196 mW less in the virus and
0.191 mW less in traffic. The banks pass at a margin of exactly zero, so the
check fails on any change in the activity at their pins between the two
measurements. Release 1.6 keeps every bank access of release 1.5 edge for
edge, which the lockstep bench shows (DR-58).

The partition's ``macro_power_mw`` is 23.321 mW on release 1.6, 23.324 mW on
release 1.4 and 23.338 mW on release 1.3 in the virus, and 14.769, 14.772
and 14.786 mW in traffic. The banks' output-net switching is 36.7 uW on
release 1.6 against 39.5 uW on release 1.4 and 53.7 uW on release 1.3 in the
virus, and 36.9 uW against 39.5 uW in traffic on releases 1.6 and 1.4. With
the banks' leakage (0.6 uW) added, these are the 37.4 and 40.1 uW of the
virus that run 025 gives.

Power grid and IR drop
======================

The partitions have Metal1 rails, horizontal Metal5 straps with extra straps
over each SRAM pin edge and its clock buffers, and vertical TopMetal1 straps.
Their supply pins are on TopMetal1. The top has horizontal TopMetal2 straps
joined to the partitions' TopMetal1, and its own TopMetal1, Metal5 and Metal1
grid in the channels and the centre column. Six VDD and six VSS taps on
TopMetal2 sit along the strip's centerline, alternating and starting with
VDD, at a pitch of one twelfth of the strip length (633.28 um), the first half
a pitch from the west end. Each tap is a 16 um square on its own net's strap
of the pair that straddles the centerline, so VDD taps are centred 11 um
north of the centerline and VSS taps 11 um south of it. The IR analysis feeds
the grid at exactly these squares. Where two parallel TopMetal2 lines run side by side
for over 50 um and one is wider than 5 um, they are kept 5 um apart (TM2.bR),
in straps and rings too.

The taps are the only feeds, so the top's TopMetal2 straps carry every
partition's current along the strip. They are 16 um wide in VDD and VSS pairs
with 6 um gaps (one pair straddles the centerline), and the top's TopMetal1
straps repeat every 30 um. With 10 um straps, 10 um gaps and TopMetal1 every
60 um the drop at virus power reached 0.58% at the clock buffers of the north
channel, over the top's 0.45% share for clock buffers and SRAM pins.

The static drops of the two levels add, so the limit is shared out. Each level
is judged at virus power, and the targets apply at 1.25 times virus power:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Place
     - Partition
     - Top
     - Sum
     - x 1.25
   * - Every rail
     - 1.0%
     - 0.6%
     - 1.6%
     - 2.0%
   * - Clock buffers and SRAM supply pins
     - 0.75%
     - 0.45%
     - 1.2%
     - 1.5%

The top's 0.45% holds at its own clock buffers and SRAMs and also at every
partition supply pin, because a partition's clock buffers and SRAMs sit behind
the top's drop at those pins. With the top's per-rail 0.6% there, the sum at a
partition clock buffer would be 1.35%, or 1.69% at 1.25 times virus power. The
sign-off IR figure of the top is its worst rail, so the drop at the partition
supply pins is measured by our own script on the top's per-pin voltages.

The drop is taken over the virus window (`Workloads and power windows`_).
Run 025 gives these figures on release 1.6's layouts. The top's worst drop
sits at a partition supply pin, where each partition's 46.6 mW enters.

.. list-table:: Static drop in the virus window, release 1.6 (run 025)
   :header-rows: 1
   :widths: 40 22 22 16

   * - Place
     - VDD
     - VSS
     - Limit
   * - Partition alone, worst cell
     - 0.89 mV (0.074%)
     - 0.90 mV (0.075%)
     - 1.0%
   * - Top alone, worst cell or pin
     - 3.11 mV (0.259%), ``u_part3``'s supply pin
     - 2.60 mV (0.217%), ``u_part0``'s supply pin
     - 0.6%
   * - Top at the partition supply pins
     - 0.26%
     - 0.22%
     - 0.45%
   * - Both levels, every rail, x 1.25
     - 0.42%
     - 0.36%
     - 2.0%
   * - Partition clock buffers and SRAM pins with the top's drop at the
       partition pin, x 1.25
     - 0.42%
     - 0.36%
     - 1.5%
   * - Top clock buffers and SRAM pins, x 1.25
     - 0.28% (2.73 mV at ``clock_south_west_4``)
     - 0.22%
     - 1.5%

The percentages are of the 1.2 V supply. Our IR script walks each clock tree
through its buffers, delay cells and gates, so every clock pin of both levels
is judged. Over the same virus window release 1.4's layouts give sums of 0.44%
and 0.40% and release 1.3's 0.61% and 0.49% (run 024). On the old cases
release 1.4's sums were 0.28% and 0.26% (run 023).

Fill
====

Both levels carry metal fill, and the strip carries the Activ fill that it
needs, so that the strip meets the kit's density rules as a hard block. The
chip's own fill keeps out of the strip's outline. The fill is added to each
level's GDS after streaming, flat in the level's top cell on datatype 22, by
``flow/fill/fill.py`` with the settings in ``flow/fill/settings.toml``. Every
build makes it again, and the same layout gives the same GDS byte for byte.
The database holds no fill, so the cells and routed wires are release 1.7's.

We write our own fill on the kit's rule values. The kit's fill scripts fill
only inside a seal ring, which neither level has, and their TopMetal step
fills TopMetal1 and TopMetal2 together, so the partition could not take
TopMetal1 fill without TopMetal2 fill.

Who fills what
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition (``ec_partition``)
     - Top (``gangkhar_ec``)
   * - Activ
     - none
     - outside every cell and partition
   * - GatPoly
     - none
     - none
   * - Metal1 to TopMetal1
     - inside its outline
     - outside the partition outlines
   * - TopMetal2
     - none (the top's straps)
     - none

GatPoly needs no fill, since the cells alone give 21.4% in the partition and
23.1% over the strip against the 15% of GFil.g, and every place that could
hold GatPoly fill can hold Activ fill, which the strip is short of. Activ
fill keeps 1.1 um from all GatPoly (AFil.c), so no fill forms a transistor.

TopMetal2 carries no fill at either level, because the top's straps alone
give 69.5% against the 70% maximum of TM2.d. A later change to the straps
must keep TopMetal2 under 70% and over the 25% of TM2.c.

Shape size and pitch
--------------------

The kit's rules bound each fill shape. A metal fill shape is 1.0 um wide or
more (MFil.a1) and 5.0 um at most (MFil.a2), 0.42 um from other fill
(MFil.b) and from drawn metal (MFil.c). TopMetal1 fill is 5 to 10 um wide
(TM1Fil.a, TM1Fil.a1) and keeps 3.0 um from fill and metal (TM1Fil.b,
TM1Fil.c). Activ fill is 1.0 to 5.0 um wide (AFil.a1, AFil.a), 1.0 um from
other fill (AFil.b), 0.42 um from Activ, 1.1 um from Cont and GatPoly, 1.0 um
from NWell and 1.5 um from PWell blocks (AFil.c1, AFil.c, AFil.d, AFil.i).

A 5 um shape on a 5.6 um pitch covers 80% of the area it fills, and with the
keep-outs below that brings each metal layer near the middle of its 35 to
60% window. We keep 0.6 um between fill shapes, more than MFil.b, so that a
shape can move by a grid step without a fault.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Pitch (um)
   * - Metal1
     - 5.0 x 2.0 um, then 2.2 x 2.0 um, centred in a row
     - 5.6 and 2.8, by 3.78
   * - Metal2 to Metal4
     - slabs of the free area cut into cells of 5 um or less, 1.0 um wide
       and 2 um2 at least
     - 5.6
   * - Metal5
     - 5.0 and 2.2 um squares, then 4.0 x 1.0 um bars
     - 5.6, 2.8, 4.6 by 1.6
   * - TopMetal1
     - partition: 10 um, then 5 um squares; top: 5 x 10 um between the
       straps
     - 13 and 8; 15 by 13
   * - Activ
     - slabs cut into cells of 5 um or less, 1.0 um wide at least
     - 6.0

Metal1 follows the rows (3.78 um), so that a 2 um shape sits between the
rails over filler cells. Metal2 to Metal4 are cut from the free area,
because their free space lies in strips between the wires that are narrower
than a grid box. The top's TopMetal1 straps are 4 um wide on a 15 um pitch,
which leaves exactly 5 um between their 3 um keep-outs, so the top's
TopMetal1 fill is 5 um wide and aligned to them.

Bands at the partition outlines
-------------------------------

Neither level sees the other's wires. The partition's LEF blocks every layer
over its outline, so the top may route at minimum spacing from it (0.21 um
on Metal3, 1.64 um on TopMetal1), and the partition may run its own metal up
to the outline. Each level therefore keeps a fill-free band on its side of
every partition outline, and the strip keeps the same band inside its own
outline.

.. list-table::
   :header-rows: 1

   * - Layers
     - Band
     - Spacing across the outline
   * - Metal1 to Metal5
     - 0.5 um
     - partition fill to a top wire 0.5 + 0.21 = 0.71 um (MFil.c 0.42 um),
       top fill to partition metal at the outline 0.5 um (MFil.c), fill to
       fill 1.0 um (MFil.b 0.42 um)
   * - TopMetal1
     - 2.0 um
     - partition fill to a top wire 2.0 + 1.64 = 3.64 um (TM1Fil.c 3.0 um),
       top fill to the partition's grid, which ends 3.15 um inside the
       outline, 5.15 um, fill to fill 4.0 um (TM1Fil.b 3.0 um)

The smallest bands that hold are 0.30 um (half the 0.6 um kept between fill
shapes) and 1.50 um (half of TM1Fil.b). Note that top-level TopMetal1 fill
2.0 um from the outline needs the partition's own TopMetal1 to stay 1.0 um or
more inside it. ``make fill-bands`` measures every fill shape of both levels'
GDS against each outline and fails on a shape in a band, on a layer without
fill, on TopMetal2 fill and on front-end fill in the partition.

.. figure:: images/gangkhar_ec_fill.png

   Metal2 of the filled strip across ``u_part1``'s east outline (red line),
   60 um wide: the partition's fill to the left, the top's wires (blue) and
   fill slabs to the right (``make fill-doc-picture``).

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - From
     - Distance (um)
     - Reason
   * - signal wires and cell metal
     - 0.5 on Metal1, 0.6 on Metal2 and Metal3, 1.0 on Metal4 and Metal5,
       3.0 on TopMetal1
     - coupling; Metal2 and Metal3 are the layers that set the density
   * - clock nets (``USE CLOCK`` in the DEF)
     - 2.0
     - the clock tree switches on every edge
   * - supply wires
     - 0.5, and 3.0 on TopMetal1
     - MFil.c and TM1Fil.c with margin
   * - pins of the level and of the partitions
     - 3.0
     - access to the partition pins on its edge and to the top's ports
   * - RAMs, on Metal1 to Metal4, which they draw
     - 1.0
     - Metal5 and TopMetal1 over the RAMs are filled
   * - cell outlines (Activ)
     - 0.1
     - no device layer over a cell
   * - partition outlines (Activ)
     - 1.5
     - the partitions' own front-end shapes are not read at the top
       (AFil.i)

The keep-outs are settings of the fill. Widening them around the clock nets
or the nets of a timing class lowers Metal2 and Metal3 first.

Densities
---------

The kit's density deck gives, on release 1.7's unfilled GDS and on release
1.8's filled GDS of the same layouts (run 028). The strip's filled figures
are release 1.9's rebuilt top (run 029), and the partition is unchanged:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule
     - Partition
     - Strip
   * - Activ
     - 35 to 55%
     - 36.1 (no fill)
     - 34.0 to 35.9
   * - GatPoly
     - 15% or more
     - 21.4 (no fill)
     - 23.1 (no fill)
   * - Metal1
     - 35 to 60%
     - 30.4 to 41.0
     - 26.5 to 44.2
   * - Metal2
     - 35 to 60%
     - 19.5 to 38.2
     - 14.7 to 44.1
   * - Metal3
     - 35 to 60%
     - 22.7 to 41.2
     - 19.6 to 42.5
   * - Metal4
     - 35 to 60%
     - 19.6 to 46.2
     - 15.0 to 48.2
   * - Metal5
     - 35 to 60%
     - 12.9 to 48.5
     - 17.0 to 45.5
   * - TopMetal1
     - 25 to 70%
     - 5.7 to 36.9
     - 12.8 to 40.0
   * - TopMetal2
     - 25 to 70%
     - 0 (the top's layer)
     - 69.5 (no fill)

The strip passes every global and 800 um window rule of the deck. The
partition is not held to the deck on its own, since its TopMetal2 is the
top's. The strip was 0.07 mm2 of Activ short of 35%. Its Activ fill adds
0.123 mm2, 1.75 times that, for 35.9%, 0.9 points above the minimum, and
that is all the room outside the cells, the partitions and the RAMs'
keep-outs. A change that takes free area from the top's channels or the RAM
halos must be checked against AFil.g again.

Timing and power with fill
--------------------------

Sign-off extracts parasitics from the DEF, and the database holds no fill.
Its extraction does not read fill placed in the database as fill: with 13,334
rectangles on Metal2 and Metal3 written as a DEF ``FILLS`` section, the
partition's SPEF total stayed at 112.038 pF and its slack was unchanged
(run 028). It does read metal on a ground net. So timing, power and drop with
fill are measured on a copy of each level's DEF in which every metal fill
shape is a wire of a ground net of its own (``FILL``). Grounded fill bounds
floating fill, whose coupling is in series. The fill is not put on VSS,
because floating shapes there fail the supply grid's connectivity check.
``make fill-rc`` writes the copies, reads them back and compares their fill
with the fill GDS, runs sign-off's slack, power, drop and goals on them, and
holds the figures to the targets below. On copies without fill the same runs
give sign-off's own figures exactly.

.. list-table::
   :header-rows: 1

   * - Target with fill
     - Limit
   * - setup at the slow corner, func and capture, each level and the flat
       strip
     - +0.25 ns or more at 6.666 ns
   * - hold at the fast corner, every mode
     - 0 or more
   * - partition standard cells, virus, 133.33 MHz
     - 24.080 mW or less
   * - top standard cells and strip, virus, 133.33 MHz
     - 30.716 mW and 259.371 mW or less
   * - drop sums at 1.25 times the virus, per rail
     - 2%
   * - drop at clock buffers, clock gates and SRAM supply pins
     - 1.5%
   * - the top's drop at the partition supply pins
     - 0.45%

Fill adds 12.5% to the partition's wire capacitance at the slow corner and
7.8% to the top's own. The partition's worst setup path, in the error former,
loses 105 ps, and its standard cells take 0.368 mW more in the virus, of
which 0.138 mW is in the clock tree. The figures of both grades are in run
029.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Plan
     - Limit
   * - Partition cells
     - 19,000
     - 38,000
   * - Top cells of its own
     - 13,000
     - 26,000
   * - Whole block (4 x 19,000 + 13,000)
     - 89,000
     -
   * - Received to cancelled, at the top ports
     - 7 cycles
     - 10 cycles
   * - Partition utilization (our definition)
     - 53%
     - 53%
   * - Cancelled samples (32 lines at 520.8 kBd)
     - 16.67 per us
     - 16.66 per us

Lane count
----------

Most of the block's size follows from ``LANES``, and the block should come to
about 89,000 cells with four partitions and the top. Synthesis of the current
RTL gave these counts, with the top at 20,444 cells of its own:

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - ``LANES``
     - Taps per line
     - Partition cells
     - Block cells (4 partitions and the top)
   * - 4
     - 128
     - 21,180
     - 105,164
   * - 3
     - 96
     - 17,106
     - 88,868
   * - 2
     - 64
     - 12,956
     - 72,268

Three lanes come nearest, so the design has ``LANES = 3``. A pass still takes
32 cycles, because every lane keeps its 32 taps. The partition comes out
smaller than planned and the top larger, and both stay within their limits.

The floorplan keeps four banks per partition, so the block holds 18 SRAMs
(four per partition and two in the top). The east half of each partition's
lane channel then holds lane 2 only, as shown under `Floorplan`_.

The comparison above was synthesized before the RTL freeze. The frozen RTL
gives 17,102 standard cells in the partition and 20,463 in the top, without
the SRAMs and, at the top, without the four partition blocks. The two tables
below share out exactly these cells, which are all the standard cells of each
level's mapped netlist (buffers, tie cells and clock gates included). They
are written by::

   make synth-unit-cells

which reads each level's synthesized netlist and writes the table to
``build/synth/<level>/units.txt``. The netlist is flat, but every register
keeps its instance path (``u_solver.u_det.*``), and a register or clock gate
counts in the unit of that path. A logic cell counts in the unit of the
registers that its output reaches before the next register. Where it reaches
registers of two or more units, the unit with the most of them takes it
(122 cells in the partition and 106 in the top). Logic that drives only
reset pins counts with the resets, and logic that drives only SRAM pins
(addresses, write data, masks and enables) has a row of its own. The two
synchronizers of the register handshake count with the resets. The tie cells
and the buffers that hold the scan outputs until the chains are stitched are
outside any unit.

.. list-table:: Standard cells of ec_partition by unit
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Share
   * - Pass control
     - 1,006
     - 5.9%
   * - History
     - 738
     - 4.3%
   * - Lane 0
     - 4,023
     - 23.5%
   * - Lane 1
     - 3,984
     - 23.3%
   * - Lane 2
     - 3,978
     - 23.3%
   * - Lane sum
     - 454
     - 2.7%
   * - Error former
     - 1,337
     - 7.8%
   * - Update store
     - 1,399
     - 8.2%
   * - Status
     - 8
     - 0.0%
   * - Bank init
     - 39
     - 0.2%
   * - SRAM inputs
     - 127
     - 0.7%
   * - Wrappers
     - 3
     - 0.0%
   * - Outside any unit
     - 6
     - 0.0%
   * - Total
     - 17,102
     - 100.0%

The three lanes carry 70% of the partition. Logic that all three lanes share
(about 50 cells) counts in lane 0, so lane 0 comes out a little larger than
the other two. ``Wrappers`` holds the three lane clock gates.

.. list-table:: Standard cells of gangkhar_ec by unit
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Share
   * - Solver: correlation update
     - 3,717
     - 18.2%
   * - Solver: det
     - 8,566
     - 41.9%
   * - Solver: normalize
     - 865
     - 4.2%
   * - Solver: divider
     - 2,315
     - 11.3%
   * - Solver: step
     - 197
     - 1.0%
   * - Solver: error queue
     - 562
     - 2.7%
   * - Solver: pipeline and control
     - 861
     - 4.2%
   * - Noise estimators
     - 1,511
     - 7.4%
   * - Register port
     - 153
     - 0.7%
   * - Register core and file
     - 558
     - 2.7%
   * - Bus pipelines
     - 882
     - 4.3%
   * - Resets and synchronizers
     - 33
     - 0.2%
   * - SRAM inputs
     - 216
     - 1.1%
   * - Top initialization
     - 21
     - 0.1%
   * - Outside any unit
     - 6
     - 0.0%
   * - Total
     - 20,463
     - 100.0%

The top is above the plan's 13,000 because of the solver, whose seven rows
come to 17,083 cells (83% of the top). ``det`` alone takes 8,566 cells. Its
multipliers form ``a*c`` and ``b*b`` exactly from 31-bit terms, as explained
in `det at full width`_, and also the numerators ``s*c`` and ``s*b``. The
correlation update adds 3,717 with its three window products and a holding
register for each partition, and the divider adds 2,315 for its eight
stages, which both numerators pass one cycle apart. Everything outside the
solver comes to 3,380 cells, about a quarter of the plan. The top's count
includes the noise estimator's held result, which was added after the freeze
to mend the write-back (run 017). The table is release 1.0's. Release 1.1's
adaptation hold added 230 cells to the routed top as an ECO, and 363 with the
repair's buffers. Release 1.2's top, with the hold and the settings taken once
per message, synthesizes to 20,766 cells. Release 1.3 adds no cell, because it
reconnects spare cells that the release 1.2 top already holds.
Release 1.4 adds clock gates at both levels (`Clock gates`_), and its
partition synthesizes to 15,109 cells. Release 1.6's lanes drop their tag
copies and take three more gates each, and the partition synthesizes to
14,706 cells. The top keeps release 1.4's 20,927 cells of its own.

Changes after the freeze
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Release
     - Run
     - Change
   * - 1.0
     - 017
     - The noise estimator holds its result for the write-back. Made in the
       RTL, and the top was rebuilt and signed off again.
   * - 1.1
     - 019
     - The adaptation hold (`Adaptation hold`_), in the top alone, made as a
       functional ECO on the routed release 1.0 top.
   * - 1.2
     - 020
     - Settings taken once per message (`Settings of a message`_) and spare
       cells in both levels (`Spare cells`_). Both levels rebuilt from the
       RTL.
   * - 1.3
     - 021
     - ADAPT_HOLD_ALL, the hold of every line in one write (`Adaptation
       hold`_), ID 0xEC04. Made in the top alone, as a metal-only ECO on the
       routed release 1.2 top with its spare cells. The partition is release
       1.2's.
   * - 1.4
     - 023
     - An all-layer revision of both levels. Release 1.3 is folded into the
       sources, registers that hold are clock gated at both levels
       (`Power`_), and every spare flop sits on a clock leaf and a reset net
       with room for one more load (`Spare cells`_). The function is release
       1.3's, and the ID stays 0xEC04, since it names the register map and
       the function, not the layout.
   * - 1.5
     - 024
     - Power and drop measured again over steady windows of the lengthened
       virus and traffic cases (`Workloads and power windows`_). No cell,
       wire or netlist changes, so the layouts, the function and the ID
       (0xEC04) are release 1.4's. The SRAM target becomes the SRAMs' own
       power (`SRAM power`_). The partition's virus standard-cell target
       missed by 0.038 mW and stayed open (`Targets and results`_).
   * - 1.6
     - 025
     - The partition rebuilt from the RTL with lanes that take their stage
       tags from pass control and gate their step registers and neighbour
       samples on their own load edges (`Lanes`_), and the top rebuilt on
       the new partition views with its RTL unchanged. The function, the
       ports, the pass schedule, the latency, every SRAM pin's activity and
       the ID (0xEC04) are release 1.5's. Every power goal is met.
   * - 1.7
     - 027
     - The fast grade. Both levels rebuilt once for 6.666 ns and signed off
       at 7.5 ns and 6.666 ns, with the error former's flag from two
       compares, the determinant's multipliers split into three products,
       the noise estimator's difference one bit narrower, the top's tree
       balanced gate by gate and spare antenna diodes at the top. The
       function, the ports, every port and SRAM access edge, the latency
       and the ID (0xEC04) are release 1.6's.
   * - 1.8
     - 028
     - Fill in both levels' GDS, the strip held to the kit's density rules,
       and timing, power and views with fill. RTL and layouts are release
       1.7's.
   * - 1.9
     - 029
     - The register port's core side cancels an access that it still holds
       when the request level falls, so a register reset that cuts a
       waiting RAM_DATA0 read no longer lets the next access be
       acknowledged unperformed (DR-74). The top is rebuilt from synthesis
       on. The partition, the ports, every port edge outside that case and
       the ID (0xEC04) are release 1.8's.

A change after release is made as an ECO on the released database when the
levels around it must keep what they have: the released views that
integration already holds, or after tape-out the base layers. Before
tape-out an ECO may add cells in free sites, as release 1.1 did. After
tape-out it changes metal and vias alone and reconnects the spare cells of
the base (`Spare cells`_). The ECO's RTL and bench changes are patches in
``eco/`` that the build applies to copies, so that ``rtl/`` and ``tb/`` keep
rebuilding the released database, and the ECO has its own sign-off
configuration with a frozen check against that database.

Every metal-only ECO starts with the same edit stage (``eco/metal_edit.tcl``).
It reads the level's routed database, runs the ECO's edit script, which
moves pins between nets and nothing else, and routes the changed nets again.
The router's own antenna cure is turned off, because it adds diodes. A net
that breaks the antenna rule after the route gets the nearest free spare
diode and is routed again, for at most three rounds. The stage stops if a
cell has been added, removed, moved or resized, fill included, after the edit
script and after every route, so a layout that it writes has the base's
cells in the base's places. ``make eco-edit-fails`` gives it an edit that
adds a buffer, where it must stop.

A trial edit, part of no release, proves each new base. It puts the spare
buffer nearest to a register input with setup and hold margin in series on
that input, and at the top it also wires the nearest spare diode onto the
buffer's input net, so that a diode is proven in metal alone even where no
net breaks the rule. ``make eco-trial`` runs it on both levels and judges the
edited layouts against the release layouts with the frozen check (base
layers, ports, pins, pin order and outline), routing, antennas, DRC, LVS and
equivalence, and with setup and hold at both grades.

A change is made as a rebuild when it must reach more than an ECO can, or
when the release is to become a new base, as release 1.2 is. The RTL and
bench patches of earlier ECOs are then folded into ``rtl/`` and ``tb/``, the
ECO stages and their release digests leave the main branch, and every level
is built from synthesis and signed off again. Each earlier release stays
buildable from its own commit.

Release 1.1 was an ECO. It left ``rtl/`` and ``tb/`` as released and placed
its patch logic into the routed release 1.0 top: its cells went into free
sites beside the registers that they join, no release cell moved, its
registers took nearby leaves of the clock tree and joined a scan chain, and
only the nets that it touched were routed again. Run 019 in the run records
has the figures. Release 1.2 folded that change into the RTL and rebuilt
both levels.

Release 1.3 was the first metal-only ECO. It worked on release 1.2's routed top
with the base layers taken as fixed, as after tape-out. At its commit
``rtl/``, ``tb/``, ``model/`` and the flow stayed release 1.2's, so ``make``
built the release 1.2 top first, and a check held the views under the edit (the partition's
netlist, DEF and GDS, its abstracts and the top's netlist, DEF and GDS) to the
digests of run 020. The RTL, bench and model changes are patches in
``eco/hold_all``, applied to copies under ``build/eco/hold_all``. The edit
changes connections alone: no cell is added, removed, moved or resized, fill
included, and only the changed nets are routed again. Besides spare cells
and their tie nets, it moves the data pins of the existing registers that the
change passes through, the merged ``can`` stage's hold bit and bits 2 to 0 of
the read data's hold register.

The new register is a spare flop with its clock and scan connections as
built. Its reset comes from a leaf of the synchronized core reset, the tree
that clears ADAPT_HOLD0 and ADAPT_HOLD1, chosen among the leaves with room
under the fanout limit of 8. The raw ``core_rst_n`` would not do, because it
reaches only the reset synchronizers and stage flops and is not held off by
``test_mode``. The logic takes 20 spare gates: the decode of address 0x05,
built on the release's own decode of address bits 7 to 4, the load mux into
the flop, the read decodes of 0x00 and 0x05 with the new values of read data
bits 2 to 0, and an OR into the hold bit of the merged ``can`` stage. The
flop stands about 250 um from that stage, so a spare buffer beside the flop
drives that net. Terms that the release netlist already computes (the
write strobe, the start of an access, the address decodes, RAM data valid and
write data bit 0) are found in it by their function and used as they are. The
flop's two tie cells stay in place with open outputs.

The edited top has a sign-off configuration of its own. The patched RTL,
synthesized whole with the release's script and settings, is the reference
for sign-off's equivalence and for the project's own proof of the routed
netlist, and the bench, RTL and gate-level checks run on the patched copies.
The frozen check holds the base layers, ports, pins, pin order and outline to
release 1.2's final layout, with goals of zero cells added, removed, resized
and moved. The limits are the top's locked ones. Run 021 has the figures.

Release 1.4 is a rebuild of both levels. It folds release 1.3's RTL and model
patches into ``rtl/`` and ``model/`` and its benches into ``tb/``, and the
testbench was locked as release 1.3's before any power work, so every bench
run judges release 1.3's function. The metal-only ECO stages and their
configuration have left the main branch, and release 1.3 stays buildable
from its own commit. Run 022 held the release 1.3 power figures that
release 1.4 was first judged against, and run 023 held release 1.4's, both
on the short cases of that time.

Release 1.5 changes no layout, so it is neither an ECO nor a rebuild. It
lengthens the virus and traffic cases and counts sign-off's power over their
steady windows. Run 024 measured release 1.3 again from its own commit, with
the new case files and windows, and release 1.4 on its released layouts,
and its figures replace those of runs 022 and 023.

Release 1.6 is a rebuild of both levels, from synthesis on, with the cases
and windows of release 1.5. Only the partition's RTL changes: the lanes, and
``ec_partition`` where the shared tap decodes are formed. No stage is merged,
because sign-off counts no glitch power and the pass schedule and the
gating bench's edges are tied to the stage count (DR-54). A lockstep bench
runs release 1.5's partition RTL, with its modules renamed from its commit,
beside every partition in all 12 main-bench runs and compares every
partition output and every bank pin on every edge, so the function and the
banks' own power cannot move unseen (DR-58). Run 025 has the figures.

Release 1.7 rewrites the error former, the determinant and the noise
estimator for timing and keeps release 1.6's function, ports, port edges,
RAM access edges and latencies (DR-59). Two lockstep benches hold it to
release 1.6's RTL, written from its commit with a suffix of their own for
each copy. The partition bench compares every partition output and bank
pin as before, now against release 1.6's partition. The top bench runs
release 1.6's whole top, partitions included, beside the current one and
compares every top output and every pin of the correlation and noise RAMs
(address, write data, enables and read data). Both compare on every
``core_clk`` edge of all 12 main-bench runs, at the core period of the grade
being judged, and each must stop on a one-bit change of a copy of the RTL at
both periods (DR-67).

Release 1.8 changes neither RTL nor layout. It adds fill to each level's GDS
after streaming, so the cells and routed wires, the netlists and the DEFs are
release 1.7's byte for byte, and the GDS without the fill datatype is too.
A metal-only edit after release carries the released Activ fill over
unchanged and makes the metal fill again, and an own check compares every
base layer of the edited GDS, fill included, with the released one (DR-72).
Run 028 has the figures.

Release 1.9 rebuilds the top from synthesis on with the register port's
cancel (DR-74) and keeps the partition's layout, netlist and GDS. The
top's reset_reg run cuts a waiting RAM_DATA0 read, so the top lockstep
bench's copy of release 1.6 takes the change of the commit that makes the
cancel, whose four files at release 1.6 are the text that it changed. Every
other unit is still compared with release 1.6's on every edge. Run 029 has
the figures.

Known risks
===========

Every lane reads and rewrites a coefficient bank on every cycle, so the
multipliers crowd the banks' pin edges. The same edge is where the virus hot
spots form, where the extra Metal5 straps take tracks from the lanes, and where
the lane clock buffers cluster. The first floorplan keeps a routing-only strip
along every pin edge and is judged on the congestion map at global route.

The SRAM read leaves about 1.35 ns at the slow corner for the register behind
it (5.29 ns clock-to-output with 5% OCV, scan flop setup and uncertainty), so
the clock skew to those registers matters.

The received-to-cancelled path crosses half the strip twice, so its bus stages
are fixed and the testbench checks its latency on every run.

The north channel beside the near partitions carries the most signals on the
top. It was widened to 32 rows for them, and most of the overflow of the first
route after the clock tree was still at ``u_part1``'s pins.
