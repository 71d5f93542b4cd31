FDE interface specification
===========================

The block has four interfaces on two clocks. Antenna chips, channel taps and equalized chips are on clk
(115.2 MHz). The AHB-Lite register file and the interrupt are on hclk (76.8 MHz), asynchronous to clk. This
document gives what you see at the ports and in the registers. The processing behind them is given in the
specification (``doc/plan.rst``), whose control rules decide every case below.

The document describes release 1.3. Release 1.3 adds an interrupt on the weights-valid bits (bit 2 of
IRQ_ENABLE and IRQ_STATUS), and each rule that it adds or changes is marked "new in release 1.3". The ports
are those of release 1.2.

Ports
-----

All inputs are sampled and all outputs driven on the rising edge of their clock. Chips and taps are two's
complement.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 115.2 MHz (8.680 ns)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, at least 8 clk cycles
   * - hclk
     - in
     - 1
     -
     - register file clock, 76.8 MHz (13.020 ns)
   * - hresetn
     - in
     - 1
     - async
     - register file reset, active low, at least 4 hclk cycles
   * - ant_valid
     - in
     - 1
     - clk
     - one chip of both antennas in this cycle
   * - ant0_i, ant0_q, ant1_i, ant1_q
     - in
     - 12 each
     - clk
     - antenna chips, integer
   * - tap_valid
     - in
     - 1
     - clk
     - a tap beat is offered
   * - tap_ready
     - out
     - 1
     - clk
     - the block takes the offered beat
   * - tap_user
     - in
     - 3
     - clk
     - user of the tap set, 0 to 5
   * - tap_last
     - in
     - 1
     - clk
     - last beat of a tap set
   * - tap_i, tap_q
     - in
     - 16 each
     - clk
     - tap, Q14 (16384 = 1.0)
   * - out_valid
     - out
     - 1
     - clk
     - an equalized chip is offered
   * - out_ready
     - in
     - 1
     - clk
     - the despreader takes the chip
   * - out_user
     - out
     - 3
     - clk
     - user of the chip
   * - out_last
     - out
     - 1
     - clk
     - chip 127 of the user's block
   * - out_i, out_q
     - out
     - 16 each
     - clk
     - equalized chip, antenna-chip LSB with 4 fraction bits
   * - hsel, hwrite, hready
     - in
     - 1 each
     - hclk
     - AHB-Lite select, direction, and ready of the previous transfer
   * - haddr
     - in
     - 12
     - hclk
     - AHB-Lite byte address
   * - htrans
     - in
     - 2
     - hclk
     - IDLE, BUSY, NONSEQ or SEQ
   * - hsize
     - in
     - 3
     - hclk
     - transfer size, only 2 (word) is legal
   * - hwdata
     - in
     - 32
     - hclk
     - write data
   * - hreadyout, hresp
     - out
     - 1 each
     - hclk
     - transfer done and ERROR response
   * - hrdata
     - out
     - 32
     - hclk
     - read data
   * - irq
     - out
     - 1
     - hclk
     - interrupt, level, high while any enabled IRQ_STATUS bit is set
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - static
     - 1 in scan, opens the clock gates and bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs, chains 0 to 6 on clk and chain 7 on hclk
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs

Antenna chips
-------------

A cycle with ``ant_valid`` = 1 carries one chip of both antennas. Beats must be at least 20 clk cycles apart,
and the chip rate is one beat every 30 cycles on average, and any 128 consecutive beats must span at least
3,683 clk cycles. There is no ready signal. Beats are counted from the
first beat after the core leaves reset, and beats during the core reset are ignored and not counted. With
ALIGN = a, a block is the 128 beats whose count mod 128 runs from a to a + 127. Beats before the first block
start are discarded.

If the spacing rule is broken, the input FIFO can overflow, and then the block being filled is dropped as
below.

Tap sets
--------

The channel estimator sends a tap set as 32 beats on ``tap_valid``/``tap_ready``: antenna 0 taps 0 to 15, then
antenna 1 taps 0 to 15, every beat with the same ``tap_user``, and ``tap_last`` on the 32nd. A beat is
transferred in a cycle with ``tap_valid`` and ``tap_ready`` both 1. You must hold a beat's data stable until it
is taken.

``tap_ready`` is 0 while the core is in reset, in cycles in which the taps macro serves the transform or the
tail unit, and before the first beat of a set while all eight tap slots are taken. A slot is taken from the
first beat of a set until the set is discarded or its taps are retired. With six users holding slots, a set
can wait on ``tap_ready`` until the next block start.

