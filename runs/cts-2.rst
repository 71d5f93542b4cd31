cts-2: a clock tree sized to its loads
======================================

Release 1.0's tree spends 28.6 mW of the block's 91.3 mW at the workload (sign-off's clock_power_mw,
run signoff-10). Its log shows why: the tree builder was given no sink buffer and took the root buffer
for every leaf, and it added dummy loads to balance its branches.

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0100]  Leaf buffers 291
   [INFO CTS-0207]  Dummy loads inserted 114

Over the six trees, 986 leaves were buf_16, each driving 8 sinks or fewer (about 40 fF), and 323
dummy loads hung on the tree. The bound that binds the leaves is sign-off's clock-pin slew of 150 ps
at the typical corner, not the Liberty's 2.5 ns, so a buf_1 leaf (about 167 ps at 39 fF) is too weak and
buf_4 is the smallest with room for the slow corner.

Three trees were built by ``flow/cts.tcl`` on the release 1.0 stitched database (build of signoff-10,
RTL of 85ee042), at 4 threads. Each was judged by the new clock-pin slew check
(``flow/checks/clock_slew.tcl``, typical corner, placement parasitics with the clock wire values of
``flow/rc/clock_rc.tcl``) and by the tree's own power in an OpenSTA ``report_power`` at the typical
corner. That power estimate used the tool's default data activity, so only its Clock group (the tree's
cells and nets, without the register clock pins) is compared here. The flow's power estimate with the
bench's activity is described in the plan.

======  =============================================  ==========  ==============================  =========
Trial   Tree                                           Clock group Worst clock-pin slew, typical   Check
======  =============================================  ==========  ==============================  =========
1.0     buf_16 leaves, 323 dummy loads                 33.7 mW     0.149 ns (an SRAM leaf buffer)  pass
cts-2a  buf_4 leaves, no dummy loads, split by buf_4   17.7 mW     0.192 ns (hclk tree buffers)    fail
cts-2b  as 2a, buf_8 inside the tree                   16.7 mW     0.166 ns (tail unit's tree)     fail
cts-2c  as 2a, split by buf_8 where it drives buffers  17.7 mW     0.149 ns (an SRAM leaf buffer)  pass
======  =============================================  ==========  ==============================  =========

In cts-2a the split that the flow adds behind hclk's root put eight buf_16 tree inputs (about 150 fF) on
each buf_4, and the check failed as it must:

.. code-block:: text

   typical: worst clock-pin slew 0.192 ns at clkbuf_5_20__f_hclk/A over 8675 pins, 32 over 0.150 ns
   CLOCK SLEW FAIL: 32 clock pins over 0.150 ns at the typical corner

In cts-2b the H-tree's internal buffers were buf_8. The longest branches of the tail unit's tree then
reached 166 ps at typical and 254 ps at slow, for 1 mW more saving and a setup skew of 1.654 ns against
1.503 ns, so the tree keeps buf_16 inside. cts-2c is the committed tree:

.. code-block:: text

   [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
   typical: worst clock-pin slew 0.149 ns at u_input_u_chip_buffer1_u_macro_macro/A over 8675 pins, 0 over 0.150 ns
   slow: worst clock-pin slew 0.190 ns at u_input_u_chip_buffer1_u_macro_macro/A over 8675 pins, 30 over 0.150 ns
   slow: insertion delay 1.052 to 2.222 ns over 7224 sinks, latest at u_feed.u_combiner.partial_re[85]/CLK, 0 over 2.7 ns
   fast: insertion delay 0.467 to 0.982 ns over 7224 sinks, latest at u_feed.fft_in_scale[1]/CLK, 0 over 2.7 ns

The register clock pins see a median of 54 ps and at most 102 ps at typical (release 1.0's tree: 25 and
124 ps). The worst pin is the input of an SRAM's leaf buffer at the end of a macro branch, as in
release 1.0's tree, whose routed figure at sign-off was 121.9 ps (clock_slew_ps, signoff-10). Insertion
delay at the slow corner moved from 2.213 to 2.222 ns at the latest sink. After the stage's own repair,
setup was +0.27 ns and hold +0.03 ns on placement estimates, as with release 1.0's tree (+0.26 and
+0.03 ns).

The tree now has 986 buf_4 leaves, 267 buf_16 (trunk, roots, tree and macro branches) and 13 buf_8, and
no dummy loads. The slow corner is reported beside typical and is not judged by the check, since
sign-off's limit is at typical and the slow corner's limit is the Liberty's.
