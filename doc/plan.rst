FDE chip equalizer specification
================================

The block ``fde`` equalizes the HSUPA uplink of one sector-carrier. It takes two antennas of 12-bit I/Q
chips at 3.84 Msps, equalizes up to six users in the frequency domain with per-bin MMSE weights, and sends
16-bit I/Q chips with a user index to the despreader. The core clock is 115.2 MHz, exactly 30 cycles a chip,
so one 128-chip block lasts 3,840 cycles. The block is one flat level in IHP SG13G2 with nine kit SRAM
macros. The AHB-Lite register file runs on its own 76.8 MHz clock.

The ports, registers and protocols are given in the interface specification (``doc/interface.rst``). The
bit-exact arithmetic is implemented in ``model/fde_arith.py`` and the block-level behaviour in
``model/fde_model.py``. Where this document and the model disagree, the model is wrong.

This document describes release 1.4. Release 1.3 adds an interrupt on the weights-valid bits and release 1.4
opens the unit clock gates in reset, each as a metal-only change on release 1.2's base layers (see Metal-only
ECO). What each adds is marked "new in release 1.3" or "new in release 1.4".

Processing of one block
-----------------------

The uplink has no cyclic prefix, so each block is made circular before it is equalized a second time. One
transform pipeline runs every job of a block. A job streams 128 samples in and 128 samples out.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Job
     - Input
     - Output
   * - A, B
     - chips of antenna 0 or 1
     - block spectrum Y0 or Y1
   * - I1(u)
     - combined bins W0(u)·Y0 + W1(u)·Y1, inverse
     - first-pass chips of user u, of which the tail unit keeps chips 113 to 127
   * - F0(u), F1(u)
     - chips of antenna 0 or 1 with the correction c(u, a) added to chips 0 to 14
     - corrected spectra Y0'(u), Y1'(u)
   * - I2(u)
     - combined bins W0(u)·Y0'(u) + W1(u)·Y1'(u), inverse
     - final chips of user u, sent to the output
   * - T0, T1
     - 16 taps of antenna 0 or 1 of one tap set, zero-padded
     - channel spectra H0, H1 for the weight unit

The correction for antenna a is c = t_cur − t_prev. The current tail t_cur is the spill of the user's last 15
first-pass chips through taps 1 to 15 of antenna a. The previous tail t_prev is the same convolution of the
previous block's last 15 final chips, computed after I2(u) and kept in the tails memory. The tail unit
computes both with LANES complex MAC lanes (default 2).

The weights are W_a = conj(H_a) / (\|H0\|² + \|H1\|² + σ²), computed once for every tap set by the weight
unit, which needs one reciprocal a bin.

Number formats
--------------

All arithmetic is two's complement. ``sat16`` clamps to [−32768, 32767], ``>>`` is an arithmetic shift, and
every product is exact.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Quantity
     - Bits
     - Scale
   * - antenna chip r
     - 12
     - integer, one antenna-chip LSB
   * - time-domain transform samples, first-pass and final chips, tails t and c, out_i and out_q
     - 16
     - Q4 chip units, 16 = one antenna-chip LSB
   * - taps h (tap_i, tap_q)
     - 16
     - Q14, 16384 = 1.0
   * - chip spectra Y, Y', combined bins Z
     - 16
     - Y = DFT(r)/8 in antenna-chip LSB
   * - channel spectra H
     - 16
     - Q12, 4096 = 1.0, H = DFT(h)/4 with h in Q14
   * - σ² (NOISE register)
     - 32, unsigned
     - Q24 in units of \|H\|², 2^24 = 1.0
   * - denominator D
     - 34, unsigned
     - Q24
   * - weights W
     - 16
     - Q12, 4096 = 1.0

The transform scales by a 7-bit mask S, one bit a stage. A scaled stage halves its butterfly outputs with
rounding, an unscaled stage saturates them.

======== ========== ============================== =========================
Job      Mask S     Gain                           Output
======== ========== ============================== =========================
A, B, F  1111111    1/128                          Y = DFT(r << 4)/128 = DFT(r)/8
T0, T1   0000011    1/4                            H = DFT(h)/4
I1, I2   0000000    1 (the inverse without 1/128)  Q4 chips
======== ========== ============================== =========================

Because the inverse has no 1/128, an inverse of a spectrum in Y units with weights of 1.0 returns the chips
in Q4 units, so no further shift is needed between the jobs.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every rounding adds half an LSB and shifts down (round half up).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Rule
   * - butterfly, scaled stage
     - ``sat16((a ± b + 1) >> 1)``. The clamp only acts on a difference of 32767 and −32768, which would
       otherwise give 32768.
   * - butterfly, unscaled stage
     - ``sat16(a ± b)``
   * - −j rotation in stages 1, 3, 5
     - (b.im, −b.re), exact on 17 bits before the butterfly
   * - twiddle multiply
     - ``sat16((v·w + 8192) >> 14)`` per component, w from a table of rnd(16384·e^(−2πje/128)) with rnd
       rounding half away from zero
   * - inverse
     - input and output conjugated with ``sat16(−im)``
   * - combiner
     - ``sat16((W0·Y0 + W1·Y1 + 2048) >> 12)`` per component, both products summed before the rounding
   * - tails
     - ``sat16((Σ h[k]·x[128+m−k] + 8192) >> 14)``, k = m+1 to 15, one rounding for each output
   * - correction and F input
     - ``c = sat16(t_cur − t_prev)``, F input ``sat16((r << 4) + c[n])`` for n < 15
   * - weights
     - see below

Note that the half-up rounding of the seven scaled stages leaves a mean offset of about +0.7 LSB in every
bin of Y. An inverse gathers it on chips 0 and 1 of a first pass (about +60 and +28 in Q4 units on each
component). It is part of the arithmetic and must be reproduced exactly.

Weights
~~~~~~~

For each bin with H0 = (a0, b0), H1 = (a1, b1) and σ² from NOISE:

1. D = a0² + b0² + a1² + b1² + σ² on 34 bits, and D = 1 if it is 0.
2. z = leading zeros of D in 34 bits, Dn = D << z, so 2^33 ≤ Dn < 2^34.
3. R = floor(2^50 / Dn), an 18-bit value with 2^16 < R ≤ 2^17.
4. f(h) = sat16(shift(h·R, z − 26)), where shift(P, n) is P << n for n ≥ 0 and
   (P + 2^(−n−1)) >> (−n) for n < 0.
5. W0 = (f(a0), f(−b0)) and W1 = (f(a1), f(−b1)), with −b exact on 17 bits.

The σ² used for a tap set is the value in force in the core when the weight unit starts that set. With one
antenna and σ² = 0.01 (NOISE = 0x0002_8F5C), \|H\| = 1 (a0 = 4096) gives W0 = 4055, which is 0.990, and
\|H\| = 0.1 (a0 = 410) gives W0 = 20480, which is 5.00. These are the two values the self-check of the model
prints.

Transform
---------

The transform is a 128-point radix-2² single-path delay feedback pipeline, decimation in time. It takes its
input in bit-reversed order (position p carries x[bitrev7(p)]) and gives its output in natural order. The
delay lines of 1 to 32 samples are flops, and the 64-sample line of stage 6 is the two-port macro. General
twiddle multipliers sit before stages 2, 4 and 6 only. The exact order of operations is:

.. code-block:: text

   v[p] = x[bitrev7(p)]
   for k in 0..6, s = 2^k
     k = 2 or 4:  v[p] = twmul(v[p], (p mod s) * BR2[(p / s) mod 4] * (32 / s)),  BR2 = [0, 2, 1, 3]
     k = 6:       v[p] = twmul(v[p], p - 64) for p = 64..127
     for each p with (p mod 2s) < s:
       b = v[p+s], rotated by -j if k is odd and (p mod s) >= s/2
       v[p], v[p+s] = a + b, a - b, scaled or saturated by bit k of S
   X[k] = v[k]

The latency L from position 0 in to bin 0 out is fixed and at most 142 cycles. Jobs run back to back, and
each job carries its own inverse flag and scale mask. The registers of the transform run on a clock gated by
``advance``, so nothing in the pipeline changes while it is 0. The delay-line macro stays on clk and is not
accessed in those cycles, because ``advance`` also gates its enables.

Job order and latency budget
----------------------------

A slot is 128 job cycles, and a job cycle is a cycle with ``issue_advance`` = 1 (see Output back-pressure). In
slot s, at position p, the feed issues the read for its job, and the sample enters the transform R = 6 job
cycles later. The same 6-cycle path serves every job type: read address register, macro read, capture
register, three multiply and sum stages, and the combined-bin register. The combine path from weight read to
combined bin is therefore 6 cycles, the registered SRAM read included.

===================================== ===========================================================
Slots                                 Jobs
===================================== ===========================================================
0, 1                                  A, B
2                                     idle
3 to 8                                I1(0) to I1(5)
9, 10                                 F0(0), F1(0)
8+3u, 9+3u, 10+3u for u = 1 to 5      F0(u), I2(u−1), F1(u)
26                                    idle
27                                    I2(5)
28, 29                                T0, T1 of one tap set, else the block ends after slot 27
===================================== ===========================================================