The beats up to and including ``tap_last`` form one set. A set with other than 32 beats, with more than one
``tap_user``, or with ``tap_user`` 6 or 7 is discarded at its ``tap_last`` beat, and TAP_ERRORS is incremented
once. A discarded set changes nothing else.

A good set's T jobs run at the end of a later block, and its weights take over for the user at the second
block start after that. Until then the user keeps its current weights. Sets are processed in arrival order,
one per block.

Equalized chips
---------------

Each active user's block leaves as 128 chips in chip order, the last with ``out_last`` = 1, on
``out_valid``/``out_ready``. Within a block, users leave in increasing order of ``out_user``, and blocks leave
in order. The output holds a chip until it is taken. A user that is not active in a block sends nothing for
that block.

While ``out_ready`` is low and the 8-entry output FIFO fills, the job pipeline freezes and the block in
process takes longer. A block's lateness is the time it waits, once complete, for the previous block to end.
A block without T jobs recovers 256 cycles of lateness and a block with T jobs recovers none. For a freeze
within one block, with d the delay from the beat of its chip 127 to the write into the chip buffer:

* Nothing is lost while the freeze stays below about 542 − d cycles less the block's lateness. A longer
  freeze drops the next block that finds its chip buffer half still held (see below).
* The output is the same as without the stall unless a tap set is pending and the freeze before the end of
  slot 27 (3,584 job cycles after the block start) exceeds about 257 cycles less the lateness. The set's T jobs and takeover then move one block
  later, so that user's output of one block is computed with its old weights.

Sustained back-pressure must keep the freeze below 256 cycles a block for no block to be dropped, and below
about 85 cycles a block for tap sets to be taken at the full rate of about two in three blocks. The second
limit needs ``out_ready`` high in at least about 85% of the cycles of the I2 output bursts. For example, with
six users and ``out_ready`` low in 3 of every 8 cycles the freeze is about 384 cycles a block and about one
block in five is dropped. At 2 of every 8 cycles each block with T jobs leaves about 222 cycles of lateness,
which falls by only 34 cycles a block, so tap sets wait several blocks for their T jobs.

AHB-Lite register file
----------------------

The register file is an AHB-Lite slave on hclk. Only word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) to
offsets 0x00 to 0x24 are legal, and they complete with zero wait states and OKAY. Any other address or size
gets the two-cycle ERROR response and changes nothing. IDLE and BUSY transfers get a zero-wait OKAY. Writes
to read-only registers are ignored with OKAY. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 14 53

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4644_4501
     - [31:0] identification
   * - 0x04
     - ENABLE
     - RW
     - 0
     - [5:0] user enables
   * - 0x08
     - NOISE
     - RW
     - 0x0002_8F5C
     - [31:0] σ², unsigned Q24 in units of \|H\|² (0x0002_8F5C = 0.01)
   * - 0x0C
     - ALIGN
     - RW
     - 0
     - [6:0] chip index of block start within the beat count mod 128
   * - 0x10
     - STATUS
     - RO
     - 0
     - [5:0] weights valid for each user, as the core last reported, and [16] configuration transfer in
       flight or due
   * - 0x14
     - DROPS
     - RO
     - 0
     - [15:0] dropped blocks, wrapping
   * - 0x18
     - TAP_ERRORS
     - RO
     - 0
     - [15:0] discarded tap sets, wrapping
   * - 0x1C
     - BLOCKS
     - RO
     - 0
     - [15:0] processed blocks, wrapping
   * - 0x20
     - IRQ_ENABLE
     - RW
     - 0
     - [0] drop, [1] tap error, [2] valid change (new in release 1.3)
   * - 0x24
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] drop, [1] tap error, [2] valid change (new in release 1.3)

``irq`` is the OR over bits 0 to 2 of IRQ_STATUS AND IRQ_ENABLE. Both registers are reset to 0 by
``hresetn`` only. Each IRQ_STATUS bit is set by an event of the status transfer and stays set until it is
written with a 1.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Bit
     - Set when a received status word
     - Not compared
   * - 0
     - shows a DROPS count that differs from the one held
     - the first word after ``hresetn`` and the first word after ``rst_n``
   * - 1
     - shows a TAP_ERRORS count that differs from the one held
     - the first word after ``hresetn`` and the first word after ``rst_n``
   * - 2
     - shows valid bits that differ from STATUS[5:0] (new in release 1.3)
     - the first word after ``hresetn`` only

A change that the core makes while ``hresetn`` is low may or may not set its bit after the release.

