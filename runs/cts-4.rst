cts-4: branch buffers of the gated trees moved to their loads
=============================================================

Release 1.1's worst setup path at sign-off (signoff-14, func mode, slow corner, extracted) lies inside
the transform's clock tree. It is launched by u_fft.g_stage[4].u_stage.out_position[4] at a clock
latency of 2.1544 ns and captured by u_fft.g_stage[5].u_stage.out_data[5] at 1.8999 ns, for +0.0732 ns.
The clock parts of sign-off's report (build/signoff/fde/timing/func/slow_1p08V_125C/setup.rpt):

.. code-block:: text

   0.8105 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
   1.0745 ^ u_fft.u_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)
   1.2675 ^ clkbuf_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
   1.4762 ^ clkbuf_1_1_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
   1.7448 ^ clkbuf_3_4_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
   1.9681 ^ clkbuf_6_37_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
   2.1533 ^ clkbuf_leaf_278_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_4)
   2.1544 ^ u_fft.g_stage[4].u_stage.out_position[4]/CLK (sg13g2_sdfrbpq_2)
   ...
   9.9768 ^ clkbuf_1_1_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
  10.2306 ^ clkbuf_3_5_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
  10.4083 ^ clkbuf_6_44_0_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_16)
  10.5784 ^ clkbuf_leaf_283_u_fft.g_stage[0].u_stage.gated_clk/X (sg13g2_buf_4)
  10.5799 ^ u_fft.g_stage[5].u_stage.out_data[5]/CLK (sg13g2_sdfrbpq_1)
   0.1794   clock reconvergence pessimism

Both clock paths run through the trunk (clock_trunk_0 to 2), the tree builder's macro tree
(clkbuf_0_clk, clkbuf_1_0__f_clk), the transform's gate and five buffers of the tree that the builder
makes behind it. Neither passes through the register tree, and the two are equally deep. They share
everything up to clkbuf_1_1_0 and then split into two level-3 branches. Read with the same SPEF at the
slow corner, the late arrival at the capture pin is 2.1625 ns, 8 ps after the launch, so the capture
register is not clocked early. The 0.254 ns between the two latencies is the 5% derate, late at launch
and early at capture, over the whole 2.15 ns. For the shared part (1.476 ns late, 1.297 ns early) it
comes back as the 0.179 ns of reconvergence pessimism, and the 0.075 ns that remains is the derate on
the 0.68 ns of tree below clkbuf_1_1_0, which the two paths do not share.

Cause
-----

Stage 4's registers are clocked later than stage 5's inside the branch of clkbuf_3_4_0, the level-3
buffer that clocks registers of stages 4 to 6 west of u_spectrum1. On the release layout it stands at
(1631, 357), the point of its H-tree sub-region, while its eight level-6 loads lie around (1508, 495).
Its net needed 2,088 um of wire from the buffer to the loads, against 1,005 um from their centre. A run
of the tree builder alone with ``-no_obstruction_aware`` placed it at (1615, 349), so the placement does
not come from the SRAM's blockage. The two loads beside the buffer, which clock stage 5's output
registers south of it, got the clock up to 0.031 ns before the two to the north-west, which clock stage
4's delay line and output registers. The figures below are from the release tree-stage database, read
at the slow corner with placement estimates:

=====================  ==================  ===================  ==========================================
Level-6 buffers        Place (um)          Clock at input (ns)  Registers
=====================  ==================  ===================  ==========================================
clkbuf_6_34_0          1608, 376           1.718                stage 5 outputs, stage 6 multiplier;
                                                                out_data[14] at 2.057 ns
clkbuf_6_35_0          1587, 418           1.727                stage 5 delay line and outputs
clkbuf_6_32/33/38/39   1412 to 1582,       1.739 to 1.747       stage 5 delay line, stage 6
                       486 to 561
clkbuf_6_36/37_0       1408 to 1428,       1.748, 1.749         stage 4 delay line and outputs, stage 5
                       531 to 535                               delay line; out_position[4] at 2.104 ns
=====================  ==================  ===================  ==========================================

At the tree stage, out_position[4] was clocked 0.047 ns after out_data[14]. That pair is the transform's
worst at global route (+0.151 ns). Once routed, the branch came about 0.05 ns after the others. Its
loads were clocked at 1.759 to 1.795 ns, against 1.675 to 1.728 ns under six of the other seven level-3
buffers (sign-off SPEF). So the launch end of sign-off's worst path had both the late branch and the
longer wire under the derate. clkbuf_3_5_0, which holds the capture end, is as late (1.774 to 1.814 ns).
It stands at the centre of its loads, but they are spread along the south-east, below u_spectrum1.

Fix
---

Right after the tree builder, flow/cts.tcl now moves each buffer in the trees behind the clock gates
(the transform, the tail unit and the weight unit). A buffer goes to the median point of its driver and
loads if that saves at least 300 um of wire and the point does not lie on a macro or its halo. The rule
reads the loads as they stand, so it makes no assumption about which sinks the trees have.

The first trial, cts-4a, also moved six buffers of the register tree. It moved clkbuf_1_0_0_clk_regs by
342 um, which changed the lift of u_input.u_beat_gate. Its bank was then clocked at 2.324 ns, against
2.141 ns at release 1.1 and a clk mean of 2.041 ns, and the trial was stopped there. The
register tree is therefore left as built, because the bank gates are hung from its nets by distance
further down in the script. In cts-4b, ten buffers moved, and every bank-gate lift came out as at
release 1.1:

