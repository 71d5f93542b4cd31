cts-1: tree depth and the macro taps
====================================

The first tree (cts-1a) was built on the scan-3 database with the tree builder's usual spacing of 100 um
between buffers and a six-stage trunk, 150 um a stage, from the clk pin to the core centre. Its
register tree came out 13 to 14 levels deep, and the latest register was clocked well past the cap
at the slow corner:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0101]  Average sink wire length 1869.40 um
   [INFO CTS-0102]  Path depth 13 - 14
     3.373 source latency u_writeback.sample_data[18]/CLK ^

Every stage of the tree is an sg13g2_buf_16 of 0.12 to 0.20 ns at the slow corner, so the depth, not
the wire, sets the insertion delay. The tree builder also balances the free register tree against the
three gated ones (the transform, the tail unit and the weight unit) by adding delay buffers at its
root, about 0.37 ns. Four trees were then tried with a three-stage trunk, each measured by
flow/checks/insertion_delay.tcl on placement estimates. Trials A and B ran on the scan-3 netlist,
C and D on scan-5 (RTL of 06:19, 7,212 registers on clk), which every later figure here uses.

=======  ===============  ===================  ======================  ====================
Trial    Buffer distance  Clustering           Register tree depth     Latest sink, slow
=======  ===============  ===================  ======================  ====================
first    100 um           8 sinks, 60 um       13 to 14                3.37 ns
A        250 um           8 sinks, 60 um       8 to 9                  2.60 ns
B        200 um           8 sinks, 100 um      9 to 10                 2.79 ns
C        400 um           8 sinks, 60 um       5 to 6                  2.53 ns
D        300 um           two levels of 8      7 to 8                  2.59 ns
=======  ===============  ===================  ======================  ====================

Trial C was kept (cts-1b). The check fails on an input without a tree, as it must: on the scan database
(all 7,108 sinks on the bare clk net) it reported ``slow: insertion delay 4.802 to 90.434 ns`` and
``FAIL: insertion delay of clk``.

The macro clock pins are taken off clk before the tree and hung on branches of their own. The first
version took the three south macros (taps, tails and the delay line) off the first trunk stage
beside the clk pin and the other six off the trunk end. The south macros were then clocked at
0.73 ns against a register mean of 2.17 ns, and the enables into them missed setup after the tree:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.704 | -8.6 | -2.1 | 74 | u_tap_input.u_taps.u_macro/A_MEN

All nine macros now branch off the trunk end at the core centre, ahead of the register tree's
balancing buffers. The root buffer of hclk was also left driving 32 sinks against the fanout limit
of 8 (``clkbuf_0_hclk/X  8  32  -24 (VIOLATED)``), so every clock net above fanout 8 is now split
over buffers of 8 sinks each.

===============================  ======================  ======================
Figure (estimate)                cts-1b, south tap       cts-1c, centre taps
===============================  ======================  ======================
Macro clock arrival, slow        0.73 to 1.42 ns         1.27 to 1.57 ns
Register clock arrival, slow     1.92 to 2.53 ns         1.92 to 2.53 ns
Worst setup slack after tree     -0.70 ns                -0.13 ns
Worst setup slack after repair   -0.01 ns                0.10 ns
Hold buffers (fast corner)       47                      40
Worst hold slack after repair    0.03 ns                 0.03 ns
Clock fanout violations          1                       0
===============================  ======================  ======================

The SRAMs are now clocked 0.79 ns ahead of the register mean at the slow corner (0.28 ns at the
fast corner). The setup repair used a margin of 0.10 ns and hold repair a margin of 0.03 ns. All
figures here rest on placement estimates with the platform's layer RC, and the insertion delay is
checked again on the final layout.
