signoff-14: release 1.1, make signoff from a clean checkout
============================================================

``make signoff`` ran once at commit 2c00ac6 in a fresh clone with an empty ``HOME`` and an empty
``build/``, from synthesis to the verdict without a restart, in 152 minutes (15:06 to 17:39 on 15 cores,
8 threads a stage). Against release 1.0 (85ee042) it carries the eleven clock gates, the clock tree sized to
its loads, the SRAM input buffers at global route, and the post-route, hold and electrical ECO stages
that route again only what they change, each extracting in a second session. signoff/pending was empty.
The tool's last lines were:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 2686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=3736 synth_cells=1.3915e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2457e+06 wire_length_um=3.5527e+06 power_mw=70.492 period_ns=8.68 setup_slack_ns=0.073231
   hold_slack_ns=0.050041 ...
   SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passed: lock, design, bench, coverage, mutants, gate simulation, size, equivalence,
RTL match, structure, crossings, placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constrained, exceptions and goals (power_mw 70.49
against the goal of at most 76.0). ``make signoff`` exited 0, so every project check beside it passed too,
and the stage-margin check, the worst paths and the power breakdown after it. The release run on this
layout is signoff-15.

The layout of signoff-14 without fill (build/final/fde_nofill.png), drawn as the README's picture of
signoff-10: SRAMs along the outline, Metal5 and TopMetal1 straps, cells and decap in green.

.. image:: signoff-14.png

Flow
----

=========  ==========  =========  ===================================================================
Stage      WNS (ns)    Hold (ns)  Note
=========  ==========  =========  ===================================================================
synthesis  ..          ..         67,361 logic cells (buffers and ties aside)
place      -0.23       (ideal)    margin 0.75 ns not reached
scan       -0.25       (ideal)    margin 0.70 ns not reached
cts        +0.06       +0.03      185 hold buffers; clock slew 0.148 ns at typical (PASS); insertion
                                  1.052 to 2.457 ns slow (PASS)
groute     -0.21       +0.03      no overflow; 188 SRAM read buffers, 189 SRAM input buffers, 151 diodes
droute     ..          ..         27,954 decap cells (1.06 nF); 0 router violations; 3,552,075 um
routed     -0.025      +0.027     extracted; 1 setup endpoint, 1 fanout violator, no SRAM slew over
postroute  +0.076      +0.031     one round: 1 slow load buffered, 1 fanout repaired; 0 misses
eco        ..          +0.050     shift hold -0.076 ns at the fast corner alone; 14 delay cells
eco-el.    +0.073      +0.050     no electrical violator, no timing miss; route kept
final      +0.07       +0.05      fill and GDS; design area 2,032,668 um2
sign-off   +0.0732     +0.0500    1,245,709 um2 of cells without fill and decap, 89,508 placed cells
=========  ==========  =========  ===================================================================

The post-route stage routed again 2,629 nets (16 whose pins changed or moved, and every net with an SRAM
pin or a port), and the hold ECO 2,609; functional setup moved from +0.076 to +0.073 ns through the hold
ECO, against 0.047 ns at release 1.0, where the ECO routed every signal net again.

Project checks
--------------

==================================  ============================================  =========
Check                               Figure                                        Result
==================================  ============================================  =========
floorplan and scan check            floorplan, stitched and final databases       PASS
scan shift simulation               7 chains of 1,030 or 1,031 on clk, 171 on      PASS
                                    hclk; both planted faults caught
four-state check                    no unknown control output; planted fault      PASS
                                    caught
unit benches                        transform, tail, weight, engine, interfaces,  PASS
                                    feed
insertion delay, tree stage         clk 1.052 to 2.457 ns slow, 0.467 to          PASS
                                    1.056 ns fast (cap 2.7 ns)
insertion delay, routed             clk 1.013 to 2.443 ns slow, 0.441 to          PASS
                                    1.098 ns fast (cap 2.7 ns)
clock estimate against extraction   slow: median 1.7%, latest sink +0.6%;         PASS
                                    fast: median 1.6%, latest sink -3.8%
layer RC correlation                median 2.12%; 95th percentile 5.06%, worst    PASS
                                    7.85% (limit 8%)
stage margins                       losses 0.31, 0.40, 0.41, 0.15 ns against      PASS
                                    0.75, 0.70, 0.65, 0.30 ns
