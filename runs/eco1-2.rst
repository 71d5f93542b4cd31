Run eco1-2: ECO stage of 9f536f1 and a whole trial sign-off on release 1.2's database
=====================================================================================

``make eco1 eco1-synth`` at 9f536f1 was run on a copy of release 1.2's own build folder (run signoff-17),
followed by ``signoff run signoff/fde_eco1.toml`` without ``--record`` and ``make eco1-checks`` on the
result. It is the trial behind the release run of 1c50e56; the stage's scripts are the same there.

The ECO stage
-------------

.. code-block:: text

   MANIFEST PASS: build/final/fde.odb matches eco/base/fde_base.manifest.gz (238424 instances)
   ECO: pass 1 ... ECO route: u_spare_005_and2_0 is in the way of a route; it is avoided on the next pass
   ECO: pass 2
   ECO route: 0 violations, 0 overlaps of a branch with its own net, 0 copies of its own vias
   ECO splice: 1 violations, 1 of them in the base too
   ECO SPLICE CHECK PASS
   Found 0 partially unannotated drivers.
   ECO: worst setup 0.174 ns, worst hold 0.052 ns

Each tapped net's branch now ends on a pin made of its own base wire's shapes on Metal2 to Metal4, so
the router treats the meeting as one net. The router laid 3,873 um (1,246 um on Metal2, 2,605 on Metal3,
20 on Metal4) for 21 new nets, 24 nets that lost a pin (the two cut at the irq and hrdata[2] drivers and
22 spare tie nets) and 24 branches. The splice split no base wire and added one joining wire each on
status_valid[0] and holding[53], where the branch ended on a via enclosure or patch; without them those
two nets had partial parasitics. The one marker of the router's checker in the area is on net7997 and is
in the base too.

The spares in use (patch cell, spare, distance from the centre of its connections):

===================  ===================  ======  ===================  ===================  ======
Cell                 Spare                um      Cell                 Spare                um
===================  ===================  ======  ===================  ===================  ======
valid_diff0          u_spare_000_xor2_0   39.8    valid_change_flag    u_spare_004_flop_1   2.4
valid_diff1          u_spare_001_xor2_0   61.3    enable_valid_next    u_spare_004_mux2_0   37.7
valid_diff2          u_spare_002_xor2_0   110.3   irq_enable_valid     u_spare_004_flop_0   7.0
valid_same3          u_spare_000_xnor2_0  53.7    hwdata2_n            u_spare_004_inv_1    39.4
valid_same4          u_spare_001_xnor2_0  51.1    clear_valid_n        u_spare_002_or2_0    106.2
valid_same5          u_spare_002_xnor2_0  94.4    status_valid_keep_n  u_spare_002_nand2_1  7.0
valid_low_same       u_spare_000_nor3_0   39.6    valid_change_n       u_spare_004_inv_0    12.2
valid_high_diff      u_spare_000_nand3_0  49.2    status_valid_next    u_spare_004_nand2_1  42.9
valid_high_same      u_spare_000_inv_0    2.2     irq_status_valid     u_spare_002_flop_1   73.4
compare_valid_n      u_spare_004_or2_0    65.6    irq_valid_n          u_spare_002_nand2_0  33.7
valid_change_next    u_spare_002_a21oi_0  26.1    irq_term             u_spare_004_and2_0   10.1
read_valid_n         u_spare_004_a22oi_0  36.7    read_term            u_spare_002_and2_0   126.6
===================  ===================  ======  ===================  ===================  ======

The release run's pictures, runs/signoff-19-eco.png and runs/signoff-19-eco-zoom.png, are byte for byte
the same as this trial's: the spares in use in magenta and the routed nets and branches in cyan. All four clusters are on hclk (u_spare_000, 001, 002 and 004). The plan's sizing case had named 002, 004
and 005; u_spare_005's and2 is covered by base Metal2.

New paths
---------

