=======================
Gangkhar-EC interface
=======================

Gangkhar-EC takes references from the transmit precoders on its north side and
received samples from the receive path on its south side, and returns the
cancelled samples to the south. Software reaches it through a 16-bit register
port at the west end. All sample ports are synchronous to ``core_clk`` and the
register port to ``reg_clk``. Edges are rising edges of ``core_clk`` counted at
the top ports, and the latency constants (``RX_TO_CAN``, ``PASS_START``,
``Y_READY``, ``UPD_LAT``) are those of the specification.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 15 14 38

   * - Port
     - Dir
     - Width
     - Side
     - Budget
     - Meaning
   * - ``ref_valid``
     - in
     - 1
     - north, centre
     - 3.0 ns
     - a reference is presented
   * - ``ref_line``
     - in
     - 5
     - north, centre
     - 3.0 ns
     - its line, 0 to 31
   * - ``ref_data``
     - in
     - 12
     - north, centre
     - 3.0 ns
     - reference sample, two's complement
   * - ``rx_valid``
     - in
     - 1
     - south, centre
     - 3.4 ns
     - a received sample is presented
   * - ``rx_line``
     - in
     - 5
     - south, centre
     - 3.4 ns
     - its line
   * - ``rx_data``
     - in
     - 14
     - south, centre
     - 3.4 ns
     - received sample, two's complement
   * - ``can_valid``
     - out
     - 1
     - south, centre
     - 3.0 ns
     - a cancelled sample is presented
   * - ``can_line``
     - out
     - 5
     - south, centre
     - 3.0 ns
     - its line
   * - ``can_data``
     - out
     - 16
     - south, centre
     - 3.0 ns
     - cancelled sample ``e``, saturated
   * - ``can_update``
     - out
     - 1
     - south, centre
     - 3.0 ns
     - ``|e|`` exceeded the line's bound. A step follows unless the line
       is held (ADAPT_HOLD0, ADAPT_HOLD1 and ADAPT_HOLD_ALL)
   * - ``reg_req``
     - in
     - 1
     - west end
     - 20 ns
     - register request
   * - ``reg_we``
     - in
     - 1
     - west end
     - 20 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - west end
     - 20 ns
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - west end
     - 20 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - west end
     - 20 ns
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - west end
     - 20 ns
     - read data, valid while ``reg_ack`` is high
   * - ``core_clk``
     - in
     - 1
     - south, centre
     -
     - 133.33 MHz
   * - ``core_rst_n``
     - in
     - 1
     - south, centre
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - west end
     -
     - 25 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - west end
     -
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - west end
     -
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - west end
     - 20 ns in ``shift``
     - 1 while shifting
   * - ``scan_in``
     - in
     - 20
     - west end
     - 20 ns in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - west end
     - 20 ns in ``shift``
     - chain outputs

The sample budgets are external delays on ``core_clk`` (7.5 ns) and the
register and scan budgets on ``reg_clk`` and the shift clock (40 ns). Every
budget uses an ``sg13g2_buf_4`` driver and a 20 fF load. Chain ``4p+c`` runs
through chain ``c`` of ``u_part<p>``, chains 16 to 18 hold top registers on
``core_clk`` and chain 19 those on ``reg_clk``.

Partition ports
===============

