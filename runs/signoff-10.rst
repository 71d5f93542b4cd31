signoff-10: the closure run, make signoff from a clean checkout
===============================================================

``make signoff`` ran once at commit 85ee042 in a fresh clone with an empty ``HOME`` and an empty
``build/``, from synthesis to the verdict without a restart, in 161 minutes (23:57 to 02:39 on
15 cores). Against signoff-5 (e94c6d3) it adds the hold ECO that reads its SDC after extraction
(runs/eco-3.rst), the electrical ECO stage (runs/eco-4.rst), the clock wire RC with a share of via
resistance (runs/clock-2.rst) and an empty signoff/pending. The tool's last lines were:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 271 s
   PASS  slack        39 of 39 items passed, 273 s
   PASS  lvs          12 of 12 items passed, 896 s
   PASS  drc          3 of 3 items passed, 3022 s
   figures: bench_block_cycles=3736 synth_cells=1.4005e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2687e+06 wire_length_um=3.4661e+06 power_mw=91.266 period_ns=8.68 setup_slack_ns=0.073433
   hold_slack_ns=0.048471 timed_endpoints=39740 exceptions=23 excepted_endpoints=16792 max_delays_ns=71.7
   SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passed: lock, design, bench, coverage, mutants, gate simulation, size, equivalence,
RTL match, structure, crossings, placement, macros, grid, routing, antenna, power, IR drop, DRC (kit deck,
no waiver), LVS, corners, parasitics, slack, clocks, electrical, SDC, constrained, exceptions and goals.
frozen, rebuilt, levels and faults have nothing to judge in this project, and record writes
runs/signoff.csv on a ``--record`` run rather than comparing with it. ``make signoff`` exited 0, so
every project check beside it passed too (table below), and the stage-margin check after it.

Trial run signoff-9
-------------------

The same ``make signoff`` ran first at commit b49bc70, in a clone of its own with an empty ``HOME`` and
``build/`` (23:04 to 01:48, 165 minutes; from 23:57 at the lowest CPU priority beside signoff-10). Its
layout was the same as signoff-10's stage by stage (the same slacks, repair counts and sign-off figures),
since runs repeat exactly at a fixed thread count and the two commits differ only in signoff/pending
and in a branch of the electrical ECO that neither run took. The two sign-off reports agree item by
item apart from the pending rows, and the clock estimate, skew, hand-off SDC and pin table reports are
byte-equal. It ended in ``SIGNOFF FAIL`` on two items
alone: the pending rows for the A_DIN[20] slew miss of signoff-7, under which nothing failed any more.

.. code-block:: text

   FAIL  electrical   19 of 21 items passed, 314 s
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row fde:electrical:slew/func/slow_1p08V_125C: remove the row
           fail pending/slew/shift/slow_1p08V_125C: nothing fails under the pending row fde:electrical:slew/shift/slow_1p08V_125C: remove the row
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Commit 85ee042 empties signoff/pending, and signoff-10 was started from empty at that commit.

Flow
----

=========  ==========  =========  ============  ===================================================
Stage      WNS (ns)    Hold (ns)  Area (µm²)    Note
=========  ==========  =========  ============  ===================================================
place      +0.21       (ideal)    1,967,356     margin 0.75 ns not reached
scan       +0.21       (ideal)    ..            margin 0.70 ns not reached
cts        +0.32       +0.03      2,035,620     134 hold buffers, insertion check PASS (2.213 ns)
groute     -0.02       +0.03      2,054,865     no overflow, 72 diodes
droute     ..          ..         ..            27,862 decap cells (1.06 nF), 0 DRC, 0 antenna
postroute  +0.120      +0.009     ..            no endpoint below zero, so no ECO round
eco        ..          +0.048     ..            shift hold -0.030 ns at the fast corner alone; 44 delay cells
eco-el.    +0.073      +0.048     ..            no electrical violator, no timing miss; route kept
final      +0.07       +0.05      2,055,611     fill and GDS
sign-off   +0.0734     +0.0485    1,268,652     cell area without fill and decap, 88,233 cells
=========  ==========  =========  ============  ===================================================

The groute figure is the global-route estimate, which reads setup about 0.1 ns worse than extraction;
after extraction the routed layout had +0.120 ns, and no post-route round ran. The hold ECO read
the shift-mode scan_en path at -0.030 ns, repaired 47 endpoints with 44 delay cells to its 0.05 ns
margin, and routed every signal net again. The flow's final setup (+0.073 ns) equals sign-off's.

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
unit benches                        transform, tail, weight, engine, interfaces   PASS
insertion delay, tree stage         clk 1.052 to 2.213 ns slow, 0.467 to          PASS
                                    0.992 ns fast (cap 2.7 ns)
insertion delay, routed             clk 1.013 to 2.174 ns slow, 0.438 to          PASS
                                    0.986 ns fast (cap 2.7 ns)