Jobs of users that are not active in the block are idle slots, so a block always takes 28 slots (3,584
cycles) or 30 slots with T jobs (3,840 cycles). I2(u) and F(u) use spectrum half 1 for even u and half 0 for
odd u. Half 0 also holds the block spectrum, which I1(5) has finished reading before F0(1) in slot 11
writes it.

The budgets follow from this order.

* Transform latency. A job that reads a spectrum in bit-reversed order two slots after the job that writes
  it reads bin bitrev7(p) at position p. The writer's bin b is written R + L + b + w cycles after the
  writer starts, with w = 2 cycles of write-back. The read must come in a later cycle than the write, so
  256 + p > R + L + w + bitrev7(p) for every p. The worst case is p − bitrev7(p) = −105 (p = 7 and 15), which
  gives L < 256 − 105 − 6 − 2 = 143. L is therefore at most 142 cycles.
* Tail deadline. The last first-pass chip of I1(u) leaves the transform (3 + u)·128 + R + L + 127 cycles
  after the block start, and F0(u) needs c(u, 0) at its position 0. For user 0 that leaves
  9·128 − 3·128 − 6 − 142 − 127 = 493 cycles to load the taps and t_prev, run 2 × 120 complex MACs and write
  c. Every later user has at least 621 cycles. c(u, 1) is needed two slots later.
* Weight deadline. T1's last bin is written 29·128 + R + L + 127 + w = 3,989 cycles after the start of the
  T block. The set takes over at the second block start after the T block, at least 3,840 + 3,584 = 7,424
  cycles after that start. The weight unit therefore has 3,435 cycles, and it must finish within 3,300
  (assertion).
* Block work. The last chip of I2(5) leaves the transform 27·128 + R + L + w + 127 = 3,733 cycles after the
  block start. The 3,840-cycle limit applies to this work, counted from the block start. The testbench
  measures ``block_cycles`` at the ports from the beat of chip 127, which adds the input and output FIFO
  delays (a few cycles in the RTL) and the block's lateness (see Output back-pressure). After
  a block with T jobs the lateness can reach about 257 cycles with legal input (for example a block with
  29-cycle gaps), and the port figure can then exceed 3,840 although the work does not. With regular
  30-cycle spacing the lateness is a few cycles, and the workload measures 3,736.
* Transform load. 26 transforms for six users take 3,328 cycles, 87% of the block. With T jobs the
  pipeline is busy for 3,584 of 3,840 cycles.

Control rules
-------------

Input and block alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``ant_valid`` beat is one chip of both antennas. Beats are counted from the first beat after the core
leaves reset (stream index q = 0, 1, ...). With ALIGN = a, a block is the 128 chips with q mod 128 = a to
a + 127 (mod 128), and the chip index is n = (q − a) mod 128. Chips before the first chip 0 are discarded.
Beats must be at least 20 cycles apart. An 8-entry FIFO for each antenna holds the chips while the feed
reads that chip buffer.

The input fills the half that the last completed block did not use (half 0 first). A block is complete when
chip 127 is written, and it then waits for the sequencer. When chip 0 of a new block arrives and the half it
needs still holds a pending block or a block in process, the whole new block is dropped, DROPS is
incremented, and the next accepted block carries restart = 1. A FIFO overflow, which only a broken spacing
rule can cause, drops the block being filled in the same way.

A half is released after the feed has read the last chip of the block that uses it, whether or not user 5
is active. The sequencer releases it when it issues slot 26 position 0 (job cycle 26·128 after the block
start). This is the same ``issue_advance`` cycle in which the chip buffer is read for slot 25 position 127,
so the first write of the input to the freed half comes at least one cycle after the last read. The block
goes on with its remaining jobs.

When a new ALIGN value reaches the core and differs from the one in force, the block being filled is
discarded without counting a drop, and filling starts again at the next chip with q mod 128 = ALIGN. That
block carries restart = 1. A discarded block leaves its half to the next block. A configuration load that
leaves ALIGN unchanged does not disturb the input. The first block after a core reset also carries
restart = 1.

Block start
~~~~~~~~~~~

A block starts in the first job cycle in which it is complete and the previous block has ended. At the start
the sequencer takes these steps in order:

1. en[u] = ENABLE bit u as the core holds it at that moment. valid[u] is cleared where en[u] is 0.
2. The tap set whose T jobs ran in the block before the previous one takes over for its user u. The user's
   tap slot and weight slot become the new ones and valid[u] = en[u]. The old weight slot is free at once,
   and the old tap slot is freed at the next block start, because the tail jobs of the previous block still
   read it.
3. active[u] = en[u] and valid[u].
4. prev_ok[u] = active[u], and u was active in the previously processed block, and restart is 0.

valid[u] is set only by a takeover. A user that is disabled and enabled again, or that is given a tap set
while disabled, stays silent until a tap set takes over while it is enabled. Its first output block is then
exact, with t_prev of zero.

The cur job of an active user uses t_prev from the tails memory if prev_ok[u] is 1, else zero, and writes c
over it. The prev job after I2(u) writes t_prev for the next block. Both use the tap slot that was current at
the start of the block whose chips they convolve.

Tap sets
~~~~~~~~

A tap set is the beats up to and including the one with ``tap_last``. It is accepted only if it has exactly
32 beats (antenna 0 taps 0 to 15, then antenna 1 taps 0 to 15), all with the same ``tap_user``, and
``tap_user`` is less than 6. Any other set is discarded at its ``tap_last`` beat, and TAP_ERRORS is
incremented once. Beats after the 32nd are not written.

A set takes the lowest free tap slot of eight when its first beat is accepted, and keeps it until it is
discarded or retired. ``tap_ready`` is 0 before the first beat of a set while no tap slot is free, in any
cycle in which the feed or the tail unit uses the taps macro, and while the core is in reset. Within a set it
depends only on the macro port. Accepted sets wait in arrival order.

At slot 28 of a block, T0 and T1 of the oldest complete pending set run in slots 28 and 29 if the next block
is not already complete. Otherwise no T jobs run and the block ends after slot 27, which returns 256 cycles
to a late schedule. The set takes the lowest free weight slot. A free weight slot always exists, because at
most six slots are current, one belongs to the set of the previous T block and one to the set of this block.

The weight unit starts when T1's last bin is written. A set for a disabled user is processed and takes over
like any other, with valid[u] = 0.

With six users holding tap slots, eight slots leave room for two sets in flight. A set that arrives while
both are taken waits on ``tap_ready`` until the next block start retires an old slot, so the block sustains
about two tap updates in three blocks at full load.

Status counts
~~~~~~~~~~~~~

DROPS, TAP_ERRORS and BLOCKS are 16-bit counters in the core domain that wrap and are cleared by the core
reset. BLOCKS is incremented when a block ends, including blocks without an active user. The register file
shows them as received through the status transfer.

Tail unit
---------

The tail unit captures chips 113 to 127 of every I1 and I2 job and queues them, up to four jobs of 15 chips,
in words 192 to 255 of the tails memory. A job enters the MAC lanes only once its last chip is in the memory,
and only the job being computed is held in flops. The single port of the tails memory serves, in this order
of priority:

1. a feed read of c,
2. a captured chip from the 4-word queue of words that feed reads displaced,
3. a captured chip written directly,
4. the MAC engine, which loads a job, reads t_prev and writes c or t_prev.

Because the queue drains before the engine is served, the engine never reads a queued chip before it is
written. The unit test runs the job order of the block, with and without random feed reads, and gives these
figures against the 493-cycle tail deadline:

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 24

   * - LANES
     - Busy cycles a job
     - Worst margin, c ready to F0 read
     - Most jobs held
   * - 1
     - about 295
     - 129 cycles
     - 4
   * - 2
     - about 185
     - 304 cycles
     - 2
   * - 4
     - about 130
     - 347 cycles
     - 1

An assertion checks that a capture never starts on a queue entry that is still held.

Output back-pressure
--------------------

The output FIFO holds 8 entries of {user, last, i, q}. Back-pressure freezes the job pipeline in two stages
one cycle apart. fde_output drives ``issue_advance``, which holds the sequencer, the read addresses and every
macro read request. ``advance`` is the same signal one cycle later and holds everything from the capture
registers on: combiner, transform, write-back, tail capture and the T writes to the weights. A read
therefore always returns in a cycle that advances. ``issue_advance`` is 1 only while the FIFO count after
this cycle plus ``issue_advance`` itself is below 8, so the FIFO never overflows. The tail MAC lanes, the
weight unit, the input and the tap input keep running. No chip of an accepted block is lost by
back-pressure. A freeze only lengthens the block in process, by about the number of cycles that
``out_ready`` is low while final chips are in flight.

Block b starts when it is complete, d cycles after its chip 127 arrives, plus its lateness, which is the
time it waited for block b − 1. Here d is the input delay of chip 127. A block without T jobs takes 3,584
cycles and so recovers 256 cycles of lateness, and a block with T jobs recovers none. Two limits follow for
a freeze within block b.