``ec_partition`` has the parameter ``LANES`` (3, with 2 to 4 accepted). Its
ports carry a 3-bit slot instead of a line, where line ``l`` is slot
``l div 4`` of partition ``l mod 4``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 14 49

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``ref_valid``, ``ref_slot``, ``ref_data``
     - in
     - 1, 3, 12
     - north
     - reference
   * - ``win_valid``, ``win_slot``
     - out
     - 1, 3
     - north
     - window message, once per pass
   * - ``win_x0``, ``win_x1``, ``win_x128``, ``win_x129``
     - out
     - 12 each
     - north
     - ``x(n)``, ``x(n-1)``, ``x(n-96)``, ``x(n-97)``
   * - ``upd_valid``, ``upd_slot``, ``upd_seq``, ``upd_enable``
     - in
     - 1, 3, 1, 1
     - north
     - update message header
   * - ``upd_g0``, ``upd_g1``, ``upd_shift``, ``upd_bound``
     - in
     - 16, 16, 5, 16
     - north
     - step mantissas, shift ``R`` and next bound
   * - ``status_init_done``
     - out
     - 1
     - north
     - initialization done (level)
   * - ``status_ref_error``, ``status_rx_error``, ``status_late_step``
     - out
     - 1 each
     - north
     - sticky error bits
   * - ``status_clear``
     - in
     - 1
     - north
     - one-cycle pulse clearing the sticky bits
   * - ``rx_valid``, ``rx_slot``, ``rx_data``
     - in
     - 1, 3, 14
     - south
     - received sample
   * - ``can_valid``, ``can_slot``, ``can_seq``
     - out
     - 1, 3, 1
     - south
     - error message header, with the sequence bit of the sample
   * - ``can_data``, ``can_update``, ``can_bound``
     - out
     - 16, 1, 16
     - south
     - ``e``, update flag and the bound it was compared with
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - south
     - clock and the top's synchronized reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - chain ends

The window message carries the two samples that leave the line's window,
which at other values of ``LANES`` are ``x(n-32*LANES)`` and
``x(n-32*LANES-1)``. All north pins sit at the north end of the partition's
centre channel and all south pins at its south end. Every input is registered at the pin and every
output comes straight from a register. The budgets are in the specification.

An update message sampled at edge ``U`` is in the store from ``U+1``. A pass
that starts at ``U+2`` or later applies it, and a received sample sampled at
``U+1`` or later is compared with its bound. After a reset the first reference
that the partition takes is one sampled at the edge at which
``status_init_done`` rises, and one sampled an edge earlier is ignored. The
top's figure for the first reference (edge 264) comes from the top's own ready
register and does not carry over to the partition's pins.

Sample transfers
================

Every sample transfer is a single-cycle valid with its fields. At most one
reference and one received sample can be presented per edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Transfer
     - Timing
   * - Reference
     - ``ref_valid`` is high for the cycle before edge ``F``, with ``ref_line``
       and ``ref_data``, and is sampled at ``F``. The nominal schedule is
       line ``l`` at ``F = 8l + 256n``. The host keeps the references of
       each partition at one fixed phase, the one set by the first reference
       after STATUS.ready. Any reference may come up to 30 edges after its
       edge on that phase. One that comes exactly 31 edges late is accepted,
       but the next reference of its partition, if on time, is dropped with
       ``ref_error``. One that comes before its edge, or 32 edges or more
       after it, is dropped itself.
   * - Received sample
     - ``rx_valid`` is high for the cycle before edge ``R``, with ``rx_line``
       and ``rx_data``. Nominally ``R = F + 128`` for the same line.
   * - Cancelled sample
     - ``can_valid`` is high for exactly one cycle, after edge
       ``R + RX_TO_CAN - 1``, and is sampled at ``R + RX_TO_CAN``. Its
       ``can_line``, ``can_data`` and ``can_update`` are valid in that cycle.
       Cancelled samples leave in the order of their received samples.

When ``can_valid`` is low the other ``can`` outputs carry no meaning, and
``can_valid`` is low from reset onward until a cancelled sample is due. A
received sample that is dropped or discarded produces no cancelled sample.
Before STATUS.ready, ``ref_valid`` and ``rx_valid`` are ignored. After a
core reset, counting the first ``core_clk`` edge after ``core_rst_n`` rises as
edge 0, the first reference that the block takes is one sampled at edge 264.
The delay is the two synchronizer flops, the two distribution stages, the
256-word initialization of the banks and the path to the partition's
reference register. A reference sampled at edge 263 is ignored.

Inside the strip the partition ports use the same single-cycle valids. The
reference reaches the partition's input register at ``F + 2`` and the received
sample at ``R + 2``. The partition drives ``can_*`` from the second register
after its ``rx`` input register, two edges later. The window message leaves
once per pass, early enough to reach the top before the pass's ``Y_READY``.
The update message is written into the update store at ``R + UPD_LAT``. The
top forwards ``can_data`` as ``e``, ``can_update`` as the flag and
``4*slot + p`` as the line of partition ``p``, and passes the same message to
the solver.