clock estimate against extraction   slow: median 1.0%, latest sink +1.8%;         PASS
                                    fast: median 1.5%, latest sink +0.6%
layer RC correlation                median 2.51%, 1,000 of 1,000 within 8%        PASS
stage margins                       losses 0.33, 0.30, 0.34, 0.13 ns against      PASS
                                    0.75, 0.70, 0.65, 0.30 ns
hand-off views read back            1,082 items, within 0.5 ps of flat timing     PASS
==================================  ============================================  =========

The clock estimate check is the first test of the via share of runs/clock-2.rst away from the layout it
was fitted on, although not a wholly independent one: the tree builder keeps the old clock value, so
the tree of signoff-10 is the one of signoff-5, and the routing and repair around it differ. The worst
sinks are SRAM clock pins (+8.4% slow, +9.2% fast), 1.2 ns below the latest sink.

Clock skew and insertion delay
------------------------------

From flow/checks/clock_skew.tcl on the final layout, one corner to a session, with the sign-off SPEFs.
The spread is the range of clock arrival over the register clock pins. Setup and hold skew are
report_clock_skew's figures, which include uncertainty and pessimism removal.

======  ======  =====  ======  ======  ======  ======  ======  ======
Corner  Clock   Sinks  Min     Mean    Max     Spread  Setup   Hold
======  ======  =====  ======  ======  ======  ======  ======  ======
slow    clk     7224   1.013   2.032   2.174   0.332   1.496   -1.357
slow    hclk    171    0.602   0.611   0.618   0.016   0.332   -0.218
fast    clk     7224   0.438   0.905   0.986   0.176   0.830   -0.657
fast    hclk    171    0.254   0.258   0.263   0.010   0.296   -0.129
======  ======  =====  ======  ======  ======  ======  ======  ======

Sign-off gives a register-to-register skew of 0.322 ns and a port skew of 0.181 ns for clk (slow
corner), and a mean clock arrival of 1.909 ns (slow) and 0.844 ns (fast) at the port registers.

Figures before and after the closure changes
--------------------------------------------

=====================================  ===================  ===================  ===================
Figure                                 signoff-3 / -4       signoff-5            signoff-10
=====================================  ===================  ===================  ===================
die                                    2,316.48 × 1,553.58  2,319.36 × 1,546.02  2,319.36 × 1,546.02
die area (goal at most 3,600,000 µm²)  3,598,840 µm²        3,585,777 µm²        3,585,777 µm²
core Metal5 straps                     none                 1.0 µm at 75.6 µm    1.0 µm at 75.6 µm
Metal5 routing resource (groute)       746,987              714,253              714,253
static IR drop                         0.16%                0.154% (1.85 mV)     0.149% (1.79 mV)
decap                                  none                 27,838 cells         27,862 cells, 1.06 nF
tree estimate, median sink, fast       n/a                  5.3% early           1.5% early
flow final setup against sign-off      -0.28 ns             -0.000 ns            0.000 ns
setup slack, func, slow                +0.448 ns            +0.0008 ns           +0.0734 ns
hold slack, func, fast                 +0.080 ns            +0.0065 ns           +0.0485 ns
hold slack, shift, fast                +0.080 ns            -0.027 ns            +0.0485 ns
worst SRAM input slew, slow            ..                   ..                   0.580 ns (of 0.595)
power at the workload                  90.3 mW              91.2 mW              91.3 mW
cells placed (no fill, decap or tap)   89,416               88,120               88,233
=====================================  ===================  ===================  ===================

The setup and hold slacks of signoff-4 were read with the ORFS platform's cell Liberty, 3.5% faster than
the kit's, which sign-off now reads (run timing-1).

Worst paths
-----------

``make paths`` (flow/worst_paths.py, added after this run) read these from build/signoff/fde of the
signoff-10 build.

The lines below are sign-off's own, taken from its setup.rpt and hold.rpt and cut down to the clock
edges, the clock pins at both ends and the check. The clock latency of a path end is the arrival at its
clock pin less the clock edge. A set_max_delay path counts no clock latency.

Setup, functional mode, slow corner (slow_1p08V_125C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/func/slow_1p08V_125C/setup.rpt, the worst path of each of its 4 path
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

From build/signoff/fde/timing/func/fast_1p32V_m40C/hold.rpt, the worst path of each of its 3 path groups,
worst first.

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

From build/signoff/fde/timing/shift/fast_1p32V_m40C/hold.rpt, the worst path of each of its 2 path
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

Not run
-------

The density rules of the kit's deck were not checked by sign-off (its note). The antenna rule was judged
with the LEF's rules only; the stricter antenna deck was not run. No dynamic IR analysis was run, so the
decap density rests on the assumption stated in the plan. The electrical ECO's timing branch did not run
on this layout. It ran first on a copy of it with planted misses (runs/eco-5.rst).