hand-off views read back            1,082 items, 0 failed                         PASS
pin table                           equal to doc/pins.rst (release 1.0's)         PASS
routed power estimate               70.04 mW whole run, 82.18 mW six users        PASS
==================================  ============================================  =========

The flow's routed power estimate (``make power-route``) lies 0.64% below sign-off's 70.49 mW.

Clock skew and insertion delay
------------------------------

From flow/checks/clock_skew.tcl on the final layout, one corner to a session, with the sign-off SPEFs
(build/final/clock_skew.rpt):

======  ======  =====  ======  ======  ======  ======  ======  ======
Corner  Clock   Sinks  Min     Mean    Max     Spread  Setup   Hold
======  ======  =====  ======  ======  ======  ======  ======  ======
slow    clk     7224   1.013   2.053   2.443   0.719   1.680   -1.512
slow    hclk    171    0.623   0.753   0.832   0.209   0.840   0.408
fast    clk     7224   0.441   0.903   1.098   0.337   0.944   -0.746
fast    hclk    171    0.261   0.315   0.344   0.083   0.504   -0.178
======  ======  =====  ======  ======  ======  ======  ======  ======

The clk spread grew from 0.332 ns (release 1.0) to 0.719 ns at the slow corner: the weight unit's product
registers are clocked late on purpose (latest sink u_weight.product[2] at 2.443 ns), and the bank gates'
registers hang from the register tree at their own depth. Sign-off gives a clock skew of 0.682 ns, a port
skew for clk of 0.223 ns in func (at most 0.5 ns, at u_output.entries[1][32]) and 0.367 ns in shift (at
most 1.5 ns, at u_weight.product[2]), a clock slew of 88 ps at typical, and a mean clock arrival at the port
registers of 1.931 ns (slow),
1.236 ns (typical) and 0.843 ns (fast) for clk, 0.707, 0.443 and 0.294 ns for hclk.

Power before and after
----------------------

Release 1.0 (signoff-10, 91.27 mW; grouped by flow/power/breakdown.py, doc/plan.rst):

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

Release 1.1 (this run, sign-off's power/instances.tsv, build/signoff/power.rst):

.. code-block:: text

   Power by kind, clock tree from the clock nets of build/final/fde.odb, 238207 instances, 70.49 mW in all.

   ============  =======  ===========  ============  ==========  ========  =====
   kind          cells    internal mW  switching mW  leakage mW  total mW  %
   ============  =======  ===========  ============  ==========  ========  =====
   registers       7,383        28.55          2.06       0.005     30.62   43.4
   clock tree      1,298         5.89          6.47       0.001     12.36   17.5
   clock gates        14         0.03          0.01       0.000      0.03    0.0
   logic          68,116         4.04          7.16       0.008     11.20   15.9
   data buffers   12,536         1.75          3.86       0.003      5.61    8.0
   SRAMs               9        10.62          0.02       0.002     10.65   15.1
   fill/decap    148,851        -0.00          0.00       0.018      0.02    0.0
   total         238,207        50.88         19.58       0.036     70.49  100.0
   ============  =======  ===========  ============  ==========  ========  =====

   Power by unit (mW, with cell counts), units named by their top-level instance; cells of generated names are counted in top.

   =============  =============  =============  ===========  ==============  =============  ========  =====
   unit           registers      clock tree     clock gates  logic           data buffers   SRAMs     total
   =============  =============  =============  ===========  ==============  =============  ========  =====
   u_fft          21.92 (3,041)                    0.01 (1)    0.00 (3,151)                 7.00 (1)  28.92
   u_feed            3.61 (760)                                  0.00 (714)                            3.61
   u_tail          2.52 (1,451)                    0.00 (1)    0.00 (1,512)                 0.12 (1)   2.64
   u_weight          0.88 (650)                    0.00 (1)      0.00 (902)                 0.63 (2)   1.52
   u_writeback        0.45 (91)                    0.00 (1)       0.00 (69)                            0.45
   u_status_sync     0.32 (167)                    0.00 (2)       0.00 (59)                            0.32
   u_input           0.28 (551)                    0.00 (2)      0.00 (724)                 1.26 (2)   1.55
   u_output          0.21 (300)                    0.00 (1)      0.00 (288)                            0.21
   u_tap_input        0.17 (86)                    0.00 (1)      0.00 (159)                 0.88 (1)   1.05
   u_sequencer       0.13 (115)                    0.00 (1)                                            0.13
   u_config_sync     0.05 (102)                    0.00 (2)       0.00 (52)                            0.05
   u_regfile          0.04 (57)                    0.00 (1)        0.00 (7)                            0.05
   u_core_reset        0.01 (2)                                    0.00 (1)                            0.01
   u_bus_reset         0.01 (2)                                    0.00 (1)                            0.01
   u_spectrum0                                                   0.00 (254)                 0.38 (1)   0.38
   u_spectrum1                                                   0.00 (254)                 0.38 (1)   0.38
   top                 0.02 (8)  12.36 (1,298)               11.20 (59,969)  5.61 (12,536)            29.21
   =============  =============  =============  ===========  ==============  =============  ========  =====

The block draws 70.49 mW at the workload (clock_power_mw 12.39), 20.78 mW less than release 1.0: 16.27 mW
in the clock tree (1,298 cells in place of 1,600, no dummy loads, buf_4 leaves) and 4.69 mW in the
registers. The flow's estimate over the six-user window is 82.18 mW (``make power-route``).

Worst paths
-----------

The lines below are sign-off's own, taken from its setup.rpt and hold.rpt and cut down to the clock
edges, the clock pins at both ends and the check. The clock latency of a path end is the arrival at its
clock pin less the clock edge. A set_max_delay path counts no clock latency.

Setup, functional mode, slow corner (slow_1p08V_125C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/func/slow_1p08V_125C/setup.rpt, the worst path of each of its 4 path
groups, worst first.

Path group clk: slack +0.0732 ns, clock latency at launch 2.1544 ns at
u_fft.g_stage[4].u_stage.out_position[4]/CLK, at capture 1.8999 ns at
u_fft.g_stage[5].u_stage.out_data[5]/CLK.

.. code-block:: text

   Startpoint: u_fft.g_stage[4].u_stage.out_position[4] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[5].u_stage.out_data[5] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

             0.0000    0.0000   clock clk (rise edge)
   0.0871    0.0010    2.1544 ^ u_fft.g_stage[4].u_stage.out_position[4]/CLK (sg13g2_sdfrbpq_2)
                      10.0659   data arrival time
             8.6800    8.6800   clock clk (rise edge)
   0.0760    0.0015   10.5799 ^ u_fft.g_stage[5].u_stage.out_data[5]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   10.3199   clock uncertainty
             0.1794   10.4994   clock reconvergence pessimism
            -0.3602   10.1391   library setup time
                      10.1391   data required time
                       0.0732   slack (MET)

Path group hclk: slack +2.4280 ns, clock latency at launch 0.7517 ns at u_config_sync.holding[41]/CLK, at
capture 0.7541 ns at u_config_sync.holding[27]/CLK (output delay reference).

.. code-block:: text

   Startpoint: u_config_sync.holding[41] (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: hrdata[16] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max

             0.0000    0.0000   clock hclk (rise edge)
   0.0992    0.0028    0.7517 ^ u_config_sync.holding[41]/CLK (sg13g2_sdfrbpq_1)
                       4.5861   data arrival time
            13.0200   13.0200   clock hclk (rise edge)
   0.1032    0.0026   13.7741 ^ u_config_sync.holding[27]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   13.5141   clock uncertainty
             0.0000   13.5141   clock reconvergence pessimism
            -6.5000    7.0141   output external delay
                       7.0141   data required time
                       2.4280   slack (MET)

Path group asynchronous: slack +4.2429 ns, clock latency at launch 2.1580 ns at
u_core_reset.u_sync.data_out/CLK, at capture 1.7557 ns at u_weight.write_count[0]/CLK.

.. code-block:: text

   Startpoint: u_core_reset.u_sync.data_out (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_weight.write_count[0] (recovery check against rising-edge clock clk)
   Path Group: asynchronous
   Path Type: max

             0.0000    0.0000   clock clk (rise edge)
   0.0418    0.0005    2.1580 ^ u_core_reset.u_sync.data_out/CLK (sg13g2_sdfrbpq_1)
                       5.7139   data arrival time
             8.6800    8.6800   clock clk (rise edge)
   0.0745    0.0015   10.4357 ^ u_weight.write_count[0]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   10.1757   clock uncertainty
             0.0568   10.2325   clock reconvergence pessimism
            -0.2757    9.9568   library recovery time
                       9.9568   data required time
                       4.2429   slack (MET)

Path group path delay: slack +6.3944 ns, clock latency at launch not counted, at capture not counted.

.. code-block:: text

   Startpoint: u_config_sync.holding[41] (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_config_sync.cfg_enable[2] (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

              1.9561   data arrival time
    8.6800    8.6800   max_delay
   -0.3295    8.3505   library setup time
              8.3505   data required time
              6.3944   slack (MET)

Hold, functional mode, fast corner (fast_1p32V_m40C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/func/fast_1p32V_m40C/hold.rpt, the worst path of each of its 3 path groups,
worst first.

Path group clk: slack +0.0500 ns, clock latency at launch 0.7494 ns at
u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][135]/CLK, at capture 0.9617 ns at
u_fft.g_stage[5].u_stage.u_delay.g_flops.line[1][373]/CLK.

.. code-block:: text

   Startpoint: u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][135] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[5].u_stage.u_delay.g_flops.line[1][373] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

             0.0000    0.0000   clock clk (rise edge)
   0.0323    0.0014    0.7494 ^ u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][135]/CLK (sg13g2_sdfrbpq_1)
                       0.8869   data arrival time
             0.0000    0.0000   clock clk (rise edge)
   0.0356    0.0018    0.9617 ^ u_fft.g_stage[5].u_stage.u_delay.g_flops.line[1][373]/CLK (sg13g2_sdfrbpq_1)
             0.0500    1.0117   clock uncertainty
            -0.0823    0.9294   clock reconvergence pessimism
            -0.0926    0.8368   library hold time
                       0.8368   data required time
                       0.0500   slack (MET)

Path group hclk: slack +0.0671 ns, clock latency at launch 0.2290 ns at u_regfile.error_second/CLK, at
capture 0.3436 ns at u_status_sync.status_tap_errors[15]/CLK.

.. code-block:: text

   Startpoint: u_regfile.error_second (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_status_sync.status_tap_errors[15] (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0159    0.0022    0.2290 ^ u_regfile.error_second/CLK (sg13g2_sdfrbpq_1)
                       0.3608   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0574    0.0089    0.3436 ^ u_status_sync.status_tap_errors[15]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3936   clock uncertainty
            -0.0108    0.3827   clock reconvergence pessimism
            -0.0890    0.2938   library hold time
                       0.2938   data required time
                       0.0671   slack (MET)

Path group asynchronous: slack +0.4727 ns, clock latency at launch 0.2269 ns at
u_bus_reset.u_sync.data_out/CLK, at capture 0.3241 ns at u_regfile.reg_noise[16]/CLK.

.. code-block:: text

   Startpoint: u_bus_reset.u_sync.data_out (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_regfile.reg_noise[16] (removal check against rising-edge clock hclk)
   Path Group: asynchronous
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0166    0.0009    0.2269 ^ u_bus_reset.u_sync.data_out/CLK (sg13g2_sdfrbpq_1)
                       0.7243   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0373    0.0021    0.3241 ^ u_regfile.reg_noise[16]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3741   clock uncertainty
            -0.0108    0.3633   clock reconvergence pessimism
            -0.1117    0.2516   library removal time
                       0.2516   data required time
                       0.4727   slack (MET)

Hold, scan shift mode, fast corner (fast_1p32V_m40C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/shift/fast_1p32V_m40C/hold.rpt, the worst path of each of its 2 path
groups, worst first.

Path group clk: slack +0.0500 ns, clock latency at launch 0.7494 ns at
u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][135]/CLK, at capture 0.9617 ns at
u_fft.g_stage[5].u_stage.u_delay.g_flops.line[1][373]/CLK.

.. code-block:: text

   Startpoint: u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][135] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fft.g_stage[5].u_stage.u_delay.g_flops.line[1][373] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

             0.0000    0.0000   clock clk (rise edge)
   0.0323    0.0014    0.7494 ^ u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][135]/CLK (sg13g2_sdfrbpq_1)
                       0.8869   data arrival time
             0.0000    0.0000   clock clk (rise edge)
   0.0356    0.0018    0.9617 ^ u_fft.g_stage[5].u_stage.u_delay.g_flops.line[1][373]/CLK (sg13g2_sdfrbpq_1)
             0.0500    1.0117   clock uncertainty
            -0.0823    0.9294   clock reconvergence pessimism
            -0.0926    0.8368   library hold time
                       0.8368   data required time
                       0.0500   slack (MET)

Path group hclk: slack +0.0507 ns, clock latency at launch 0.2730 ns at u_config_sync.holding[23]/CLK
(input delay reference), at capture 0.3262 ns at u_regfile.reg_align[3]/CLK.

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by hclk)
   Endpoint: u_regfile.reg_align[3] (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0411    0.0024    0.2730 ^ u_config_sync.holding[23]/CLK (sg13g2_sdfrbpq_1)
                       0.3349   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0385    0.0022    0.3262 ^ u_regfile.reg_align[3]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3762   clock uncertainty
             0.0000    0.3762   clock reconvergence pessimism
            -0.0920    0.2842   library hold time
                       0.2842   data required time
                       0.0507   slack (MET)

