signoff-17: release 1.2, make signoff from a clean checkout
============================================================

``make signoff`` ran once at commit 198159d in a fresh clone with an empty ``HOME`` and an empty
``build/``, from synthesis to the verdict without a restart, in 139 minutes (22:40 to 01:00 on 15 cores,
8 threads a stage). Against release 1.1 (2c00ac6) it carries the 134 spare clusters with each spare's
inputs on their own ties, the freeze run of the bench, the branch-buffer moves of the gated trees, the
hclk bank gates on the root buffer's net, ECO rounds that route again only the nets they change, and the
electrical ECO's repair on extracted parasitics. signoff/pending was empty at this commit. The tool's
last lines were:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 892 s
   PASS  drc          3 of 3 items passed, 2551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=3736 synth_cells=1.3915e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.286e+06 wire_length_um=3.5612e+06 power_mw=72.869 period_ns=8.68 setup_slack_ns=0.17424
   hold_slack_ns=0.051819 ...
   SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passed: lock, design, bench, coverage, mutants, gate simulation, size, equivalence,
RTL match, structure, crossings, placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS,
corners, parasitics (which failed on signoff-16), slack, clocks, electrical, SDC, constrained, exceptions
and goals (power_mw 72.87 against the goal of at most 76.0). No [[allow]] entry was added for the spares.
``make signoff`` exited 0, so every project check beside it passed too, and the stage-margin check, the
worst paths and the power breakdown after it. The release run on this layout is signoff-18.

The layout without fill (build/final/fde_nofill.png), and the same layout with the spare clusters marked
in magenta, grown by 8 µm (build/final/fde_spares.png):

.. image:: signoff-17.png

.. image:: signoff-17-spares.png

Flow
----

=========  ==========  =========  ===================================================================
Stage      WNS (ns)    Hold (ns)  Note
=========  ==========  =========  ===================================================================
synthesis  ..          ..         67,361 logic cells (buffers and ties aside), as release 1.1
global     ..          ..         827 control registers; 134 clusters (8 on hclk), 38 grid points
                                  dropped on macros; 5,628 spare inputs tied on 804 ties
place      +0.09       (ideal)    margin 0.75 ns not reached
scan       +0.08       (ideal)    7 clk chains of 1,066 or 1,067 (252 spare flops), 187 on hclk (16)
cts        +0.10       +0.03      117 hold buffers; 10 branch buffers moved; hclk banks 0.052 ns after
                                  the free registers; clock-pin slew 0.149 ns at typical; insertion
                                  1.047 to 2.461 ns slow
groute     -1.28       +0.03      no overflow; 198 SRAM input buffers, 193 diodes; the -1.28 ns is the
                                  divider's two looped guides, not seen after routing
droute     ..          ..         0 router violations; 3,560,027 um
routed     -0.094      +0.017     extracted; 1 setup endpoint, 1 electrical violator
postroute  +0.174      +0.032     two rounds: 21 and 10 nets routed again; 1 slow load buffered
eco        ..          +0.052     shift hold -0.088 ns at the fast corner alone; 74 nets routed again
eco-el.    +0.174      +0.052     no electrical violator, no timing miss; route kept
final      +0.17       +0.05      fill and GDS; design area 2,072,935 um2
sign-off   +0.1742     +0.0518    1,285,976 um2 of cells without fill and decap, 92,249 placed cells
=========  ==========  =========  ===================================================================

Project checks
--------------

==================================  ============================================  =========
Check                               Figure                                        Result
==================================  ============================================  =========
floorplan and scan check            floorplan, placed, stitched and final         PASS
                                    databases; 134 clusters, every spare fixed,
                                    no spare with two inputs on one net
spare reach                         every control register within 145.7 um of a   PASS
                                    free spare flop of its clock (limit 160 um)
spare sizing case                   both planned changes fit (u_spare_004, 002,   PASS
                                    005 on hclk; u_spare_009 on clk)
scan shift simulation               7 chains of 1,066 or 1,067 on clk, 187 on     PASS
                                    hclk; both planted faults caught
four-state check                    no unknown control output; planted fault      PASS
                                    caught
