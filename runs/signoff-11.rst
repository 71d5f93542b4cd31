signoff-11: the release run, signoff run --release on the layout of signoff-10
==============================================================================

``signoff run signoff/fde.toml --release --out build/signoff/release`` ran on the build of the closure
run signoff-10 (commit 85ee042, in its clone, with runs/signoff.csv as that run's ``--record`` had
written it, the file committed in 61557c4), from 02:48 to 03:04, 16 minutes. The release bars leave
nothing open: signoff/pending is empty. The tool's last lines were:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 242 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  lvs          12 of 12 items passed, 757 s
   PASS  drc          3 of 3 items passed, 880 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=3736 synth_cells=1.4005e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2687e+06 wire_length_um=3.4661e+06 power_mw=91.266 period_ns=8.68 setup_slack_ns=0.073433
   hold_slack_ns=0.048471 timed_endpoints=39740 exceptions=23 excepted_endpoints=16792 max_delays_ns=71.7
   SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of signoff-10 passed again, and record now compared the run's figures with runs/signoff.csv
(16 of 16 within 2%). At a release of over 10,000 cells the tool leaves the kit's extra DRC rules out;
signoff-10 ran them on the same GDS and passed. The figures equal signoff-10's.

The commits after 85ee042 change only runs/, doc/ and the README; the RTL, constraints, flow, sign-off
configuration and Makefile of release 1.0 are those of 85ee042.

Worst paths
-----------

``make paths`` (flow/worst_paths.py, added after this run) read these from build/signoff/release of the
signoff-10 build, where this run wrote its folder. They equal signoff-10's line for line.

The lines below are sign-off's own, taken from its setup.rpt and hold.rpt and cut down to the clock
edges, the clock pins at both ends and the check. The clock latency of a path end is the arrival at its
clock pin less the clock edge. A set_max_delay path counts no clock latency.