* Tap takeover. The T decision is taken at the end of slot 27, 3,584 job cycles after the start. Block
  b + 1 is complete 3,840 + d cycles after chip 127 of block b. If the freeze before the end of slot 27
  exceeds about 257 cycles less the lateness, block b + 1 is already complete at the decision, so no T jobs
  run. A pending set's T jobs and takeover then move one block later, and that user's output of one block
  differs from an unstalled run. Nothing is lost.
* Drops. The half of block b is released 3,328 job cycles after its start and must be free before chip 0 of
  block b + 2 arrives, nominally 3,840 + 30 cycles after chip 127 of block b. Nothing is lost while the
  freeze before slot 26 stays below about 3,870 − 3,328 − d = 542 − d cycles less the lateness. A longer
  stall drops whole blocks at the input as described above, counts each in DROPS, and the next accepted
  block restarts with t_prev of zero.

The sustained limits seen at the output port are given in the interface specification.

Memories
--------

Every macro read is registered in a capture register next to the macro before any logic. All macros are on
clk. The BIST inputs are tied inactive and DLY is tied to 1.

.. list-table::
   :header-rows: 1
   :widths: 17 30 53

   * - Instance
     - Kit macro
     - Map (word = {re[31:16], im[15:0]} unless stated)
   * - u_chip_buffer0/1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - half·128 + chip index; {i, q} each sign-extended to 16 bits
   * - u_spectrum0/1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - half·128 + bin; half 0 holds the block spectrum and Y'(u) of odd users, half 1 holds Y'(u) of even
       users; port A writes, port B reads
   * - u_weights0/1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - macro = weight slot >> 2, address = (weight slot & 3)·128 + bin; [63:48] W0 re, [47:32] W0 im, [31:16] W1 re,
       [15:0] W1 im. T0 writes H0 into [63:32] and T1 writes H1 into [31:0] with the bit mask, and the
       weight unit then rewrites the whole word
   * - u_taps
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - tap slot·32 + antenna·16 + tap index; {tap_i, tap_q}
   * - u_tails
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - (user·2 + antenna)·16 + m, m = 0 to 14, t_prev or c in words 0 to 191; 192 + entry·16 + n − 113,
       chip n of a queued tail job, in words 192 to 255
   * - u_delay_line
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - the 64-sample line of stage 6, 64 words used

At the slow corner the macros need 5.1 to 5.4 ns (1P 256x32), 5.3 to 5.6 ns (2P 256x32) and 6.4 to 6.7 ns
(1P 512x64) from clock to read data. The weights read path leaves about 1.1 ns of the 8.68 ns period for wire
and skew after the read, 0.26 ns of uncertainty, about 0.5 ns of derate and the capture register's setup.

Clocks, resets and modes
------------------------

====== ============ ============= ================================================
Clock  Port         Period (ns)   Domain
====== ============ ============= ================================================
clk    clk          8.680         core and every macro
hclk   hclk         13.020        AHB-Lite register file, asynchronous to clk
shift  clk, hclk    50.0          scan shift at 20 MHz, each domain on its own chains
====== ============ ============= ================================================

Each domain has an active-low reset, rst_n for clk and hresetn for hclk. It is asserted asynchronously and
released through a 2-flop synchronizer in its own domain. In ``scan_mode`` the raw port is used. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Effect when asserted alone
   * - rst_n
     - 8 clk cycles
     - Clears the core: stream index, halves, pending blocks, tap slots and pending sets, valid bits,
       output FIFO, and the counts. Chips in flight are lost. ``tap_ready`` is 0 and ``ant_valid`` is
       ignored. After the release the core requests the configuration and loads the register file's current
       ENABLE, NOISE and ALIGN, so no register write is needed. Until that load the core holds ENABLE 0,
       NOISE 0x0002_8F5C and ALIGN 0. Users produce output again once new tap
       sets take over.
   * - hresetn
     - 4 hclk cycles
     - Returns the register file to its reset values and clears IRQ_STATUS. The reset configuration
       (ENABLE 0, NOISE 0x0002_8F5C, ALIGN 0) is then sent to the core, which treats it as any
       configuration load: every user is disabled at the next block start and loses its valid bit, and an
       ALIGN that was not 0 restarts the block alignment. The core keeps its stream index and its counts.

The assertion reaches every flop of the domain within the reset tree delay. The minimum lengths are set by the
four-phase handshakes, because a reset of one side must last until the other side has seen it. A pulse of a
few ns on hresetn while the core holds the configuration acknowledge can let the register file drop its
request before the core has seen it, so that the two sides no longer agree on the state of the handshake. With
4 hclk cycles and the 2-flop release, at least 65 to 78 ns pass before a new request, while the core drops its
acknowledge within about 35 ns. In the same way 8 clk cycles and the release give at least 78 ns before the
core raises a new status request, while hclk drops the status acknowledge within about 52 ns.

The configuration crosses to clk through a four-phase request and acknowledge on a 45-bit holding register
{ENABLE, NOISE, ALIGN} that has no reset, so a reset during a load cannot corrupt it. The hclk side loads the
holding register only while no transfer is in flight. A transfer starts when the register file differs from
the last value sent, once after hresetn, and when the core asks for one after its own reset. STATUS[16]
(configuration busy) is derived on the hclk side and is 1 while a transfer is in flight or due. The status
crosses to hclk the same way, continuously, as a 55-bit word of the valid bits, the three counts and a mark
on the first word after rst_n. The register file takes no count change from a marked word, so the counts
returning to 0 after a core reset raise no interrupt.

New in release 1.3, the status synchronizer also compares the valid bits of each word that it loads with the
ones it holds (STATUS[5:0]) and registers a difference as ``valid_change_event``, like the drop and tap-error
changes, and IRQ_STATUS[2] takes it. Only the first word after hresetn is not compared, because STATUS has
just been reset. The marked word after rst_n is compared, so a core reset that clears valid weights raises the
valid-change interrupt. IRQ_STATUS[2], IRQ_ENABLE[2] and the read-back of both follow bits 0 and 1, and
``irq`` is the OR over bits 0 to 2 of IRQ_STATUS AND IRQ_ENABLE.

The modes are ``func`` and ``shift``. In ``func``, scan_en and scan_mode are held at 0. In ``shift``,
scan_mode is held at 1, which opens the clock gates and bypasses the reset synchronizers, and scan_en is a
timed input at 50 ns, so both shifting and the change to capture are timed. Chains 0 to 6 are on clk and
chain 7 on hclk.

Port budgets
~~~~~~~~~~~~

============================== ================ ===========================
Interface                      Edge             Budget
============================== ================ ===========================
antenna chips                  west             input 3.9 ns
channel taps                   west             4.3 ns in and out
equalized chips                east             3.5 ns in and out
AHB-Lite and irq               south            6.5 ns in and out
scan (shift mode)              south            10 ns in and out
============================== ================ ===========================

A budget counts from the mean clock arrival at the port registers, so the SDC sets the external delays with
``at_mean_arrival``, and the balanced insertion of up to 2.7 ns is part of each budget. An antenna input that
changes 3.9 ns after the clock reaches the port registers leaves 8.68 − 3.9 − 0.26 ns, less the register's
setup, for the path from the pin.

Floorplan
---------

The core is a 3:2 rectangle sized from the synthesized netlist at a starting utilization of 52%, counted as
cells and macros over the core. The nine macros take 786,959 µm² (four 1P 256x32 of 49,490 µm², two 1P 512x64
of 150,100 µm² and three 2P 256x32 of 96,270 µm²). The first synthesis gave 67,757 logic cells (buffers and
ties aside) with 1,040,171 µm² of logic, which sets the core at 2,296.32 × 1,530.90 µm and a starting
utilization of 51.97% (run place-5). The estimate of about 2,020 × 1,345 µm before synthesis assumed about
32,000 cells. The core size was fixed at RTL freeze and is set in flow/settings.tcl, not recomputed.

The die is the outline that the chip sees, so it is 3:2 as well. The core must start on a row boundary
(a multiple of 3.78 µm) and on the site grid (0.48 µm), so the margins are 7.56 µm in y and 11.52 µm in x.
This gives a die of 2,319.36 × 1,546.02 µm, whose width is 0.33 µm over 1.5 times its height (less than
one site), and 3,585,800 µm² against the 3,600,000 µm² goal. The earlier die of 2,316.48 × 1,553.58 µm had
equal margins of 10.08 and 11.34 µm and a ratio of 1.491.

Data flows from west to east. Every macro has all its signal pins on one long edge and stands along the
outline with that edge facing the core. A macro on the north side is placed R0 and one on the south side
MX. Macros are not rotated.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Macro
     - Orientation
     - Position
   * - u_weights0, u_weights1
     - R0
     - north edge, west and east halves, with the read registers and the combiner along their pin edges
   * - u_chip_buffer0
     - R0
     - west edge, above u_chip_buffer1
   * - u_chip_buffer1
     - MX
     - west edge, facing u_chip_buffer0 across the channel with the input FIFOs and read registers
   * - u_spectrum0
     - R0
     - east edge, above u_spectrum1
   * - u_spectrum1
     - MX
     - east edge, facing u_spectrum0 across the channel with the output FIFO
   * - u_taps, u_tails
     - MX
     - south edge, west, below the tap input and the tail unit
   * - u_delay_line
     - MX
     - south edge, east, below the transform's last stage

