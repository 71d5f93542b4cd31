# Reference model

`fde_arith.py` holds the bit-exact arithmetic of the equalizer: saturation, the twiddle table, the 128-point
transform stage by stage, the combiner, the weights, the tails and the feed of every job type.
`python3 model/fde_arith.py --check` compares it with numpy and with the worked weight examples of the
specification, and prints `CHECK PASS` or `CHECK FAIL`.

`fde_model.py` runs the whole block on a cycle-stepped control model with the control rules of the
specification, and computes every block with `fde_arith.py`. The parts of the timing that the RTL is free to
choose (input FIFO delay, configuration crossing, tap beat rate, transform latency, output FIFO room, exact
stall pattern) are taken at both extremes, and a case is written only if both give the same output and counts.
A third run releases the chip buffer half at the block end instead of after slot 25 and is reported when it
differs.

`python3 model/cases.py [NAME ...]` writes every case (or the named ones) into `tests/cases/NAME/` with fixed
seeds, so the files are reproducible. It prints per case the counts, the most cycles from a block's chip 127 to
its last output chip for each timing extreme, the chip SINR of the equalized users against the transmitted
chips, and the fixed-point output against a floating-point run of the same chain.

## Vector files and cases

The packing of chips.hex, taps.hex, regs.hex, expect.hex and counts.hex, and each case's intent and testbench
duties in full, are given in the verification section of `doc/plan.rst`. In short:

| case | intent | duties of the testbench |
|---|---|---|
| workload | six users, every one in every block once its weights take over; five tap updates under full load (sets wait on tap_ready for a free slot until the next block start); NOISE change at beat 1202 | out_ready held at 1; print `FIGURE block_cycles` |
| users | user 3 enabled before its first tap set (silent until block 5, exact from it); user 1 disabled at beat 700 and enabled again at beat 828, silent until its new set takes over in block 9; user 5 given taps while disabled; users 4 and 5 enabled at beat 828 with no valid weights | none beyond the files |
| taps | five malformed sets at beat 301 (20 beats, 33 beats, user change after beat 16, user 6, user 7) followed by a good set; user 2 updated at beat 562 and again at beat 690, during its own update; three good sets back to back at beat 936 | none beyond the files; TAP_ERRORS must read 5 |
| backpressure | three users and one tap update with brief output stalls; the output is the same as without stalls | out_ready low in at most 2 of every 8 cycles, from the start of traffic |
| backpressure_drop | a long stall freezes the job pipeline; block 6 (beats 768 to 895) is dropped and block 7 restarts with t_prev of zero | out_ready low for 5,400 cycles from the cycle after the third out_last beat; DROPS must read 1 |
| align | ALIGN 37 from reset with irregular spacing (gaps 20 to 70); ALIGN 10 written at beat 481 discards the block being filled and blocks restart at beat 522 | none beyond the files |
| reset_core | core reset in mid-traffic; the configuration is resent from the register file, so the case has no register writes (ENABLE 0x3F, NOISE 0x0100_0000, ALIGN 0) | run workload through beat 700, hold rst_n low for the minimum length, release it, wait 200 cycles, then run this case from beat 0; hclk and the register file keep running |
| reset_fabric | hresetn alone in mid-traffic returns the core to the reset configuration: ALIGN 20 to 0 discards the block being filled and restarts at beat 640, ENABLE 0 clears the valid bits, new sets are needed after ENABLE is written again | pulse hresetn low for the minimum length just after driving beat 592; the counts are not cleared |
| weight_range | weights at the ends of their range, 12 blocks: NOISE aimed so that one bin of user 0 puts the divider's second quotient digit within 64 of the 3Dn boundary, then NOISE 16 at beat 306 with near-zero taps for user 1, so that its weights saturate and the combiner reaches −32768; user 2 with taps 8193 and −1 at delays 14 and 15 and constant chips in blocks 6, 8 and 10, so that every even tail output rounds at an exact tie; the SINR figures mean nothing here | run after the taps case and a reset of both domains |