``flow/eco/new_paths.tcl`` at each corner, one corner a session, on the stage's extraction:

==================  ==========  =========  ==========  =========
Endpoint            setup slow  hold slow  setup fast  hold fast
==================  ==========  =========  ==========  =========
valid-change flag   6.530       1.158      7.912       0.394
IRQ_ENABLE[2]       5.125       0.693      5.821       0.229
IRQ_STATUS[2]       4.422       0.787      5.589       0.272
irq port            4.811       0.766      5.727       0.261
hrdata[2] port      3.196       0.906      5.133       0.309
==================  ==========  =========  ==========  =========

Slack in ns. The block's worst paths are unchanged (+0.174 ns setup, +0.052 ns hold).

Sign-off and project checks
---------------------------

The whole ``signoff run`` ended in SIGNOFF FAIL with 28 checks passed. routing and drc failed only on
their pending rows (fde_eco1:routing and fde_eco1:drc), under which nothing failed any more, and record
was open, since the run did not record; 1c50e56 empties signoff/pending.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 758 s
           fail pending/*: nothing fails under the pending row fde_eco1:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2682 s
           fail pending/*: nothing fails under the pending row fde_eco1:drc: remove the row
   SIGNOFF FAIL fde_eco1 (not signed off): 28 passed; failed: routing, drc; open: record

 Among the passes are equiv, rtl, frozen (0 changes to the base
layers, pins, pin order, outline, clock tree and each of Via4 to TopMetal2), LVS, antenna, parasitics,
gatesim with the irq run, mutants, slack, power and IR.

Sign-off's figures for the ECO layout, against release 1.2's run signoff-17:

==============================  ==================  ==================
Figure                          eco1-2              signoff-17
==============================  ==================  ==================
cells added, removed, resized   0, 0, 0             ..
cells moved                     0                   ..
nets rerouted                   69                  ..
setup slack, func slow          +0.1742 ns          +0.1742 ns
hold slack, fast                +0.0518 ns          +0.0518 ns
power at the workload           72.87 mW            72.87 mW
clock power                     13.76 mW            13.76 mW
IR drop                         0.130% (1.56 mV)    0.130% (1.56 mV)
cell area                       1,285,976 um2       1,285,976 um2
==============================  ==================  ==================

The 69 rerouted nets are the 21 new nets, the 24 that lost a pin and the 24 tapped nets with a branch.

``make eco1-checks`` passed the floorplan check in its ECO mode (exactly the 24 spares drive logic, the
three flops keep clock, scan input, scan enable and successor), insertion delay, the layer RC
correlation, the views read-back, the pin table and the power estimate. Free spare flops are 252 on clk
and 13 on hclk; the farthest control register from one of its clock is u_tap_input.queue[3][5] at
145.7 um (clk) and u_regfile.data_index[3] at 126.5 um (hclk). The flow's power estimate is 72.45 mW
over the workload and 84.52 mW over the six-user window, against 72.44 and 84.52 mW for release 1.2.

DRC found nothing: the kit's deck has no marker on the ECO layout (the SRAMs are black boxes and density
is not checked, as for release 1.2).

Checks of the checks
--------------------

Each check that the ECO work added was seen to fail once on a bad input:

- The floorplan check in ECO mode failed on a trial database from tests/eco/drive_spare.tcl (case
  outside) in which u_spare_004_buf_0 drives a base gate that the patch does not name ("1 spares drive
  logic outside the patch: u_spare_004_buf_0"), and on a spare flop taken off its chain (case chain).
- The manifest check failed on a moved filler (run manifest-1).
- finish.tcl's parasitic check failed on the 641f45f layout with the two partially annotated nets that
  sign-off also named (run eco1-1).
- The route check stopped the stage on violations it could not place (run eco1-1), and the splice check
  sent the three spacings of the 38b8a5b layout to the avoid list.
- flow/eco/new_paths.tcl failed on a missing spare map.