The AHB-Lite pins and the register file use the gap between u_tails and u_delay_line. Antenna and tap pins
are on the west edge and the output pins on the east edge. Halos and channels are sized from the pin counts
and the congestion map, and the placer is kept out of channels narrower than that.

Clock tree
----------

The clock enters at the middle of the south edge, and a buffered trunk takes it to the centre of the core
before it branches. Its wires have the default width, as every clock net does. The branches to the macros leave the trunk first.
The insertion delay to every sink of clk, the macro clock pins included, is at most 2.7 ns at every corner.
The kit has no dedicated clock buffers, so the tree is built from its buffers, inverters and clock gates,
with a fanout of at most 8. The leaves are sg13g2_buf_4, each driving a cluster of at most 8 sinks (about
40 fF). The bound that sizes them is sign-off's clock-pin slew of at most 150 ps at the typical corner, not
the Liberty's 2.5 ns. A buf_1 leaf gives about 167 ps at 39 fF, and buf_4 keeps room for the slow corner.
Inside the tree, on the trunk and on the macro branches the wires are long, so those buffers stay
sg13g2_buf_16. The tree builder adds no dummy loads. Every clock gate drives leaf buffers and never its
registers directly, because sg13g2_slgcp_1 alone gives about the same slew as a buf_1. The transform (enabled by ``advance``), the tail unit and the weight unit each
have a clock gate, and the banks that load on few cycles have gates of their own (see Clock gates). The
delay-line macro of the transform stays on clk, and its enables are gated instead.

Clock gates
~~~~~~~~~~~

The power report of release 1.0 gave 91.3 mW at the workload, with 2,229 registers outside every clock gate,
so the register banks that load on few cycles are put behind gates of their own. Each bank is chosen from
its load condition in the RTL and is gated by an ``fde_clock_gate`` (sg13g2_slgcp_1) whose enable is the
load enable that the whole bank already shares. scan_mode opens every gate. A gated register keeps its own
load enable and its asynchronous reset, so it behaves the same while scan_mode holds its gate open, and it
needs the clock for nothing but its load.

============================  ============  ====  ================  ==============================  =========  =======  ===========
Gate                          Clock net     Root  Enable            Bank                            Registers  Duty     Saving (mW)
============================  ============  ====  ================  ==============================  =========  =======  ===========
u_input.u_fifo_gate           fifo_clk      clk   ``push``          chip FIFO entries               456        1/30     1.72
u_input.u_beat_gate           beat_clk      clk   ``ant_valid``     chip capture (``beat_data``)    48         1/30     0.18
u_output.u_fifo_gate          fifo_clk      clk   ``chip_push``     output FIFO entries             288        0.20     0.91
u_sequencer.u_block_gate      block_clk     clk   ``block_update``  block-start bank                86         2/3,840  0.36
u_status_sync.u_holding_gate  holding_clk   clk   ``start``         status holding register         55         1/12.5   0.24
u_status_sync.u_status_gate   status_clk    hclk  ``load``          received status word            55         0.12     0.16
u_config_sync.u_holding_gate  holding_clk   hclk  ``start``         configuration holding register  45         0        0.15
u_config_sync.u_config_gate   config_clk    clk   ``load``          core configuration (``cfg_*``)  45         0        0.22
u_tap_input.u_queue_gate      queue_clk     clk   ``queue_push``    tap set queue                   48         0        0.23
u_regfile.u_register_gate     register_clk  hclk  ``write_strobe``  control registers               47         0        0.16
u_writeback.u_queue_gate      queue_clk     clk   ``job_push``      descriptor queue                30         1/128    0.12
============================  ============  ====  ================  ==============================  =========  =======  ===========

The gates carry 1,203 registers, and 1,033 registers stay on clk and hclk. ``block_update`` is
``advance && (start || take_taps)`` in the sequencer, whose ``advance`` is ``issue_advance``, and its bank
holds the user flags, the slot tables, the tap sets and the weight slots. The received status word includes
``bus_first``, and the control registers include IRQ_ENABLE[1:0]. IRQ_ENABLE[2], new in release 1.3, is
not in that bank. It sits on a spare flop of the free hclk tree, so its write enable selects its D input
through a mux. The duty is the share of cycles with the enable high at six users, and a duty of 0 means
that the enable rises only after a register write, a reset or a tap set. The status handshake takes about
12.5 core cycles a round. The saving is the release 1.0 power of the bank's registers times the share of cycles with the enable low, 4.45 mW in
all. It leaves out the leaf clock buffers behind a closed gate, which stop as well, and the gate's own power
of about 3 to 7 µW. The whole workload run has fewer output chips than the six-user load, so the output FIFO
saves a little more there.

Every gate whose registers have an asynchronous reset also opens while that reset is asserted. These are
four bank gates (u_sequencer.u_block_gate, u_status_sync.u_status_gate, u_config_sync.u_config_gate and
u_regfile.u_register_gate) and the three unit gates that stop the transform, the tail unit and the weight
unit while they are idle (u_fft.u_clock_gate, u_tail.u_clock_gate and u_weight.u_clock_gate, new in release
1.4). A reset held low from power-up has no falling edge, so in simulation these registers take their reset
values only on a clock edge. The other seven bank gates serve registers without a reset.

Registers that load in every cycle of ``advance`` or ``issue_advance`` stay on clk, because their gate would
be open in nearly every cycle. Every register of u_feed loads on ``advance`` or ``issue_advance``, and its
spectrum and weight captures load on four cycles in ten and launch the worst path at release 1.0
(u_feed.capture_stage[4] to u_feed.u_combiner.partial_re[114]), so u_feed has no gate and that cone stays on
clk at both ends. The output FIFO's pointers, its count, ``issue_advance`` and ``advance`` stay on clk too, because
``issue_advance`` is recomputed from itself in every cycle. Behind the FIFO's push-or-pop enable it would
stay set after a stall, and the transform would freeze while the sequencer runs on. Counters and the
synchronizers are left on the free clock.

Each gate is driven from the register tree near its bank rather than from the trunk, to keep the
common-path credit of the paths that it serves. The tree builder would hang these gates on its macro
tree and delay the whole register tree to balance them, which took registers to 3.16 ns at the slow
corner, so the flow builds their trees itself. Each gate drives one root buffer beside it (buf_8 for up to
64 sinks, buf_16 above) and leaf buffers of at most 8 sinks, with a level of buf_8 between for the two
FIFOs. Its clock pin first goes onto the net of the nearest free register of its clock, and is then moved
up the buffers that drive that net to the one whose arrival best takes back the gate and its tree, within
800 µm of that net's driver and never onto the trunk or a port's net. Each bank is then clocked near the
mean of its clock's free registers, as the port budgets of u_input and u_output and the register file
need. hclk's banks hold 147 of its 171 registers and cannot rise above its root buffer, so its free
registers are put behind up to three buf_8 until the two means are within 0.15 ns.

The weight unit's product register is clocked late on purpose. Its multiply of about 58 cell levels is the
longest path in one cycle, and its only load, the shift into ``shifted``, has nanoseconds to spare, so
three buf_4 in series sit in front of the product bits on each of their leaf nets.

Clock wire RC
-------------

The tree stage times its clock nets on placement estimates, which see a Steiner tree with one resistance
and capacitance per micron. The signal value of the layer fit is the extracted resistance of every net over
its Steiner length, via stacks included. A via stack is in series with one pin only, so that value put
3.15 ohm/um under the whole clock net, and the tree stage estimated 2.90 ns for 2.18 ns extracted.

The clock value is instead the layers' own RC, weighted by the layers that the router gives the clock nets
and scaled by the routed length over the Steiner length. The layer values are the routed fit that
``flow/rc/fit_layer_rc.tcl`` prints (C routed and R routed). The values in ``flow/rc/layer_rc_fitted.tcl``
are fitted to the global-route lengths, which carry about twice the routed length on Metal2, so they do
not suit routed lengths. ``flow/rc/fit_clock_rc.tcl`` walks the nets of clk from its port through the clock
buffers, inverters and gates and writes ``flow/rc/clock_rc.tcl``. On layout final-3, with the routed fit
of run signoff-4, the router gave the 1,243 nets of clk only default-width wire (0.20 um) and no
non-default rule:

=========  ========  ============
Layer      clk       Signal nets
=========  ========  ============
Metal2     29.6%     25.8%
Metal3     47.9%     41.8%
Metal4     13.1%     13.1%
Metal5     9.3%      19.3%
=========  ========  ============