.. code-block:: text

   branch buffer clkbuf_3_4_0_u_fft.g_stage[0].u_stage.gated_clk moved 232 um to (1553.5, 520.6), 1015 um less wire
   branch buffer clkbuf_3_1_0_u_fft.g_stage[0].u_stage.gated_clk moved 87 um to (1324.2, 652.0), 331 um less wire
   branch buffer clkbuf_2_0_0_u_tail.g_lane[0].u_lane.clk moved 286 um to (874.6, 267.0), 2075 um less wire
   branch buffers moved to their loads: 10

The loads of clkbuf_3_4_0 are now clocked at 1.724 to 1.735 ns, and its leaves at 2.060 to 2.089 ns
(2.048 to 2.108 ns before). out_position[4] now comes 0.010 ns after out_data[14] (2.079 against
2.069 ns). Against sign-off's capture register out_data[5], it now comes 0.046 ns before rather than
0.016 ns.

Results
-------

cts-4b ran ``flow/cts.tcl`` at 8 threads, from the stitched database of release 1.1's build (commit
2c00ac6, copied from its build/scan). The insertion-delay and clock-slew checks followed, then
``flow/global_route.tcl`` at 8 threads, with the slow corner's worst paths reported in the same session.
Release 1.1's own cts and groute databases and logs give the figures before. Each pair is given as the
clock latency at launch and at capture, with the reconvergence pessimism. Net is launch minus capture
minus that pessimism, which is the clock's cost to the path. The tree-stage path figures come from a
session with the slow corner alone, on placement estimates with the clock values of flow/rc/clock_rc.tcl.
The global-route figures come from the stage's own session: its timing.rpt, and for cts-4b also a list of
the transform's worst paths written at the end of that session.

=========================================================  ===============================  ===============================
Figure                                                     Release 1.1                      cts-4b
=========================================================  ===============================  ===============================
cts: worst setup, whole block                              +0.055 ns (u_weight.product)     +0.056 ns (u_weight.product)
cts: out_position[4] to stage 5 out_data[14]               +0.663, 2.104 / 1.809 / 0.207,   +0.664, 2.079 / 1.819 / 0.209,
                                                           net 0.088                        net 0.051
cts: out_position[4] to stage 5 out_data[9]                +0.662, 2.104 / 1.867 / 0.180,   +0.657, 2.079 / 1.871 / 0.181,
                                                           net 0.057                        net 0.027
cts: transform worst path                                  +0.577 ns                        +0.581 ns
cts: hold, hold buffers                                    +0.03 ns, 185                    +0.03 ns, 196
groute: worst setup, whole block                           -0.214 ns (u_weight.product)     -0.217 ns (u_weight.product)
groute: TNS                                                -1.21 ns                         -1.17 ns
groute: transform worst path, out_position[4] to           +0.151, 2.139 / 1.841 / 0.212,   +0.279, 2.083 / 1.821 / 0.209,
stage 5 out_data[14]                                       net 0.086                        net 0.053
groute: out_position[4] to stage 5 out_data[1]             +0.184, 2.139 / 1.894 / 0.179,   +0.308, 2.083 / 1.882 / 0.179,
                                                           net 0.066                        net 0.022
groute: tail unit worst path                               -0.043 ns                        +0.090 ns
groute: hold, hold buffers, overflow                       +0.03 ns, 26, 0                  +0.03 ns, 5, 0
insertion delay of clk, slow                               1.052 to 2.457 ns                1.052 to 2.457 ns
insertion delay of clk, fast                               0.467 to 1.056 ns                0.467 to 1.054 ns
clock-pin slew at typical (pins over 150 ps at slow)       0.148 ns (22)                    0.148 ns (11)
clock tree power at the tree stage, whole run              12.44 mW                         12.44 mW
=========================================================  ===============================  ===============================

The insertion-delay check passed, with the latest sink at u_weight.product[2], which is clocked late on
purpose. The clock-slew check passed at typical, and its worst pin is the SRAM leaf buffer of
u_input.u_chip_buffer1, as before. At global route, the transform's worst path gained 0.128 ns. Of that,
0.033 ns is the clock: launch 0.056 ns earlier, capture 0.020 ns earlier and 3 ps less pessimism
returned. The rest is the data path that the stage's repair left. The tail unit's tree, in which five
buffers moved, went from -0.043 to +0.090 ns at global route. The whole block stays limited by the
weight unit's product path (-0.217 ns at global route), whose clock moved by less than 0.01 ns. Hold,
fanout (the known 9 at u_config_sync.holding[41]) and area are as at release 1.1: 2,005,570 um2 at the
tree stage and 2,031,764 um2 at global route, against 2,005,493 and 2,032,336. ``make power-cts`` (4
threads, with ``POWER_DATABASE`` and ``POWER_OUT`` set for the release database) gave 12.44 mW in the
clock tree and 69.07 mW in all over the whole run for both trees, and 13.39 and 80.94 mW over the
six-user window.

Not run
-------

Detailed route, the post-route and ECO stages, the final stage and sign-off were not run on this tree,
so sign-off's worst path has no figure after the change. Its launch register is in the branch that was
moved, and the pair that was the transform's worst at global route lost 0.033 ns less to the clock. Hold
was judged at the two stages only. Port skew and clock skew were not judged at sign-off. The register
tree has displaced buffers of the same kind, such as clkbuf_5_25__f_clk_regs (876 um of wire to save)
and clkbuf_4_3_0_clk_regs (476 um). They were left as built, for the lift reason above. clkbuf_3_5_0's
branch is still the latest of the transform's tree.