Setup, functional mode, slow corner (slow_1p08V_125C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/release/timing/func/slow_1p08V_125C/setup.rpt, the worst path of each of its 4 path
groups, worst first.

Path group clk: slack +0.0734 ns, clock latency at launch 2.0860 ns at u_feed.capture_stage[4]/CLK, at
capture 1.8229 ns at u_feed.u_combiner.partial_re[114]/CLK.

.. code-block:: text

   Startpoint: u_feed.capture_stage[4] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_feed.u_combiner.partial_re[114] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

             0.0000    0.0000   clock clk (rise edge)
   0.0381    0.0007    2.0860 ^ u_feed.capture_stage[4]/CLK (sg13g2_sdfrbpq_2)
                       9.9842   data arrival time
             8.6800    8.6800   clock clk (rise edge)
   0.0378    0.0025   10.5029 ^ u_feed.u_combiner.partial_re[114]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   10.2429   clock uncertainty
             0.1740   10.4169   clock reconvergence pessimism
            -0.3592   10.0577   library setup time
                      10.0577   data required time
                       0.0734   slack (MET)

Path group hclk: slack +2.9810 ns, clock latency at launch 0.6129 ns at u_regfile.reg_noise[17]/CLK, at
capture 0.6106 ns at u_regfile.reg_enable[5]/CLK (output delay reference).

.. code-block:: text

   Startpoint: u_regfile.reg_noise[17] (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: hrdata[16] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max

             0.0000    0.0000   clock hclk (rise edge)
   0.0390    0.0003    0.6129 ^ u_regfile.reg_noise[17]/CLK (sg13g2_sdfrbpq_1)
                       3.8896   data arrival time
            13.0200   13.0200   clock hclk (rise edge)
   0.0368    0.0004   13.6306 ^ u_regfile.reg_enable[5]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   13.3706   clock uncertainty
             0.0000   13.3706   clock reconvergence pessimism
            -6.5000    6.8706   output external delay
                       6.8706   data required time
                       2.9810   slack (MET)

Path group asynchronous: slack +4.2256 ns, clock latency at launch 2.1050 ns at
u_core_reset.u_sync.data_out/CLK, at capture 1.7836 ns at
u_fft.g_stage[2].g_twiddle.u_multiplier.partial_position[2]/CLK.

.. code-block:: text

   Startpoint: u_core_reset.u_sync.data_out (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[2].g_twiddle.u_multiplier.partial_position[2] (recovery check against rising-edge clock clk)
   Path Group: asynchronous
   Path Type: max

             0.0000    0.0000   clock clk (rise edge)
   0.0417    0.0019    2.1050 ^ u_core_reset.u_sync.data_out/CLK (sg13g2_sdfrbpq_1)
                       5.7144   data arrival time
             8.6800    8.6800   clock clk (rise edge)
   0.0372    0.0005   10.4636 ^ u_fft.g_stage[2].g_twiddle.u_multiplier.partial_position[2]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   10.2036   clock uncertainty
             0.0572   10.2608   clock reconvergence pessimism
            -0.3209    9.9399   library recovery time
                       9.9399   data required time
                       4.2256   slack (MET)

Path group path delay: slack +6.5378 ns, clock latency at launch not counted, at capture not counted.

.. code-block:: text

   Startpoint: u_status_sync.holding[36] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_status_sync.drop_change_event (rising edge-triggered flip-flop clocked by hclk)
   Path Group: path delay
   Path Type: max

              1.7716   data arrival time
    8.6800    8.6800   max_delay
   -0.3706    8.3094   library setup time
              8.3094   data required time
              6.5378   slack (MET)

Hold, functional mode, fast corner (fast_1p32V_m40C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/release/timing/func/fast_1p32V_m40C/hold.rpt, the worst path of each of its 3 path
groups, worst first.

Path group clk: slack +0.0485 ns, clock latency at launch 0.7364 ns at u_tail.pending[2][35]/CLK, at
capture 0.9199 ns at u_fft.g_stage[4].u_stage.u_delay.g_flops.line[1][80]/CLK.

.. code-block:: text

   Startpoint: u_tail.pending[2][35] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[4].u_stage.u_delay.g_flops.line[1][80] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

             0.0000    0.0000   clock clk (rise edge)
   0.0161    0.0023    0.7364 ^ u_tail.pending[2][35]/CLK (sg13g2_sdfrbpq_1)
                       0.8776   data arrival time
             0.0000    0.0000   clock clk (rise edge)
   0.0174    0.0020    0.9199 ^ u_fft.g_stage[4].u_stage.u_delay.g_flops.line[1][80]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.9699   clock uncertainty
            -0.0431    0.9267   clock reconvergence pessimism
            -0.0976    0.8292   library hold time
                       0.8292   data required time
                       0.0485   slack (MET)

Path group hclk: slack +0.0860 ns, clock latency at launch 0.2193 ns at
u_status_sync.status_tap_errors[0]/CLK (input delay reference), at capture 0.2588 ns at
u_regfile.reg_noise[15]/CLK.

.. code-block:: text

   Startpoint: hwdata[15] (input port clocked by hclk)
   Endpoint: u_regfile.reg_noise[15] (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0169    0.0008    0.2193 ^ u_status_sync.status_tap_errors[0]/CLK (sg13g2_sdfrbpq_1)
                       0.2980   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0172    0.0011    0.2588 ^ u_regfile.reg_noise[15]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3088   clock uncertainty
             0.0000    0.3088   clock reconvergence pessimism
            -0.0968    0.2119   library hold time
                       0.2119   data required time
                       0.0860   slack (MET)

Path group asynchronous: slack +0.3751 ns, clock latency at launch 0.2229 ns at
u_bus_reset.u_sync.data_out/CLK, at capture 0.2617 ns at u_status_sync.status_blocks[15]/CLK.

.. code-block:: text

   Startpoint: u_bus_reset.u_sync.data_out (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_status_sync.status_blocks[15] (removal check against rising-edge clock hclk)
   Path Group: asynchronous
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0160    0.0011    0.2229 ^ u_bus_reset.u_sync.data_out/CLK (sg13g2_sdfrbpq_1)
                       0.5603   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0168    0.0013    0.2617 ^ u_status_sync.status_blocks[15]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3117   clock uncertainty
            -0.0386    0.2730   clock reconvergence pessimism
            -0.0878    0.1852   library removal time
                       0.1852   data required time
                       0.3751   slack (MET)

Hold, scan shift mode, fast corner (fast_1p32V_m40C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/release/timing/shift/fast_1p32V_m40C/hold.rpt, the worst path of each of its 2 path
groups, worst first.

Path group clk: slack +0.0485 ns, clock latency at launch 0.7364 ns at u_tail.pending[2][35]/CLK, at
capture 0.9199 ns at u_fft.g_stage[4].u_stage.u_delay.g_flops.line[1][80]/CLK.

.. code-block:: text

   Startpoint: u_tail.pending[2][35] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[4].u_stage.u_delay.g_flops.line[1][80] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

             0.0000    0.0000   clock clk (rise edge)
   0.0161    0.0023    0.7364 ^ u_tail.pending[2][35]/CLK (sg13g2_sdfrbpq_1)
                       0.8776   data arrival time
             0.0000    0.0000   clock clk (rise edge)
   0.0174    0.0020    0.9199 ^ u_fft.g_stage[4].u_stage.u_delay.g_flops.line[1][80]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.9699   clock uncertainty
            -0.0431    0.9267   clock reconvergence pessimism
            -0.0976    0.8292   library hold time
                       0.8292   data required time
                       0.0485   slack (MET)

Path group hclk: slack +0.0641 ns, clock latency at launch 0.2193 ns at
u_status_sync.status_tap_errors[0]/CLK (input delay reference), at capture 0.2601 ns at
u_regfile.reg_noise[0]/CLK.

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by hclk)
   Endpoint: u_regfile.reg_noise[0] (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0169    0.0008    0.2193 ^ u_status_sync.status_tap_errors[0]/CLK (sg13g2_sdfrbpq_1)
                       0.2791   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0174    0.0008    0.2601 ^ u_regfile.reg_noise[0]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3101   clock uncertainty
             0.0000    0.3101   clock reconvergence pessimism
            -0.0951    0.2150   library hold time
                       0.2150   data required time
                       0.0641   slack (MET)