The routed clock wire was 1.010 times its Steiner length. This gives 0.453 ohm/um at both corners and
0.173 fF/um at the slow corner (0.136 fF/um at the fast corner). With the layers' resistance alone, the
estimate on the tree of run signoff-5 was 0.9% early at the median sink at the slow corner and 5.3% early at
the fast one, where the stronger drivers make wire resistance weigh more. The via resistance is therefore
added with a share: all of it (2.632 ohm per routed um of clk on signoff-5, at 0.132 vias per um) would put
every via stack under the whole net, as the signal value does, while a share of 0.115, fitted on that tree
against its extraction (run clock-2), gives 0.763 ohm/um and puts both corners' median sink within 1.5%. The tree builder and its wire repair in ``flow/cts.tcl`` keep the old clock value, so that the tree is
built as before, and the clock value is loaded for timing and repair once the tree exists.

Note that ``estimate_parasitics -placement`` gives part of the tree the signal value, and more of it with both
corners loaded. The checks that read clock arrivals therefore give every net the clock value, because
arrivals at clock pins depend on the tree's nets only. Timing inside ``flow/cts.tcl`` still sees part of the
tree at the signal value.

You can compare the tree estimate with extraction at every sink of clk with ``flow/checks/clock_rc.tcl``.
It must hold the median sink within 5% at each corner, and the latest sink within 5% at the slow corner,
where the 2.7 ns cap binds. At the fast corner the latest sink is only reported: on final-3 it was 9.9%
early (0.915 ns estimated for 1.015 ns), at transform registers behind the transform's clock gate, and the
cause was not found. The values were fitted on the same layout that the check compares against (run
clock-1), so the full run that follows is their first independent test. A capture clock that arrives up to
0.10 ns later than estimated at the fast corner leaves hold on those registers under-repaired before routing,
so hold is closed on extracted parasitics at the fast corner by the post-route repair and the shift-mode
hold ECO.

Power grid
----------

Standard-cell rails are on Metal1, with horizontal straps on Metal5 and vertical straps on TopMetal1, and
the block's supply pins are the TopMetal1 straps. Signal routing stays on Metal1 to Metal5, and TopMetal2 is
left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Layer
     - Width
     - Pitch
     - Connection
   * - Metal1 rails
     - 0.44 µm
     - 3.78 µm
     - a via stack to every TopMetal1 strap of their net
   * - Metal5 straps
     - 1.0 µm
     - 75.6 µm a net
     - midway between two rails, tied to every TopMetal1 strap of their net
   * - TopMetal1 straps
     - 4.0 µm
     - 80 µm a net
     - block pins, extended to the die edge
   * - Metal5 over SRAMs
     - 2.0 µm
     - 20 µm
     - cross every VDD!, VDDARRAY! and VSS! pin on Metal4, tied to TopMetal1

The supply current at the workload is 90.3 mW / 1.2 V = 75 mA (run signoff-4). The 3% limit is 36 mV
on each rail. Spread over the core, the current density is 2.1 × 10⁻⁵ mA/µm², and one rail carries
the current of one row height, 8 × 10⁻⁵ mA/µm. A rail fed from a stack every 80 µm then drops
I·R·L²/8 = 20 µV (Metal1 0.135 Ω/sq, 0.44 µm wide), and a TopMetal1 strap carries 75 mA / 29 = 2.6 mA,
a twentieth of its current limit (15 mA/µm). A strap of 1,530.9 µm is 8.0 Ω, so its own drop depends on
where the chip feeds it. The sign-off figure feeds every TopMetal1 strap along its whole length, as a block
pin. Fed only from the south end, a strap would drop 10.5 mV (0.9%), and a column at three times the mean
density, near the multiplier arrays, 31 mV. The chip's TopMetal2 must therefore cross the block and land on
every TopMetal1 strap at most every 200 µm, where the strap adds 0.05 mV between two feeds. The Metal5 straps
lie between rails and are joined only to TopMetal1, so they carry no rail current and do not lower the rail
drop. They tie the TopMetal1 straps together across the core, and their width is set by the vias and the
rails. A strap of 1.0 µm holds one row of four TopVia1
cuts where it crosses a TopMetal1 strap and leaves 1.17 µm to the nearest rail, so the rails' via stacks
to TopMetal1 pass beside it. A pitch of 20 rows puts each strap midway between two rails, and two straps
of 1.0 µm with their spacing take about 7 of the 180 Metal5 tracks in each 75.6 µm, or 4%.

The grid generator builds the other arrangements badly. Straps of 1.6 µm midway between rails, or 4.0 µm
straps as in the first floorplans, left the rails beside each strap without a stack (PDN-0178, then
PDN-0179, run floorplan-1). Straps laid on a rail of their own net are joined to it by a via array along
their whole length, which walls off Metal2 to Metal4 under every strap. Row pieces narrower than 20 µm,
in the blocked channel between u_taps and u_tails, have no TopMetal1 strap over them and are cut, since
the generator otherwise stops on them.

Stage setup margins
-------------------

Every stage ahead of routing repairs setup to a margin above zero on its own estimate, so that what the later
stages lose still leaves the extracted layout meeting setup at sign-off. Placement, scan and the tree stage
time the placement estimate with the fitted layer RC (``flow/rc/layer_rc_fitted.tcl``), with ideal clocks
before the tree and propagated clocks after it. Global routing times its own estimate. The margins are set in
``flow/rc/stage_margins.tcl``.

The loss of a stage is measured by ``flow/checks/stage_margins.py``. It times each stage's database the way
that stage timed it, and the final layout with its extraction, all with the functional SDC at the slow corner.
A stage's loss is the larger of its worst-slack drop to sign-off and the 95th percentile of the drop at the
1,000 endpoints that are worst at sign-off. The check fails when the final layout, timed there, and sign-off
disagree by more than 0.03 ns, when a committed margin is below its measured loss, and when a loss or a margin
exceeds 0.868 ns (10% of the period). The flow and sign-off must time the cells with the same Liberty view for
the first condition to hold (run timing-1).

============  =============  =============  ==========
Stage         Loss, run      Loss, run      Margin
              margins-1      margins-2
============  =============  =============  ==========
place         0.59 ns        0.27 ns        0.75 ns
scan          0.54 ns        0.37 ns        0.70 ns
cts           0.34 ns        0.27 ns        0.65 ns
groute        0.11 ns        0.10 ns        0.30 ns
============  =============  =============  ==========

Run margins-1 measured the first full run, and run margins-2 the second, whose layout after the shift-mode
hold ECO was signed off as signoff-4. A margin is the larger of the two losses plus an allowance, rounded up
to 0.05 ns. For margins-1 the 95th percentile is taken. Its worst-slack drop (0.56 to 0.68 ns) is left out,
because global-route repair of that run stopped at −0.53 ns and its final layout missed setup by 0.86 ns, so
the drop measures a run that was not closed rather than the estimates. The earlier margins (0.60, 0.65, 0.68
and 0.57 ns) were that drop.

The worst-slack drop compares the stage's worst slack with sign-off's worst slack. A run whose final layout
misses setup is not used to set a margin, because its drop measures the repair that stopped rather than the
estimates. Each full run's check measures both terms on that run and fails when either exceeds its margin.

Taking the larger loss of two runs covers the spread seen between them, up to 0.32 ns at place, 0.17 ns at
scan, 0.07 ns at cts and 0.01 ns at global routing. The allowance covers what the next full run changes and
neither run has measured: the die, the Metal5 straps over the core and the decap cells. Metal5 carries 19% of
the signal wire of the signoff-4 layout, so the straps move or lengthen part of the routing. The allowance is
0.15 ns at every stage. It is the largest loss from global routing to sign-off measured so far (0.12 ns, run
signoff-3), which is the whole effect of detailed routing over the global-route estimate, and the 0.03 ns by
which the flow may disagree with sign-off. At the tree stage it is doubled to 0.30 ns, because a new clock
wire RC would change the estimated tree, and its skew enters every path at launch and at capture.

Note that the margins are targets that repair does not always reach. On the second full run, placement ended
at +0.16 ns and global routing at +0.24 ns (run margins-2), so the post-route repair on extracted parasitics
(0.15 ns margin, up to two rounds) closes what remains. The margins must be measured again on each full run.
On the closure run signoff-10 the losses were 0.33, 0.30, 0.34 and 0.13 ns at place, scan, tree and
global route, each below its margin.
When a loss comes out above its margin, the check fails and that margin must be raised.

Decoupling capacitance
----------------------

Decap cells are placed in the free sites of the rows after global routing and before detailed routing, because
the kit's sg13g2_decap_4 and sg13g2_decap_8 break M1.b when they are placed beside routed Metal1. They go
first beside the clock leaf buffers (the buffers and inverters that drive register clock pins) and the
multiplier registers (``u_fft`` twiddle multipliers, ``u_tail`` MAC lanes and ``u_feed.u_combiner``), and then
evenly over the rest of the core. Plain fill takes the sites that remain when the layout is finished.