A bit is set one hclk cycle after the received word shows in STATUS, DROPS or TAP_ERRORS. Bit 2 is set by a
valid bit that rises when a tap set takes over as well as by one that falls when a user is disabled. The first
word after ``hresetn`` is not compared because STATUS has just been reset. The first word after ``rst_n`` is
compared for bit 2 (new in release 1.3), so a core reset that clears valid weights sets it, while the counts
returning to 0 set neither bit 0 nor bit 1.

ENABLE, NOISE and ALIGN take effect in the core after the configuration transfer, a few tens of clk cycles
after the write. ENABLE is sampled at each block start, NOISE when the weight unit starts a tap set, and
ALIGN as soon as it arrives. The counts and valid bits are read as received through the status transfer and
lag the core by a similar time.

The address-phase registers have no reset and sample every cycle with ``hready`` = 1, so an address phase in
the first cycle after ``hresetn`` rises is recorded. While the register file is still in its synchronized
reset, it holds ``hreadyout`` low in that data phase and then completes the recorded transfer. No transfer is
accepted while ``hresetn`` is low.

Because the address-phase registers have no reset, they are known only after a cycle with ``hready`` = 1.
For integration, ``hready`` must be 1 outside the data phases of this block, apart from wait states of
another slave, and it must never be taken from this block's ``hreadyout`` outside them. The four-state check
of the netlist runs under this condition.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A tap set for user u arrives while an earlier set for u waits for T jobs or for its takeover
     - Both are processed in arrival order. Each takes over at its own block start, so u runs one block
       with the earlier set's weights and then changes to the later one. No set is merged or dropped.
   * - ENABLE changes while a block is in process
     - The block in process keeps the enables it sampled at its start. The change applies from the next
       block start. A user that is disabled there loses its valid bit and stays silent after it is enabled
       again, until a tap set takes over while it is enabled.
   * - A register is written while a configuration transfer is in flight
     - The write completes on the bus at once. The transfer in flight carries the values loaded when it
       started, and a second transfer with the new values follows when the first has returned to idle. Two
       writes close together can therefore reach the core in one transfer, and the core never sees a mix
       of two loads.
   * - hresetn while a configuration transfer is in flight
     - The holding register is not reset, so the core either completes the load with the old values or
       does not load. The transfer that follows the reset then carries the reset values.
   * - rst_n while a configuration transfer is in flight
     - The core's registers return to reset values, and after the release the core requests a new
       transfer of the register file's current values.
   * - out_ready is low while a block is in process
     - The job pipeline freezes and the block takes longer. The limits under Equalized chips decide whether
       a pending tap set moves one block later or a block is dropped.
   * - Chip 0 of a new block arrives while the half it needs is still held
     - The whole new block is dropped, DROPS is incremented, and the next accepted block starts every user
       with t_prev of zero. Blocks already accepted are never lost.
   * - A new DROPS, TAP_ERRORS or valid-bit change arrives in the cycle IRQ_STATUS is written with a 1 for
       that bit (the valid-bit change is new in release 1.3)
     - The set wins and the bit stays 1.
   * - IRQ_STATUS is written with 1 for a bit that is already clear, or with 0 for a set bit
     - Nothing changes.
   * - ALIGN changes
     - The block being filled is discarded without a drop, and the next block starts at the first beat
       whose count mod 128 equals the new ALIGN, with t_prev of zero. Blocks already complete are processed
       normally. Writing the value already in force does nothing.
   * - A tap set and a block start meet on the free tap slots
     - A slot retired at a block start is free from that cycle. Whether a waiting set takes it in that
       cycle or a few cycles later is free, and it cannot change the block in which the set's T jobs run.
   * - The first AHB transfer in the first cycle after hresetn rises
     - The transfer is recorded and completes after ``hreadyout`` has been held low for the rest of the
       synchronized reset.

Resets
------

rst_n alone clears the core: blocks in process and waiting, tap sets, valid bits, output chips in flight
and the counts. The register file keeps its values, and after the release the core receives them without a
write. Every user is silent until a new tap set takes over for it. If STATUS[5:0] was not 0, the first status
word after the release sets IRQ_STATUS[2] (new in release 1.3). hresetn alone returns the register file to
its reset values and clears IRQ_STATUS and IRQ_ENABLE, and the core then receives the reset configuration,
so every user is disabled from the next block start and a non-zero ALIGN is replaced by 0. The valid bits
that fall there set IRQ_STATUS[2], which does not raise ``irq`` until IRQ_ENABLE[2] is written with a 1 (new
in release 1.3). The core keeps its counts. You must hold each reset for at least its minimum length.