unit benches                        transform, tail, weight, engine, interfaces,  PASS
                                    feed
insertion delay, routed             clk 0.969 to 2.429 ns slow, 0.421 to          PASS
                                    1.066 ns fast (cap 2.7 ns)
clock estimate against extraction   fast: median 1.3%, latest sink +0.4%          PASS
layer RC correlation                median 2.17%; 96.4% within 8% (limit 95%)     PASS
stage margins                       losses 0.33, 0.37, 0.31, 0.10 ns against      PASS
                                    0.75, 0.70, 0.65, 0.30 ns
hand-off views read back            1,082 items, 0 failed                         PASS
pin table                           equal to doc/pins.rst (release 1.0's)         PASS
routed power estimate               72.44 mW whole run, 84.52 mW six users        PASS
==================================  ============================================  =========

The global-route stage's -1.28 ns comes from two nets of the weight unit's divider whose global-route
guides run over the same gcells many times (signoff-16 and spares-1 have the same). The stage-margin
check measures the global-route loss from the worst path at that stage, so it reads 0.10 ns there.

Spare cells
-----------

=========================  ==========================================================
Figure                     Value
=========================  ==========================================================
clusters                   134 (126 with clk flops, 8 with hclk flops)
cells                      3,350: 2,546 spares and 804 ties
spare flops                268 (252 on clk, 16 on hclk), all free, all on the chains
spare flops in chains      44, 28, 32, 0, 44, 48, 56 on the clk chains; 16 on hclk
farthest control register  u_tap_input.queue[3][5], 145.7 um from a free clk spare flop
first ECO                  u_spare_004 (33.5 um), u_spare_002, u_spare_005 for the
                           interrupt; u_spare_009 (100.1 um) for the sequencer change
power                      2.79 mW at the tree stage (spares-1); sign-off 72.87 mW
                           against release 1.1's 70.49 mW (+2.38 mW)
=========================  ==========================================================

Clock skew and insertion delay
------------------------------

From flow/checks/clock_skew.tcl on the final layout, one corner to a session, with the sign-off SPEFs
(build/final/clock_skew.rpt):

======  ======  =====  ======  ======  ======  ======  ======  ======
Corner  Clock   Sinks  Min     Mean    Max     Spread  Setup   Hold
======  ======  =====  ======  ======  ======  ======  ======  ======
slow    clk     7476   0.969   2.000   2.429   0.728   1.528   -1.430
slow    hclk    187    0.704   0.752   0.813   0.109   0.827   0.398
fast    clk     7476   0.421   0.872   1.066   0.322   0.837   -0.722
fast    hclk    187    0.293   0.315   0.334   0.040   0.502   -0.138
======  ======  =====  ======  ======  ======  ======  ======  ======

Sign-off gives a clock skew of 0.690 ns (0.682 ns at release 1.1), a port skew for clk of 0.127 ns in func
at the slow corner (0.223 ns at release 1.1, at most 0.5 ns, latest at u_tail.bank_pending[1]) and 0.404 ns
in shift (at most 1.5 ns, at u_weight.product[28]), 0.058 ns for hclk, a clock slew of 93 ps at typical,
and a mean clock arrival at the port registers of 1.880 ns (slow), 1.200 ns (typical) and 0.815 ns (fast)
for clk, 0.705, 0.442 and 0.294 ns for hclk. The 16 hclk spare flops join hclk's free registers, whose
spread stays at 0.109 ns.

The transform's stage-4 paths before and after
----------------------------------------------

Release 1.1's worst path launched at u_fft.g_stage[4].u_stage.out_position[4]. The figures below come
from flow/checks/fft_stage4_probe.tcl, which times one final database as sign-off times the slow corner in
func mode (the slow Liberty set, the final slow SPEF read before and after constraints/fde_func.sdc,
propagated clocks, OCV). It reports the worst setup path from all 554 registers of
u_fft.g_stage[4].u_stage, then from its seven out_position registers, and fails if the SPEF does not
annotate the database or a register is missing. You run it from the top of the checkout:

.. code-block:: text

   CHECK_DATABASE=build/final/fde.odb CHECK_SPEF=build/final/fde.final.slow.spef \
       openroad -threads 4 -no_init -no_splash -exit flow/checks/fft_stage4_probe.tcl

On release 1.1's final database it printed, for both register sets alike:

.. code-block:: text

   stage4 startpoint: u_fft.g_stage[4].u_stage.out_position[4]/Q
   stage4 endpoint: u_fft.g_stage[5].u_stage.out_data[5]/D
   stage4 launch clock latency: 2.1544 ns
   stage4 slack: +0.0732 ns

On this run's final database it printed:

.. code-block:: text

   stage4 startpoint: u_fft.g_stage[4].u_stage.out_data[17]/Q
   stage4 endpoint: u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][26]/D
   stage4 launch clock latency: 2.0188 ns
   stage4 slack: +0.2891 ns
   out_position startpoint: u_fft.g_stage[4].u_stage.out_position[4]/Q
   out_position endpoint: u_fft.g_stage[5].u_stage.u_delay.g_flops.line[0][26]/D
   out_position launch clock latency: 2.0506 ns
   out_position slack: +0.3897 ns