The block draws 90.3 mW at the workload, 1.2 V and 115.2 MHz (run signoff-4), so the charge switched in one
cycle is Q = P / (V f) = 653 pC. The dynamic droop target is 60 mV (5% of the supply), on top of the 3% static
IR drop of the specification. The grid is assumed to supply most of the charge within the cycle, and the local
decap must supply the share s = 10% that is drawn at the clock edge before the grid responds. The share is an
assumption and not a measurement, since no dynamic IR analysis has been run. The capacitance that the decap
cells must add is therefore

    C = s Q / ΔV = 0.1 × 653 pC / 60 mV = 1.09 nF.

The capacitance of the cells' own devices is not counted, which errs on the side of more decap.

The capacitance of a decap cell is estimated from its gate area in the kit's SPICE netlist of the standard
cells and from the oxide thickness of the kit's ngspice models of the low-voltage MOS devices (2.24 nm for the
NMOS, 1.97 nm for the PMOS, a relative permittivity of 3.9). These give 15.4 fF/µm² and 17.5 fF/µm².
The figures are an upper estimate, because depletion in the gate and the channel lowers the effective
capacitance, and the overlap and junction capacitances are left out.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 16 20

   * - Cell
     - Gates (W × L, µm)
     - Capacitance
     - Area
     - Density
   * - sg13g2_decap_4
     - NMOS 0.42 × 1.0, PMOS 1.0 × 1.0
     - 24.0 fF
     - 7.26 µm²
     - 3.3 fF/µm²
   * - sg13g2_decap_8
     - NMOS 0.84 × 1.0, PMOS 2.0 × 1.0
     - 48.0 fF
     - 12.70 µm²
     - 3.8 fF/µm²

With sg13g2_decap_8, 1.09 nF takes about 288,000 µm². On the global-routed database of run groute-3,
the rows hold 1,240,900 µm² of free gaps that are at least four sites wide and outside the placement
blockages, so the decap takes about 23% of the free area. No gap is filled beyond half its width, which keeps
sites beside every cell for the hold ECO and for the legalizer.

On a copy of that database (run decap-1), 27,865 decap cells were placed (13,889 beside the targets), with
291,763 µm² and an estimated 1.06 nF. The total stays 2% under the target because the even spread is sized
with the density of sg13g2_decap_8 while the short gaps take sg13g2_decap_4.

Power
-----

The power figure is taken over the whole workload run of the testbench, in functional mode at the
typical corner, and must be at most 76.0 mW. The NodeB carries six instances, so each milliwatt counts six
times. In the whole run the transform's input is valid in about 54% of the cycles, so the flow's estimate
also reports a window of six whole block periods in which every block carries all six users
(281,809.22 to 481,796.42 ns), which is the NodeB's load, and each saving is judged there too.

At release 1.0 the block drew 91.27 mW (run signoff-10). Sign-off's per-instance table, grouped by
``flow/power/breakdown.py`` with the tree taken from the database's clock nets, gives:

============  ======  ========
Kind          Cells   mW
============  ======  ========
registers     7,383   35.31
clock tree    1,600   28.63
clock gates   3       0.01
logic         68,578  11.56
data buffers  10,592  5.09
SRAMs         9       10.65
============  ======  ========

The clock tree and the registers took 70% of the block. The tree builder had chosen buf_16 for every leaf
and added 323 dummy loads, and 2,229 registers sat outside every clock gate. Of the registers' 35.31 mW,
22.01 mW are in the transform (3,041 registers behind a gate whose enable is high through the workload).

Each change was judged by the flow's estimate at the tree stage (``make power-cts``), which lay 1.1%
below sign-off on release 1.0 (runs power-1, cts-2 and cts-3). The first two rows are on release 1.0's
stitched netlist, and the third on the gated RTL's:

=========================================  ==========  ==========  ==============
Tree-stage estimate                        Whole run   Six users   Clock tree
=========================================  ==========  ==========  ==============
release 1.0                                90.31 mW    102.97 mW   28.84 mW
tree sized to its loads                    76.39 mW    88.14 mW    15.16 mW
and the eleven bank gates                  69.08 mW    80.97 mW    12.44 mW
=========================================  ==========  ==========  ==============

Sign-off's power check, run alone on the detailed-routed layout of the gated RTL (run power-3, before the
post-route repair, the hold ECO and fill), gives 70.14 mW, with 12.35 mW in the clock tree and 30.61 mW in
the registers. The tree sized to its loads saves 13.9 mW over the whole run and 14.8 mW at six users. The bank gates
save 7.3 mW and 7.2 mW more, of which 4.5 mW in the registers' clock pins and 2.7 mW in the leaf buffers
that stop behind a closed gate. Both savings hold at the six-user load, since neither depends on idle time.

At release 1.1 (run signoff-14, commit 2c00ac6, after post-route repair, the hold ECO and fill) sign-off
gives 70.49 mW against the goal of at most 76 mW, with clock_power_mw 12.39. The same grouping of its
table:

============  ======  ========  =========================
Kind          Cells   mW        Change from release 1.0
============  ======  ========  =========================
registers     7,383   30.62     -4.69
clock tree    1,298   12.36     -16.27
clock gates   14      0.03      +0.02
logic         68,116  11.20     -0.36
data buffers  12,536  5.61      +0.52
SRAMs         9       10.65     0.00
============  ======  ========  =========================

The flow's routed estimate on that layout (``make power-route``) is 70.04 mW over the whole run, 0.64%
below sign-off, and 82.18 mW over the six-user window. The data buffers grew by 1,944 cells, of which 189
are the SRAM input buffers that global routing now adds.

At release 1.2 (run signoff-17, commit 198159d) sign-off gives 72.87 mW with clock_power_mw 13.76, and the
flow's routed estimate 72.44 mW over the whole run and 84.52 mW over the six-user window. The increase over
release 1.1 is the spare flops and their leaves (see Spare cells).

The transform's two-port delay line (7.0 mW at release 1.0) is enabled on every ``advance`` cycle. Its
write port could follow valid stage-6 input, but its read port must stay enabled while a valid word is due
out, including the 64 drain cycles after a job that precedes an idle slot, or spectrum bins are lost. The
saving would be about 0.5 mW at six users, so the enables are unchanged.

Spare cells
-----------

The block is placed six times on the NodeB ASIC, so a late functional fix must cost metal masks only. From
release 1.2 the base layers carry clusters of spare cells that such a fix can wire up. The outline, pins,
macros, grid, timing targets and power goal are those of release 1.1.

Content
~~~~~~~

Each cluster holds 19 spare cells and 6 ties in four abutted rows, 24.00 × 15.12 µm:

==================  =====  ==========================================
Cell                Count  Inputs
==================  =====  ==========================================
sg13g2_sdfrbpq_1    2      D low, RESET_B high, clock and scan enable
                           connected, scan input on the chain
sg13g2_inv_2        2      high
sg13g2_nand2_1      2      low
sg13g2_nor2_1       2      low
sg13g2_and2_1       1      low
sg13g2_or2_1        1      low
sg13g2_xor2_1       1      low
sg13g2_xnor2_1      1      low
sg13g2_mux2_1       1      low
sg13g2_a21oi_1      1      low
sg13g2_o21ai_1      1      low
sg13g2_a22oi_1      1      low
sg13g2_nand3_1      1      low
sg13g2_nor3_1       1      low
sg13g2_buf_4        1      high
sg13g2_tielo        5      drive the 37 low inputs
sg13g2_tiehi        1      drives the 5 high inputs
==================  =====  ==========================================

A tie drives at most 8 inputs, and no two inputs of one cell share a tie, because the router can join
such a pair through the cell's own pin, which extraction does not follow (run signoff-16). Only the resets
and the single-input spares are tied high for the same reason. Spare outputs are left open, apart from
the spare flops' outputs, which carry the scan chain. A cluster is 341 µm² (298 µm² of spares and 43 µm² of ties).

Grid
~~~~

Clusters stand on a clk grid of 160 µm pitch over the standard-cell area, and at half that pitch around
the control logic: the register file, both sides of the configuration and status synchronizers, the
sequencer, the tap input and the output FIFO. A point of the 80 µm grid of a clock is used where the
80 µm square around it holds at least 8 control registers of that clock, and the hclk grid is offset
from the clk grid by 40 µm in both directions. The clusters near the register file and the hclk sides of
the synchronizers are therefore on hclk and all others on clk. A point whose cluster would touch a macro
halo, a channel blockage, the 20 µm along the core edge or the clock trunk's straight run from the clk pin
to the core centre moves to the nearest free site within a quarter of its pitch, or is dropped. Points
on the macros are dropped. On this floorplan the grids give 134 clusters, 126 on clk and 8 on hclk (37
points around the control logic and 135 on the coarse grid, of which 38 fall on macros), a few more than
the 110 to 130 first estimated, because the output FIFO's 300 registers fill about ten squares of the control
grid.

Clusters are created and fixed in the global placement stage, ahead of global placement, because they are
not in the synthesized netlist. The outline and the 52% starting utilization of the synthesized logic
stand as fixed at RTL freeze.

Reach
~~~~~