Register port
=============

Handshake
---------

The port is a four-phase request/acknowledge handshake on ``reg_clk``:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Master
     - Block
   * - 1
     - raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
       stable
     - performs the access in the core domain
   * - 2
     -
     - raises ``reg_ack``, with ``reg_rdata`` valid for a read
   * - 3
     - drops ``reg_req``
     -
   * - 4
     -
     - drops ``reg_ack``

The master holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` from raising
``reg_req`` until it sees ``reg_ack``, and raises ``reg_req`` again only after
``reg_ack`` has fallen. ``reg_rdata`` stays valid while ``reg_ack`` is high and
has no meaning after a write. The number of cycles per access is not fixed.

Inside, the port side (on ``reg_clk``) accepts ``reg_req`` in its idle state
only when the synchronized core acknowledge is 0. It captures the address, data
and direction into hold registers that take no reset and raises a request
level to the core. When the synchronized core acknowledge is 1, it captures the
core's read data, drops the request level and raises ``reg_ack``. ``reg_ack``
falls once ``reg_req`` has fallen and the synchronized acknowledge is back at
0. The core side performs a request only when it is out of reset and
initialization is done, raises its acknowledge level after the access with the
read data in a hold register that takes no reset, and drops the acknowledge
when the request level falls. If the level falls before the access is
performed, which only a register reset can do, the core side abandons the
access without an acknowledge. Both levels cross through ``ec_sync``.

``reg_clk`` runs at 40 ns at both speed grades, so the steps on the register
side take the same time at both, and the access itself lands on a
``core_clk`` edge that depends on the phase of the two clocks. With a master
that raises and drops ``reg_req`` on falling ``reg_clk`` edges and answers
within one cycle:

.. list-table::
   :header-rows: 1
   :widths: 36 28 18 18

   * - From ``reg_req`` rising to
     - Cycles
     - 133.33 MHz (7.5 ns)
     - 150 MHz (6.666 ns)
   * - request level at the core's synchronizer
     - 1.5 ``reg_clk``
     - 60 ns
     - 60 ns
   * - access performed
     - 1.5 ``reg_clk`` and 2 to 3 ``core_clk``
     - 75.0 to 82.5 ns
     - 73.3 to 80.0 ns
   * - ``reg_ack`` rising
     - 4.5 ``reg_clk``
     - 180 ns
     - 180 ns
   * - ``reg_ack`` falling, end of the transfer
     - 7.5 ``reg_clk``
     - 300 ns (40 ``core_clk``)
     - 300 ns (45 ``core_clk``)

Register map
============

Registers are 16 bits wide in the ``core_clk`` domain, at 8-bit addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xEC04
     - [15:8] block, 0xEC. [7:0] revision, 0x04 for release 1.3 (release 1.0
       read 0x01, release 1.1 read 0x02 and release 1.2 read 0x03)
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] bound_fixed: every bound is BOUND_FIXED
   * - 0x02
     - BOUND_FIXED
     - RW
     - 0x0000
     - [15:0] fixed bound
   * - 0x03
     - NOISE_CFG
     - RW
     - 0x0604
     - [3:0] k, rate shift of the noise mean (0 acts as 1). [13:8] mult,
       bound multiple in Q4.2 (1.5 at reset)
   * - 0x04
     - DELTA_CFG
     - RW
     - 0x0000
     - [2:0] regularization exponent above 16, ``d = 2^(16+n)``
   * - 0x05
     - ADAPT_HOLD_ALL
     - RW
     - 0x0000
     - [0] hold of every line. 1 stops the adaptation of all 32 lines,
       whatever ADAPT_HOLD0 and ADAPT_HOLD1 hold. From release 1.3
   * - 0x06
     - ADAPT_HOLD0
     - RW
     - 0x0000
     - [15:0] hold of lines 15 to 0, bit ``l`` for line ``l``. 1 stops the
       line's adaptation
   * - 0x07
     - ADAPT_HOLD1
     - RW
     - 0x0000
     - [15:0] hold of lines 31 to 16, bit ``l-16`` for line ``l``
   * - 0x08
     - STATUS
     - RO
     -
     - [0] ready. [1] overrun. [7:4] ref_error of partitions 3 to 0.
       [11:8] rx_error. [15:12] late_step
   * - 0x09
     - STATUS_CLEAR
     - WO
     -
     - [0] 1 clears every sticky bit of the top and the partitions
   * - 0x0A
     - INIT_DONE
     - RO
     -
     - [3:0] partitions 3 to 0 done. [4] top done
   * - 0x10
     - RAM_ADDR
     - RW
     - 0x0000
     - [5:0] word. [8] RAM, 0 for ``u_corr_ram`` and 1 for ``u_noise_ram``
   * - 0x11
     - RAM_DATA0
     - RO
     -
     - fetches the whole addressed word into the holding register and
       returns bits 15:0
   * - 0x12
     - RAM_DATA1
     - RO
     -
     - bits 31:16 of the holding register
   * - 0x13
     - RAM_DATA2
     - RO
     -
     - bits 47:32 of the holding register
   * - 0x14
     - RAM_DATA3
     - RO
     -
     - bits 63:48 of the holding register

Bit ``p`` of each STATUS group belongs to ``u_part<p>``. Bits outside the
listed fields read 0 and ignore writes, and so do all other addresses. A write
to a read-only register is ignored, and STATUS_CLEAR reads 0. The RAMs are
never written from the port.

The RAM words hold, for line ``l``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Word
     - Contents
   * - ``u_corr_ram[2l]``
     - [29:0] ``r00``, [60:30] ``r01``, [63:61] zero
   * - ``u_corr_ram[2l+1]``
     - [29:0] ``r11``, [63:30] zero
   * - ``u_noise_ram[l]``
     - [23:0] ``M``, [39:24] bound, [63:40] zero

Words 32 to 63 of ``u_noise_ram`` stay zero.

The solver takes CONTROL, BOUND_FIXED, NOISE_CFG and DELTA_CFG, and the
line's restart bit, once for each error message, at the edge at which it
starts the message (its first correlation RAM read), and uses those values
for the whole message. A write performed at edge ``W`` applies to every
message started after ``W`` and to none started at ``W`` or before, so a
message always sees each register's old value or its new one, never a mix.
The message of a sample received at ``R`` starts at edge ``R+6`` when no
other message or window holds the RAM, and later when it waits behind them.
A line's sample is compared with the bound that its previous error message
set, so a new fixed bound (for example 0 to 300) reaches each line's flag one
sample after its step. A sample is held when its line's bit (in ADAPT_HOLD0
or ADAPT_HOLD1) is 1 or ADAPT_HOLD_ALL[0] is 1. A write to any of the three
applies to every sample that reads the hold after the write is performed. The
top's merged ``can`` stage reads both the line's bit and ADAPT_HOLD_ALL[0]
for a sample received at ``R`` at edge ``R+5``, so a write performed at edge
``R+4`` or earlier applies to it and one performed at ``R+5`` or later does
not. The port registers ``reg_req`` on the first ``reg_clk`` edge after it
rises and raises the request level on the next. The core takes the level
through two synchronizer flops and performs the write on the third
``core_clk`` edge after the level rises (`Handshake`_). A write raised by a
master that waits for the next falling ``reg_clk`` edge after a ``core_clk``
edge ``E`` is therefore performed at ``E+11`` to ``E+16`` at 133.33 MHz and
at ``E+12`` to ``E+18`` at 150 MHz, so one raised at ``R-12`` (``R-14``)
always applies to the sample received at ``R`` and one raised at ``R-6``
(``R-7``) never does. STATUS shows a partition's sticky
bit a fixed number of cycles after the event, the same for every partition.

Where requests meet
===================

Error and window messages on the correlation RAM
------------------------------------------------

The start of an error message fixes the settings that it uses, so the edge at
which a message that waits starts is given here. The error message of a
sample received at ``R`` reaches the solver at ``R+6``, and messages start in
the order in which their samples arrived. An error message holds the
correlation RAM at its start ``S`` and at ``S+1``. A window message holds it
for four edges from its start ``E`` (reads at ``E`` and ``E+1``, writes at
``E+2`` and ``E+3``). The window of a pass that starts at edge ``P`` is ready
at ``P+6`` and can start from ``P+7``. At each edge at which the RAM is free,
one message starts, the first of these that applies:

1. a window that has waited 16 edges from ``P+7`` without starting, so from
   ``P+23``;
2. the oldest error message that has arrived;
3. a ready window, unless a sample was received at an edge ``R`` with
   ``R+3`` to ``R+5`` covering this edge.

Among windows of one kind the lowest partition goes first. The queue holds
four error messages besides the one that starts, so an error message is
dropped only when four others still wait after that edge's start. In effect a
message starts at ``R+6`` unless one ahead of it still holds or waits for the
RAM, and it then starts two edges after that one, or four edges after a window
that has waited 16 edges. A window that has waited less never delays an error
message. For example, a sample received three edges after three others, which
arrived on consecutive edges, starts its message at ``R+9``.

Solver and register port on a RAM
---------------------------------

Each top RAM is single-port. Error and window messages take it as the rule
above gives, and register reads come after both. A RAM_DATA0 read therefore
waits for a cycle in which neither message needs that RAM, and at the nominal
schedule such a cycle comes within a few cycles. The word fetched is the RAM content at that cycle,
with every solver write before it and none after.

All four parts of one fetch come from the holding register, so RAM_DATA0 to
RAM_DATA3 read in any order after one RAM_DATA0 give one consistent word, even
while the solver rewrites it. ``r00`` and ``r01`` of a line share a word and so
always belong to the same sample. ``r11`` is in the next word and needs its own
fetch, which may see a later sample. RAM_DATA1 to RAM_DATA3 before the first
RAM_DATA0 after reset return an undefined value.

Sample ports
------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Reference while the previous pass of its partition is still reading
       and no other reference waits
     - accepted, its pass starts on the cycle after the last read
   * - Reference while an accepted reference of its partition still waits
     - dropped, ``ref_error`` set
   * - Second reference in one window of its partition
     - dropped, ``ref_error`` set
   * - Reference with a slot that its window does not expect (out of turn)
     - dropped, ``ref_error`` set, and the window stays open for the expected
       slot
   * - No reference in a window
     - legal, only that line skips a sample
   * - Received sample with a fresh ``y``
     - cancelled sample after ``RX_TO_CAN``
   * - Received sample for an armed slot without a fresh ``y``
     - dropped, no cancelled sample, ``rx_error`` set
   * - Received sample for a slot that is not armed
     - discarded, no error
   * - Received sample that reaches the partition after its slot's next pass
       has started and before that pass's ``Y_READY``
     - the order is free: it may meet the old ``y`` or the new one, or find
       none. The host must not send one there.
   * - Update message written at ``R + UPD_LAT`` and the slot's next pass
       start ``S``
     - applied if ``S > R + UPD_LAT``. Otherwise the pass does not see it,
       and the step waits in the store
   * - Step still in the store when a later pass of its slot starts
     - dropped, ``late_step`` set
   * - Error message that arrives while four others still wait after that
       edge's start
     - dropped, no update message for that sample, ``overrun`` set

The last two rows are the late-update case. For example, a received sample
that comes so late that ``R + UPD_LAT >= S_next`` is still cancelled, but its
step misses the next pass. The next sample's update message then overwrites
it, so ``late_step`` is set only when no newer message for the slot reaches
the store before the pass after.

Every window message must be served before the same partition sends its next
one, 32 cycles later, because the window sums never recover from a lost one.
At the nominal schedule the solver serves it within a few cycles. The host must
therefore keep received samples to the schedule, one every 8 cycles on
average. A run of received samples two cycles apart or closer would hold the
RAM for error messages alone, and the outcome for the window sums is then not
specified.

Registers against status and configuration
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - STATUS_CLEAR in the same cycle as a new error reaches the sticky bit
     - the order is free, so the bit may end set or clear
   * - Configuration write while an error message of some line is in the
       solver
     - that message completes with the settings that it took at its start,
       and every message started after the write uses the new value
   * - Hold write (ADAPT_HOLD0, ADAPT_HOLD1 or ADAPT_HOLD_ALL) acknowledged
       before the line's sample is sampled at the top port (edge ``R``)
     - that sample and every later one are held (for a clear, they adapt
       unless the other hold register still holds the line)
   * - Hold write whose ``reg_req`` rises after edge ``R+2`` of the line's
       sample
     - that sample follows the old value, every later one the new value
   * - Hold write whose handshake spans edges ``R`` to ``R+2``
     - the order is free for that sample, and fixed for every later one
   * - Hold write while an error message of a line whose bit changes is in
       the solver's queue or pipeline
     - that message completes with the bit that it carries, and every later
       message of the line uses the new value. A step never sees the bit
       change half-way, so its enable and its noise update always agree
   * - Hold set while the line's step waits in the update store, or while the
       pass that applies it runs
     - the step is applied, and the line's coefficients change once more.
       From the next sample on, no step is sent
   * - ADAPT_HOLD0 or ADAPT_HOLD1 written while ADAPT_HOLD_ALL[0] is 1
     - every line stays held. The new bits are stored and apply from the
       first sample that reads ADAPT_HOLD_ALL[0] as 0
   * - ADAPT_HOLD_ALL[0] cleared while some lines' own bits are 1
     - from the first sample that reads the 0, each line follows its own bit,
       so those lines stay held without a gap. Setting a line's own bit
       before clearing ADAPT_HOLD_ALL keeps it held through the release
   * - CONTROL[0] written from 1 to 0 (fixed bound released)
     - all 32 restart bits are set, and each line's next error message starts
       its noise mean from zero, so the next bounds are small and steps resume.
       A held line's mean stays at zero, and its steps resume only after the
       hold is released
   * - CONTROL[0] written from 0 to 1
     - the next error message of each line sets its bound to BOUND_FIXED, and
       the mean keeps following ``|e|``, except on a held line, whose mean
       stays

Register access during reset or initialization
-----------------------------------------------

No new access is performed while the core is in reset or initializing. A
request raised then is captured by the port side and performed once, right
after initialization ends, and is then acknowledged. A STATUS read issued at
any time after a core reset is therefore acknowledged only when the block is
ready, and reads ready as 1. An access raised in the first ``reg_clk`` cycle
after ``reg_rst_n`` is released alone is taken once the release has passed the
port's two-flop reset synchronizer. Each of its steps then comes one or two
``reg_clk`` cycles later than the Handshake table gives, depending on where
the release falls against ``reg_clk``.

Reset during a transfer
-----------------------

A transfer in flight when either reset is asserted is performed with its own
address and data or not at all. The master never sees ``reg_ack`` for a
transfer that was not performed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Phase at the reset
     - ``core_rst_n`` asserted
     - ``reg_rst_n`` asserted
   * - 1, before the core's acknowledge has reached the first ``reg_clk``
       synchronizer flop
     - the request waits and is performed once after initialization, then
       acknowledged. A write performed before the reset is cleared with the
       register and performed again.
     - the port side returns to idle and no ``reg_ack`` is given. The core
       side performs the access if it has not yet seen the request level
       fall, and abandons it otherwise. A RAM_DATA0 read abandoned after
       its RAM read has started still loads RAM_DATA1 to RAM_DATA3. The
       master repeats the access.
   * - 1, with the core's acknowledge already in the first synchronizer flop
     - the transfer completes its four phases with the data read before the
       reset, and is not repeated. A write's register is at its reset value.
     - as above
   * - 2
     - the transfer completes
     - ``reg_ack`` falls, and the transfer was performed
   * - 3
     - the transfer completes
     - ``reg_ack`` falls, and the transfer is complete
   * - 4
     - no effect on the port
     - no effect on the core

When both resets are asserted together, the port side returns to idle and the
core is reset, so a transfer in phase 1 is performed before the resets or not
at all, and never after them. After a core reset every register is at its
reset value, so software writes its configuration again.