The probe gives sign-off's own +0.0732 ns on signoff-14, and its +0.2891 ns on this run equals the slack
that sign-off lists for line[0][26] (0.289062 ns). The out_position paths, which the moved buffer
clkbuf_3_4_0 clocks, compare as follows:

========================  =====================================  =====================================
                          release 1.1 (signoff-14)               release 1.2 (signoff-17)
========================  =====================================  =====================================
worst endpoint            u_fft.g_stage[5].u_stage.out_data[5]    u_fft.g_stage[5].u_stage.u_delay.
                                                                 g_flops.line[0][26]
slack                     +0.0732 ns                             +0.3897 ns
launch clock latency      2.1544 ns                              2.0506 ns
capture clock latency     1.8999 ns                              1.8075 ns
reconvergence credit      0.1794 ns                              0.2067 ns
========================  =====================================  =====================================

The out_position registers are clocked 0.104 ns earlier, because the branch buffer that clocks them now
stands at its loads (run cts-4). Stage 4's worst path now starts at out_data[17] under clkbuf_3_6_0, a
branch that was not moved, at +0.289 ns. Neither is near the worst: the block's worst setup path is
u_feed.capture_stage[4] into the combiner at +0.1742 ns, listed below.

Power before and after
----------------------

Release 1.2 (this run, sign-off's power/instances.tsv, build/signoff/power.rst), with release 1.1's
figures of signoff-14 beside it:

============  ======  ========  ======  ========  ========
Kind          Cells   mW        Cells   mW        Change
              (1.2)   (1.2)     (1.1)   (1.1)
============  ======  ========  ======  ========  ========
registers     7,651   31.98     7,383   30.62     +1.36
clock tree    1,413   13.72     1,298   12.36     +1.36
clock gates   14      0.03      14      0.03      0.00
logic         71,064  11.22     68,116  11.20     +0.02
data buffers  11,905  5.25      12,536  5.61      -0.36
SRAMs         9       10.65     9       10.65     0.00
total                 72.87             70.49     +2.38
============  ======  ========  ======  ========  ========

The spares cost about 2.7 mW in their flops' clock pins and the leaves that clock them, partly offset by
fewer data buffers. The block draws 72.87 mW at the workload (clock_power_mw 13.76) against the goal of at
most 76 mW. The flow's routed estimate (``make power-route``) is 72.44 mW over the whole run, 0.59% below
sign-off, and 84.52 mW over the six-user window.

Worst paths
-----------

The lines below are sign-off's own, taken from its setup.rpt and hold.rpt and cut down to the clock
edges, the clock pins at both ends and the check. The clock latency of a path end is the arrival at its
clock pin less the clock edge. A set_max_delay path counts no clock latency.

Setup, functional mode, slow corner (slow_1p08V_125C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/func/slow_1p08V_125C/setup.rpt, the worst path of each of its 4 path
groups, worst first.

Path group clk: slack +0.1742 ns, clock latency at launch 1.9360 ns at u_feed.capture_stage[4]/CLK, at
capture 1.7216 ns at u_feed.u_combiner.partial_im[116]/CLK.

.. code-block:: text

   Startpoint: u_feed.capture_stage[4] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_feed.u_combiner.partial_im[116] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

             0.0000    0.0000   clock clk (rise edge)
   0.0834    0.0013    1.9360 ^ u_feed.capture_stage[4]/CLK (sg13g2_sdfrbpq_2)
                       9.7431   data arrival time
             8.6800    8.6800   clock clk (rise edge)
   0.0759    0.0012   10.4016 ^ u_feed.u_combiner.partial_im[116]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   10.1416   clock uncertainty
             0.1571   10.2987   clock reconvergence pessimism
            -0.3814    9.9173   library setup time
                       9.9173   data required time
                       0.1742   slack (MET)

Path group hclk: slack +2.9921 ns, clock latency at launch 0.7089 ns at u_regfile.data_index[3]/CLK, at
capture 0.7529 ns at u_config_sync.holding[37]/CLK (output delay reference).

.. code-block:: text

   Startpoint: u_regfile.data_index[3] (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: hrdata[0] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max

             0.0000    0.0000   clock hclk (rise edge)
   0.0409    0.0016    0.7089 ^ u_regfile.data_index[3]/CLK (sg13g2_sdfrbpq_1)
                       4.0208   data arrival time
            13.0200   13.0200   clock hclk (rise edge)
   0.0993    0.0027   13.7729 ^ u_config_sync.holding[37]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   13.5129   clock uncertainty
             0.0000   13.5129   clock reconvergence pessimism
            -6.5000    7.0129   output external delay
                       7.0129   data required time
                       2.9921   slack (MET)

Path group asynchronous: slack +4.4650 ns, clock latency at launch 2.0489 ns at
u_core_reset.u_sync.data_out/CLK, at capture 1.7141 ns at u_sequencer.weight_busy_slots[0]/CLK.

.. code-block:: text

   Startpoint: u_core_reset.u_sync.data_out (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.weight_busy_slots[0] (recovery check against rising-edge clock clk)
   Path Group: asynchronous
   Path Type: max

             0.0000    0.0000   clock clk (rise edge)
   0.0888    0.0023    2.0489 ^ u_core_reset.u_sync.data_out/CLK (sg13g2_sdfrbpq_1)
                       5.4957   data arrival time
             8.6800    8.6800   clock clk (rise edge)
   0.0858    0.0024   10.3941 ^ u_sequencer.weight_busy_slots[0]/CLK (sg13g2_sdfrbpq_1)
            -0.2600   10.1341   clock uncertainty
             0.1365   10.2706   clock reconvergence pessimism
            -0.3099    9.9607   library recovery time
                       9.9607   data required time
                       4.4650   slack (MET)

Path group path delay: slack +6.3857 ns, clock latency at launch not counted, at capture not counted.

.. code-block:: text

   Startpoint: u_status_sync.holding[16] (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_status_sync.tap_error_change_event (rising edge-triggered flip-flop clocked by hclk)
   Path Group: path delay
   Path Type: max

              1.9356   data arrival time
    8.6800    8.6800   max_delay
   -0.3587    8.3213   library setup time
              8.3213   data required time
              6.3857   slack (MET)

Hold, functional mode, fast corner (fast_1p32V_m40C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/func/fast_1p32V_m40C/hold.rpt, the worst path of each of its 3 path groups,
worst first.

Path group clk: slack +0.0518 ns, clock latency at launch 0.7479 ns at u_spare_047_flop_0/CLK, at capture
0.9284 ns at u_input.fifo[2][56]/CLK.

.. code-block:: text

   Startpoint: u_spare_047_flop_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_input.fifo[2][56] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

             0.0000    0.0000   clock clk (rise edge)
   0.0252    0.0009    0.7479 ^ u_spare_047_flop_0/CLK (sg13g2_sdfrbpq_1)
                       0.8749   data arrival time
             0.0000    0.0000   clock clk (rise edge)
   0.0391    0.0032    0.9284 ^ u_input.fifo[2][56]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.9784   clock uncertainty
            -0.0648    0.9136   clock reconvergence pessimism
            -0.0905    0.8231   library hold time
                       0.8231   data required time
                       0.0518   slack (MET)

Path group hclk: slack +0.0796 ns, clock latency at launch 0.2725 ns at u_config_sync.holding[13]/CLK
(input delay reference), at capture 0.3168 ns at u_regfile.reg_noise[15]/CLK.

.. code-block:: text

   Startpoint: hwdata[15] (input port clocked by hclk)
   Endpoint: u_regfile.reg_noise[15] (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0396    0.0039    0.2725 ^ u_config_sync.holding[13]/CLK (sg13g2_sdfrbpq_1)
                       0.3543   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0421    0.0027    0.3168 ^ u_regfile.reg_noise[15]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3668   clock uncertainty
             0.0000    0.3668   clock reconvergence pessimism
            -0.0921    0.2747   library hold time
                       0.2747   data required time
                       0.0796   slack (MET)

Path group asynchronous: slack +0.4218 ns, clock latency at launch 0.2606 ns at
u_bus_reset.u_sync.data_out/CLK, at capture 0.3272 ns at u_status_sync.status_drops[11]/CLK.

.. code-block:: text

   Startpoint: u_bus_reset.u_sync.data_out (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_status_sync.status_drops[11] (removal check against rising-edge clock hclk)
   Path Group: asynchronous
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0183    0.0018    0.2606 ^ u_bus_reset.u_sync.data_out/CLK (sg13g2_sdfrbpq_1)
                       0.6886   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0399    0.0018    0.3272 ^ u_status_sync.status_drops[11]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3772   clock uncertainty
            -0.0106    0.3665   clock reconvergence pessimism
            -0.0997    0.2668   library removal time
                       0.2668   data required time
                       0.4218   slack (MET)

Hold, scan shift mode, fast corner (fast_1p32V_m40C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From build/signoff/fde/timing/shift/fast_1p32V_m40C/hold.rpt, the worst path of each of its 2 path
groups, worst first.

Path group clk: slack +0.0518 ns, clock latency at launch 0.7479 ns at u_spare_047_flop_0/CLK, at capture
0.9284 ns at u_input.fifo[2][56]/CLK.

.. code-block:: text

   Startpoint: u_spare_047_flop_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_input.fifo[2][56] (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

             0.0000    0.0000   clock clk (rise edge)
   0.0252    0.0009    0.7479 ^ u_spare_047_flop_0/CLK (sg13g2_sdfrbpq_1)
                       0.8749   data arrival time
             0.0000    0.0000   clock clk (rise edge)
   0.0391    0.0032    0.9284 ^ u_input.fifo[2][56]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.9784   clock uncertainty
            -0.0648    0.9136   clock reconvergence pessimism
            -0.0905    0.8231   library hold time
                       0.8231   data required time
                       0.0518   slack (MET)

Path group hclk: slack +0.0691 ns, clock latency at launch 0.2725 ns at u_config_sync.holding[13]/CLK
(input delay reference), at capture 0.3247 ns at u_status_sync.status_blocks[11]/CLK.

.. code-block:: text

   Startpoint: scan_en (input port clocked by hclk)
   Endpoint: u_status_sync.status_blocks[11] (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min

             0.0000    0.0000   clock hclk (rise edge)
   0.0396    0.0039    0.2725 ^ u_config_sync.holding[13]/CLK (sg13g2_sdfrbpq_1)
                       0.3430   data arrival time
             0.0000    0.0000   clock hclk (rise edge)
   0.0369    0.0014    0.3247 ^ u_status_sync.status_blocks[11]/CLK (sg13g2_sdfrbpq_1)
             0.0500    0.3747   clock uncertainty
             0.0000    0.3747   clock reconvergence pessimism
            -0.1007    0.2739   library hold time
                       0.2739   data required time
                       0.0691   slack (MET)


Not checked
-----------

The kit's SRAM macros are black boxes to DRC and LVS. The density rules and the stricter antenna deck were
not run, and no dynamic IR analysis was made. The spare clusters were not exercised by any ECO: the
sizing case is a count of cells and distances, not a routed change.