Every control register of the units above must lie within 160 µm (Manhattan, between cell centres) of a
free spare flop of its own clock. No point of the core is more than 80 + 80 µm from the nearest point of
the coarse grid, so the reach holds wherever that grid has a cluster, and the control grid shortens it
around the control logic. A spare flop is free while its D input is still tied. The floorplan check
measures the reach on the placed, stitched and final databases. On an ECO layout (new in release 1.3) the
three flops that the patch uses are no longer free, so registers near the register file measure to farther
clusters and can exceed 160 µm. There the check reports the reach without failing on it (see Metal-only
ECO). On the final layout of release 1.2 (run signoff-16) the farthest control registers are:

==============  =====  =========================================  ==========
Unit            Clock  Farthest control register                  Distance
==============  =====  =========================================  ==========
u_config_sync   clk    ``cfg_noise[23]``                          109.4 µm
u_config_sync   hclk   ``holding[1]``                             69.5 µm
u_output        clk    ``entries[6][25]``                         115.4 µm
u_regfile       hclk   ``data_valid``                             102.3 µm
u_sequencer     clk    ``weight_busy_slots[7]``                   117.2 µm
u_status_sync   clk    ``blocks[2]``                              113.8 µm
u_status_sync   hclk   ``status_drops[1]``                        117.0 µm
u_tap_input     clk    ``queue[3][5]``                            145.7 µm
==============  =====  =========================================  ==========

Clocking and scan
~~~~~~~~~~~~~~~~~

Each spare flop's clock pin is joined at creation to the port net of its clock, so it hangs on the free
(ungated) tree. A spare flop can therefore take a register that must load on any cycle, which a flop on
a gated leaf could not, and an ECO that uses it touches neither the tree nor the chains. The tree builder
puts the spare flops in leaves of at most 8 like any other free register. The scan stage stitches them
into the chains of their clock, and the seven clk chains stay within one register of each other.

Sizing case: the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares were sized against the first fix on release 1.2's base, which release 1.3 makes (see
Metal-only ECO). It is an interrupt on a change of the weights-valid bits: IRQ_ENABLE[2] and
IRQ_STATUS[2] (write 1 to clear), set when a newly received status word shows STATUS[5:0] changed, with
read-back and the irq OR. That takes two hclk flops and about 15 gates, six XORs among them, near the register file. A second
change of one clk flop and about 10 gates near the sequencer must fit at the same time.

``flow/spare_sizing.tcl`` takes clusters nearest first from the centre of the register file's interrupt
registers (``u_regfile.irq_enable`` and ``irq_status``, at 1,118.5, 37.8 µm) and of the sequencer's
registers (at 790.7, 645.1 µm), a cluster serving one change only, until each change's flops, XORs
(xor2_1 or xnor2_1) and gates are covered. On the final layout of run signoff-16:

===========  =====  ==================  ==========  =====  ====  =====
Cluster      Clock  Centre (µm)         Distance    Flops  XORs  Gates
===========  =====  ==================  ==========  =====  ====  =====
u_spare_004  hclk   1,093.8, 46.6       33.5 µm     2      2     17
u_spare_002  hclk   1,013.7, 46.6       113.7 µm    2      2     17
u_spare_005  hclk   1,093.8, 129.8      116.7 µm    2      2     17
u_spare_009  clk    814.0, 568.3        100.1 µm    2      2     17
===========  =====  ==================  ==========  =====  ====  =====

The interrupt takes three hclk clusters, because each holds one xor2_1 and one xnor2_1, and the nearest
one alone has both flops. The sequencer change fits in u_spare_009. Both leave spares in their clusters
and hclk clusters beside them for a later fix. The patch netlist of release 1.3 needs three hclk flops, one
more than sized, because the valid-change flag is registered like the count flags. The three clusters hold
six, so the change still fits.

Cost
~~~~

The 134 clusters hold 3,350 cells and 45,750 µm², 3.7% of release 1.1's cell area, and add about 1.2 points
to the utilization. Their power is in the spare flops' clock pins and in the leaves that clock them. The
estimate before the trial was about 2 mW at the workload (about 6 µW a clk flop with its share of a leaf).
The flow's tree-stage estimate (``make power-cts``) on release 1.1's tree-stage database (run signoff-14) and
on that of the trial spares-1 gives:

==============  ==============  ==============  ========
Tree stage      release 1.1     spares-1        Change
==============  ==============  ==============  ========
registers       30.63 mW        32.03 mW        +1.40
clock tree      12.44 mW        13.95 mW        +1.51
logic           11.25 mW        11.27 mW        +0.02
data buffers    4.09 mW         3.96 mW         -0.13
whole run       69.07 mW        71.86 mW        +2.79
six users       80.94 mW        83.73 mW        +2.79
==============  ==============  ==============  ========

The spares cost 2.8 mW, about 10 µW a spare flop, more than the estimate. A cluster on the coarse grid is
more than a leaf's 60 µm reach from the nearest registers, so its two flops get a leaf buffer of their own
(115 more tree cells), and the leaf's wire and buffer cost about as much as the two clock pins. The cost is
the same at six users, since the spare flops are clocked on every cycle. The goal of at most 76 mW still
holds: sign-off gives 72.87 mW on release 1.2 (run signoff-17), 2.38 mW over release 1.1's 70.49 mW, with
1.36 mW more in the registers and 1.36 mW more in the clock tree, offset by 0.36 mW fewer in data buffers.

Metal-only ECO
--------------

Release 1.3 adds the valid-change interrupt (see Clocks, resets and modes) on release 1.2's base layers.
Release 1.4 keeps that change and opens the transform, tail and weight clock gates in reset (see Clock
gates), on the same base layers. Spare cells take each change, so the masks below Metal1 stay as released.
Release 1.3 changes Metal1 to Metal4 and Via1 to Via3, and release 1.4 changes Metal1 to Metal5 and Via1 to
Via4 (see Patch netlist). The layers above those that each changes stay as released. The pins and their order, the outline, macros,
power grid, clock tree, scan chains, timing targets and the power goal of at most 76 mW are those of release
1.2.

Sources
~~~~~~~

rtl/, tb/ and model/ stay the sources of release 1.2, because make rebuilds the base layers from them. The
patch set in eco/eco1/ (rtl.patch, tb.patch and model.patch) is applied with ``patch -p1`` to a copy under
build/eco1/src, which gives the RTL, testbench and model of release 1.3. Release 1.4's patch set in eco/eco2/
(rtl.patch and tb.patch) is applied after it, in build/eco2/src. A new base would fold them into rtl/.

Patch netlist
~~~~~~~~~~~~~

eco/eco1/fde_eco1.net gives the change at gate level in the spare cells' types, one line a cell with its
connections, and its header gives the format. The cells are taken in the file's order, and each takes the
free hclk spare of its type nearest the centre of its base pins and of the patch cells already placed on its
nets. The base router ran Metal2 over spare outputs that had no net, so a spare whose pin the ECO router
finds covered by held wiring is left out on the next pass. The o21ai spares near the register file are all
covered, so the clear term of IRQ_STATUS[2] is an or2 and a nand2.

======================  ==============================================  =====
Function                Cells                                           Count
======================  ==============================================  =====
compare the valid bits  3 xor2_1, 3 xnor2_1, nor3_1, nand3_1, inv_2     9
flag a change           or2_1, a21oi_1, sdfrbpq_1                       3
IRQ_ENABLE[2]           mux2_1, sdfrbpq_1                               2
IRQ_STATUS[2]           2 inv_2, or2_1, 2 nand2_1, sdfrbpq_1            6
irq                     nand2_1, and2_1                                 2
read-back of bit 2      a22oi_1, and2_1                                 2
======================  ==============================================  =====

No cell is added, removed, moved or resized, and the spare inputs that the patch uses leave their ties. The
three spare flops keep their clock, scan input and scan enable, so the tree and the chains are untouched and
each flop keeps its chain place. Their reset pins go on the bus reset net. The base gates that drive irq (an
o21ai) and hrdata[2] (a nand3) stay the drivers and take the new term at one input through an and2_1. The
two ports are at x 1,190 and 1,213 µm, across the clk trunk from the register file's clusters (x 1,014 to
1,094 µm), so their wires and the trunk crossing are not routed again. Sign-off's equivalence check compares the ECO
layout's netlist with the resynthesized netlist of release 1.3, and its RTL check with the patched RTL.

Release 1.4's patch netlist, eco/eco2/fde_eco2.net, is read after release 1.3's, and the ECO stage places
both on the base. The enables of the tail and weight gates run on Metal5 from their nand3 and nand3b
drivers, so the reset enters each driver at one input through an and2_1, and the enable wire stays as
released. The transform gate's enable comes from a repeater, and both the repeater's input and its output
run on Metal5. No metal below Metal5 reaches that enable, so its wire is removed and routed again on
Metal1 to Metal4 to an or2_1 beside the gate, which joins it to the inverted reset. Release 1.4 therefore
changes Metal5 and Via4 as well, and holds TopVia1 to TopMetal2.

==============  ===============================================  =====
Function        Cells                                            Count
==============  ===============================================  =====
tail gate       and2_1 at the enable's nand3 (reset of           1
                u_tail.occupied[0])
weight gate     and2_1 at the enable's nand3b (reset of          1
                u_weight.busy)
