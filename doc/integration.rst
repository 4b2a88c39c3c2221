=======================
Gangkhar-EC integration
=======================

Gangkhar-EC is an 8.02 x 0.87 mm strip placed between the transmit precoders to
the north and the receive path to the south. The sample ports sit at the
middle of the long edges, the register port and the test pins at the west end,
and the supply taps on TopMetal2 along the centerline. This page collects what
the chip needs to hook it up. Port lists, the register map and the exact
transfer rules are in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Functional
     - Shift
     - Where it enters
   * - ``core_clk``
     - 133.33 MHz
     - 25 MHz
     - middle of the south edge
   * - ``reg_clk``
     - 25 MHz
     - 25 MHz
     - west end

``core_clk`` must be 256 times the line symbol rate, because every line gets
exactly 256 cycles per sample. ``reg_clk`` is asynchronous to ``core_clk`` and
may have any phase. The register port's master must run on ``reg_clk``. The
block uses the rising edges only.

Resets
======

Both resets are active low and may be asserted at any time without a clock.
Each is released inside the block through a two-flop synchronizer, so the chip
need not synchronize the release. Both clocks must run while a reset is low,
for at least the minimum low time given in the specification. ``core_rst_n`` and ``reg_rst_n`` are independent, and
either may be pulsed alone in operation.

After ``core_rst_n`` is released the block clears its memories. It accepts
neither samples nor register accesses until STATUS.ready is set, about 2 us
later (256 clear cycles plus the reset and status stages).

Port timing
===========

The budgets in the interface's port table are external delays at the block's
pins, measured from the rising edge of the port's clock, with an
``sg13g2_buf_4`` driving each input and a 20 fF load on each output. For the
chip this means:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - The chip must
   * - ``ref_*``
     - deliver the inputs within 3.0 ns of the ``core_clk`` edge that launches
       them
   * - ``rx_*``
     - deliver the inputs within 3.4 ns
   * - ``can_*``
     - capture the outputs with no more than 3.0 ns of wire and setup
   * - ``reg_*``
     - keep its own path, in and out, within 20 ns of the 40 ns ``reg_clk``
       period
   * - ``scan_*``
     - keep its path within 20 ns of the 40 ns shift period

Every sample input is registered at the pin and every output comes from a
register. The cancelled sample of a received sample appears exactly 7 cycles
after it, against the 10 allowed.

Samples
=======

The transmit side sends one reference per line per symbol, round-robin in line
order, one every 8 cycles (line ``l`` at cycle ``8l`` of each 256-cycle
frame). The receive side sends each line's received sample 128 cycles after
its reference. A line starts when its first reference arrives, and received
samples sent before that are discarded without an error, so lines can be
brought up in any order. A line can be left idle by sending neither its
reference nor its received sample, and the other lines are not affected.

A partition's first reference sets a grid of 32-cycle windows, and every
later reference is accepted anywhere in its own window. References may thus
lag the grid by up to 31 cycles, as long as those of one partition stay in
slot order and at least two cycles apart. Received samples may come late by the margin given in the
specification and still have their steps applied. A sample outside these rules
sets a sticky error bit in STATUS and is dropped.

Register port for software
==========================

Every access is one four-phase handshake. The master raises ``reg_req`` with
the address, direction and write data, waits for ``reg_ack``, takes
``reg_rdata`` for a read, drops ``reg_req`` and waits for ``reg_ack`` to fall
before the next access. The master should never abandon an access: an access
issued during reset or initialization is simply acknowledged later.

Things software should know:

* After a core reset every register is at its reset value, so the
  configuration (NOISE_CFG, DELTA_CFG, CONTROL, BOUND_FIXED) is written again.
* After ``reg_rst_n`` alone, a write that was interrupted may or may not have
  been performed. Every register write can be repeated safely, so it is
  repeated.
* The sticky bits in STATUS stay set until STATUS_CLEAR is written with bit 0
  set.
* A RAM word is read by writing RAM_ADDR, then reading RAM_DATA0 (which
  fetches the word) and RAM_DATA1 to RAM_DATA3.

For example, to read the correlation terms of line 5, write 0x000A to RAM_ADDR
and read RAM_DATA0 to RAM_DATA3. ``r00`` is bits 29:0 of the assembled 64-bit
word and ``r01`` bits 60:30, sign-extended. Writing 0x0105 to RAM_ADDR instead
gives the noise word of line 5, with the mean in bits 23:0 (8 fraction bits)
and the current bound in bits 39:24.

Power-up sequence
=================

1. Apply the supplies and start ``core_clk`` and ``reg_clk``, with
   ``test_mode`` and ``scan_en`` low.
2. Hold ``core_rst_n`` and ``reg_rst_n`` low for at least their minimum
   lengths, then release them.
3. Read STATUS. The read is acknowledged when initialization has finished, and
   ready (bit 0) reads 1. A timeout of 10 us on this read is ample.
4. Write NOISE_CFG, DELTA_CFG, BOUND_FIXED and CONTROL where the reset values
   do not suit.
5. Start the references and then the received samples on the nominal
   schedule.
6. Read STATUS from time to time, and write STATUS_CLEAR after handling an
   error.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - ``test_mode``
     - 0 in operation. 1 in scan shift and capture, which holds both
       synchronized resets inactive so that the chains alone set the state.
   * - ``scan_en``
     - 1 while shifting, which also opens every clock gate. 0 in operation
       and in capture.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains of at most 1,600 flops each, one clock domain per chain.
       Chains 0 to 18 are on ``core_clk`` and chain 19 on ``reg_clk``.

Shift runs both clocks at 25 MHz, and capture runs them at their functional
rates. The SRAMs are not scanned and their BIST pins are tied off inside the
block, so the test program must treat their outputs as unknown in capture.

Supply
======

The block is fed through six VDD and six VSS taps on TopMetal2, on the strip's
centerline, alternating and starting with VDD half a pitch from the west end,
at a pitch of one twelfth of the strip length. The chip's TopMetal2 must reach
every tap. The static IR budget of the block is met only with all twelve taps
connected, and it assumes that the chip's own grid holds the taps within the
chip's share of the drop.
