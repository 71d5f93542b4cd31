cts-3: trees for the bank gates
===============================

The eleven clock gates of release 1.1 (commit 2476fe8) sit in front of banks of 30 to 456 registers. All
trials below ran ``flow/cts.tcl`` at 8 threads on the stitched database of the gated RTL (run place-6b and
its scan stage) and were judged by ``flow/checks/insertion_delay.tcl``, ``flow/checks/clock_slew.tcl`` and
the mean slow-corner clock arrival of each bank against its clock's registers, all on placement estimates.

With the tree of cts-2 (cts-3a), the tree builder hung all fourteen gates on its macro tree and balanced
their trees against the register tree by delaying the register tree:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 11
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 34 delay buffers
     3.162 source latency u_writeback.sample_data[7]/CLK ^

Taking only the gates' outputs off before the tree (cts-3b) left the gates on the macro tree with no
tree behind them. The builder then put chains of up to 20 delay buffers in front of two of them, and
their banks came at 4.9 and 5.0 ns. From cts-3c on, the bank gates are taken off at both pins, so the
builder sees the same three gates as at release 1.0 (``Sinks 3``, 5 delay buffers). Once the tree is
built, each bank gate gets a root buffer beside it (buf_8 up to 64 sinks, buf_16 above) and leaves of
8 sinks, and its clock pin goes onto the net of the nearest free register of its clock. It is then lifted
up the buffers that drive it, to the net whose arrival best takes back the gate and its tree:

.. code-block:: text

   bank gate u_output.u_fifo_gate.u_gate on clk: bank 2.891 ns against the clk free mean 2.065 ns, lifted 3 levels to clknet_2_2_0_clk_regs (1.590 ns, target 1.260)
   bank gate u_input.u_beat_gate.u_gate on clk: bank 2.708 ns against the clk free mean 2.065 ns, lifted 4 levels to clknet_1_0_0_clk_regs (1.386 ns, target 1.429)

The trials that followed each changed one cause that the one before showed:

======  =======================================================  ==================  ===========  ==================
Trial   Change                                                   Latest sink, slow   Clock slew   Setup after stage
======  =======================================================  ==================  ===========  ==================
cts-3a  tree of cts-2, gates left to the builder                 3.16 ns             not run      stopped in repair
cts-3c  gates off the builder, lifted with no limit              2.34 ns             fail 0.152   -0.31 ns
cts-3d  lift within 600 um of the driver, hclk's free registers  2.45 ns             pass 0.148   -0.06 ns
        behind three buf_8, weight product clocked late by two
        buf_4
======  =======================================================  ==================  ===========  ==================

In cts-3c the output FIFO's gate hung from the register tree's root, 1 mm from its bank, and had 152 ps
of slew at typical, and the three hclk gates were lifted onto the hclk port's own net, which must drive
only its buffer. Lifting now stops below a port's net. hclk's banks hold 147 of its 171 registers and cannot be lifted above its root
buffer, so its 24 free registers came 0.44 ns early. They are now moved behind up to three buf_8 after
the root until the means are within 0.15 ns (0.144 ns in cts-3d). In cts-3d the output FIFO's bank, on a
level-2 net 441 um away, still came 0.35 ns after the clk mean (2.43 against 2.08 ns), too far for the
registers of a port path. A scan of its possible nets on that database gave:

.. code-block:: text

   clknet_2_2_0_clk_regs          dist    441 um  gate CLK 1.605 slew 0.112  bank 2.432
   clknet_1_1_0_clk_regs          dist    683 um  gate CLK 1.442 slew 0.173  bank 2.294
   clknet_0_clk_regs              dist   1022 um  gate CLK 1.281 slew 0.187  bank 2.137

(slew at the slow corner), so the reach is 800 um in the committed script. The weight unit's product path
(u_weight.post_word to u_weight.product, about 58 cell levels) missed by 0.31 ns after the stage in cts-3c;
with its product bits clocked about 0.2 ns late behind two buf_4, it missed by 0.06 ns, since 5% OCV takes
part of the skew back, so the committed script uses three. The committed script (commit 6e98c08) was
run once more on the same database as cts-3e beside the release run; its figures are in the release
record.