transform gate  inv_2 on the reset of a stage-4 multiplier       2
                register, or2_1 at the gate
==============  ===============================================  =====

Base
~~~~

The Makefile builds release 1.2's layout from committed files with the same flow and thread count, and
``make manifest-check`` compares it with a committed manifest of the base layers: every instance with its
master, place and orientation, fill, decap, ties, diodes and spares included. Any difference fails the build,
so the patch lands on the released masks. The first manifest comes from release 1.2's own final database
(run signoff-17) if its build folder survives, else from two rebuilds of 198159d that agree exactly, and the
README says which. Equal figures alone do not prove equal layouts, because a rebuild that places one hold
buffer or filler a site away still gives run signoff-17's figures, which are printed to four or five digits.

ECO stage
~~~~~~~~~

The ECO stage patches the base's final database. The changed nets are then routed on Metal1 to Metal4
only, in a scratch session from the base DEF in which every other net is special wiring with its own
shapes, and their wiring is spliced into the patched DEF. A tapped base net gets a new branch and keeps its
wire. The stage stops rather than route every net again. It does not use the flow's ECO reroute
(flow/reroute.tcl), which removes each changed net's whole wire and can fall back to every signal net. On a
routed database the router also moves neighbouring wires of any type, and Metal5 and Via4 would then not
hold.

The stage's own reroute inserts no diode, because a metal-only change cannot add a cell. An antenna
violation is mended by a Metal4 run near the gate or by a spare buf_4, and any other violation stops the
stage. Timing is repaired only with spare cells.

Sign-off
~~~~~~~~

signoff/fde_eco1.toml (release 1.3) and signoff/fde_eco2.toml (release 1.4) include the same locked limits.
Each judges its patched RTL and testbench, their
resynthesized netlist and the ECO's final database and GDS. Its [frozen] table starts at the base's final
database, keeps base_layers, pins, pin_order, outline and clock_tree, and names in layers the layers that
the ECO holds: Via4 to TopMetal2 for release 1.3, and TopVia1 to TopMetal2 for release 1.4, whose Metal5
and Via4 change. cells_added, cells_removed, cells_resized and cells_moved must be 0, and nets_rerouted is
reported.

The release run is ``make signoff`` from a clean checkout, which builds the base, checks the manifest, runs
the ECO stage and signs off fde_eco2, followed by ``signoff run signoff/fde_eco2.toml --release`` on its
layout. ``make eco1`` still builds release 1.3's layout from the same base. The hand-off views, the pin table check and the project checks are remade on the ECO layout. There
the floorplan check reads the patch netlist. It requires that exactly the patch's spares drive logic and that
the patch's flops keep their clock and chain places, and it reports the reach of the spare flops that are
still free without failing on it.

Verification
------------

The testbench drives only the ports and checks every output chip against the model. Internal checks (the
transform latency, macro port conflicts, the bit-reversed read after write, the tail and weight deadlines) are
assertions in the RTL. Every run ends with BENCH PASS or BENCH FAIL. The four-state reset check, in which no
control output may be unknown after reset, runs on the synthesized netlist in Icarus with hready held at 1
outside the data phases of this block.

Vector files
~~~~~~~~~~~~

``python3 model/cases.py`` writes each case into ``tests/cases/NAME/`` from fixed seeds. Every file begins
with ``// generated by model/cases.py, case NAME``. All files except counts.hex hold one 64-bit word a line
as 16 hex digits, and beats are numbered from 0.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - File
     - Bits
     - Meaning
   * - chips.hex
     - [63:56] gap, [47:36] ant0_i, [35:24] ant0_q, [23:12] ant1_i, [11:0] ant1_q
     - one ``ant_valid`` beat, gap in clk cycles after the previous beat (the first beat: after the start of
       traffic); gaps are at least 20 and average 30
   * - taps.hex
     - [63:44] start_chip, [43:41] tap_user, [40] tap_last, [31:16] tap_i, [15:0] tap_q
     - one tap beat, offered no earlier than just after beat start_chip is driven, back to back as
       ``tap_ready`` allows; malformed sets appear as sent
   * - regs.hex
     - [63:44] chip, [43:32] haddr, [31:0] hwdata
     - one AHB write, issued just after beat chip is driven; chip 0xFFFFF means after reset and before
       traffic, after which the testbench waits 200 clk cycles
   * - expect.hex
     - [35:33] out_user, [32] out_last, [31:16] out_i, [15:0] out_q
     - output chips in output order
   * - counts.hex
     - seven 32-bit words, 8 hex digits a line
     - chip beats, tap beats, register writes, output chips, and DROPS, TAP_ERRORS and BLOCKS at the end

Every event falls on chip index 40 to 90 of the block being filled, so the block it affects is certain. The
model runs each case at both extremes of the timing that the RTL may choose (input FIFO delay of 2 or 130
cycles, configuration crossing of 15 or 250 cycles, one tap beat every 1 or 3 cycles, L of 128 or 142, output
FIFO room of 8 or 4 entries, 1 or 3 low cycles in 8 for brief stalls) and writes a case only if both give the
same output and counts.

The received chips are the sum of each user's QPSK chips through its own 16-tap channel on each antenna, with
taps decaying by e^(−k/1.5) in power and an energy of 1.0, plus noise, quantized to 12 bits. Tap sets carry
the channel with a small estimation error. The model prints the SINR of the final chips against the sent
chips and the fixed-point result against a floating-point run of the same chain. The second figure is 53 to
57 dB in every case except weight_range, with no saturated output. That case is built to saturate, so both
figures mean nothing there. The chip SINR of one user alone is about 16 dB, and with more
users it is set by the other users, which the despreader separates.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Case
     - Intent
     - Testbench duties
   * - workload
     - Six users in every block once their weights take over, five tap updates under full load, NOISE
       changed at beat 1202. 14 blocks.
     - out_ready held at 1; measure and print ``FIGURE block_cycles`` (limit 3,840)
   * - users
     - User 3 enabled before its first tap set, silent until block 5 and exact from it. User 1 disabled at
       beat 700 and enabled at beat 828, silent until its new set takes over in block 9. User 5 given taps
       while disabled and user 4 enabled without taps, both silent.
     - none beyond the files
   * - taps
     - Five malformed sets at beat 301 (20 beats, 33 beats, a user change after 16 beats, user 6, user 7)
       and a good set after them. User 2 updated at beat 562 and again at beat 690, during its own update.
       Three good sets back to back at beat 936.
     - none beyond the files
   * - backpressure
     - Three users and a tap update with brief output stalls. The output is the same as without stalls.
     - out_ready low in at most 2 of every 8 cycles throughout the case
   * - backpressure_drop
     - A long stall freezes the pipeline. Block 6 (beats 768 to 895) is dropped, blocks 4 and 5 are output
       whole, and block 7 restarts with t_prev of zero. DROPS ends at 1.
     - out_ready low for 5,400 cycles from the cycle after the third ``out_last`` beat
   * - align
     - ALIGN 37 from reset with irregular gaps of 20 to 70 cycles. ALIGN 10 written at beat 481 discards
       the block being filled, and blocks restart at beat 522.
     - none beyond the files
   * - reset_core
     - A core reset in mid-traffic. The configuration is resent from the register file, so the case has no
       register writes and runs with ENABLE 0x3F, NOISE 0x0100_0000 and ALIGN 0.
     - run workload through beat 700, hold rst_n low for 8 cycles, release it, wait 200 cycles, then run
       this case from beat 0, with hclk and the register file running throughout
   * - reset_fabric
     - hresetn alone in mid-traffic. The core returns to the reset configuration: ALIGN 20 becomes 0, which
       discards the block being filled and restarts at beat 640, and ENABLE 0 clears the valid bits. ENABLE
       is written again at beat 818 and new sets follow at beat 828.
     - pulse hresetn low for 4 hclk cycles just after driving beat 592; the counts are not cleared
   * - weight_range
     - Weights at the ends of their range, 12 blocks. User 0 has a strong channel, and NOISE is chosen by
       the generator so that in one bin the normalized divisor puts the second quotient digit within 64 of
       the 3Dn boundary while a one-step error in R would change a weight. NOISE 16 is then written at
       beat 306, and user 1 gets taps near zero, so that D is below 2^8, its weights saturate and the
       combiner output reaches −32768. User 2 has taps 8193 and −1 at delays 14 and 15 on both antennas,
       and blocks 6, 8 and 10 hold constant chips, so that its first-pass chips are constant and every
       even tail output rounds at an exact tie.
     - run after the taps case and a reset of both domains

The freeze run plays the workload case again with out_ready low for 128 cycles whenever seven chips of a
block that ends with user 5 are left to take. The output FIFO then holds seven chips with none in flight, so
the job pipeline freezes after every issued sample, in the T slots of a block that has them, while the tail
works on user 5's second pass. The output must equal the workload case, and every such block must be stalled.

The testbench also checks each reset alone in mid-traffic and an access in the first cycle after each reset
ends, resets at the minimum lengths alone and together in each cycle of a configuration transfer, and the
registers of the interface specification.
