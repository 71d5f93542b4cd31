Run signoff-19: release 1.3, make signoff at 1c50e56
=====================================================

One ``make signoff`` at commit 1c50e56 in a fresh clone, with an empty HOME and build/, on 15 cores.
It took 151 minutes, ended in SIGNOFF PASS with every project check passing, and make exited 0.

.. code-block:: text

   MANIFEST PASS: build/final/fde.odb matches eco/base/fde_base.manifest.gz (238424 instances)
   ECO route: 0 violations, 0 overlaps of a branch with its own net, 0 copies of its own vias
   ECO SPLICE CHECK PASS
   ECO: 2370 unannotated and 0 partially annotated drivers
   ECO: worst setup 0.174 ns, worst hold 0.052 ns
   PASS  frozen       11 of 11 items passed, 249 s
   PASS  routing      6 of 6 items passed, 595 s
   PASS  gatesim      22 of 22 items passed, 648 s
   PASS  drc          3 of 3 items passed, 2707 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The run rebuilt release 1.2's layout from the committed flow, and the manifest check found it equal to
release 1.2's own final database in every one of its 238,424 instances. The ECO stage then took two
passes: the first found u_spare_005_and2_0's output under held Metal2 and left it out, and the second
routed with no violation. The spares in use, their distances and the new paths' slack are those of
run eco1-2, which used the same scripts on release 1.2's own database: spares.map and the new-path
report of this run are equal to that trial's.

Three earlier release runs were stopped by hand before sign-off: at 641f45f and 38b8a5b, whose ECO
stages the trials of run eco1-1 had shown to fail routing at the branches, and at 436a5fa, whose
signoff/pending still listed checks that the trial of run eco1-2 passed.

Masks
-----

No cell was added, removed, resized or moved (sign-off's cells_added, cells_removed, cells_resized and
cells_moved are all 0), and the frozen check found no change to the base layers, the pins, the pin
order, the outline, the clock tree, or to Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The
change is in Metal1 (Via1 enclosures on the spare and gate pins), Via1, Metal2, Via2, Metal3, Via3 and
Metal4 (20 um of wire). Sign-off counts 69 nets rerouted: 21 new nets, 24 that lost a pin (the two cut at
the irq and hrdata[2] drivers and 22 spare tie nets) and 24 tapped base nets that gained a branch.

runs/signoff-19-eco.png marks the 24 spares in use (magenta) and the routed nets and branches (cyan) on
the whole layout; runs/signoff-19-eco-zoom.png shows the corner near the register file. The layout
picture without fill is release 1.2's runs/signoff-17.png, since the base layers are the same.

Spares in use
-------------

==================  ===================  ======  ===================  ===================  ======
Cell                Spare                um      Cell                 Spare                um
==================  ===================  ======  ===================  ===================  ======
valid_diff0         u_spare_000_xor2_0   39.8    valid_change_flag    u_spare_004_flop_1   2.4
valid_diff1         u_spare_001_xor2_0   61.3    enable_valid_next    u_spare_004_mux2_0   37.7
valid_diff2         u_spare_002_xor2_0   110.3   irq_enable_valid     u_spare_004_flop_0   7.0
valid_same3         u_spare_000_xnor2_0  53.7    hwdata2_n            u_spare_004_inv_1    39.4
valid_same4         u_spare_001_xnor2_0  51.1    clear_valid_n        u_spare_002_or2_0    106.2
valid_same5         u_spare_002_xnor2_0  94.4    status_valid_keep_n  u_spare_002_nand2_1  7.0
valid_low_same      u_spare_000_nor3_0   39.6    valid_change_n       u_spare_004_inv_0    12.2
valid_high_diff     u_spare_000_nand3_0  49.2    status_valid_next    u_spare_004_nand2_1  42.9
valid_high_same     u_spare_000_inv_0    2.2     irq_status_valid     u_spare_002_flop_1   73.4
compare_valid_n     u_spare_004_or2_0    65.6    irq_valid_n          u_spare_002_nand2_0  33.7
valid_change_next   u_spare_002_a21oi_0  26.1    irq_term             u_spare_004_and2_0   10.1
read_valid_n        u_spare_004_a22oi_0  36.7    read_term            u_spare_002_and2_0   126.6
==================  ===================  ======  ===================  ===================  ======

The distance is from each cell's spare to the centre of its connections. The three flops (the
valid-change flag, IRQ_ENABLE[2] and IRQ_STATUS[2]) kept their clock, scan input, scan enable and chain
places, as the floorplan check's ECO mode confirmed. 13 spare flops of hclk and 252 of clk stay free.

New paths
---------

From ``flow/eco/new_paths.tcl`` on this run's database and SPEFs, one corner a session:

==================  ==========  =========  ==========  =========
Endpoint            setup slow  hold slow  setup fast  hold fast
==================  ==========  =========  ==========  =========
valid-change flag   6.530       1.158      7.912       0.394
IRQ_ENABLE[2]       5.125       0.693      5.821       0.229
IRQ_STATUS[2]       4.422       0.787      5.589       0.272
irq port            4.811       0.766      5.727       0.261
hrdata[2] port      3.196       0.906      5.133       0.309
==================  ==========  =========  ==========  =========

Slack in ns. The worst setup paths of the flag and of IRQ_STATUS[2] start at the status holding register
and at hwdata[2]; the worst paths of the block are release 1.2's.

Figures against release 1.2
---------------------------

==================================  ==========================  ==========================
Figure                              signoff-19 (release 1.3)    signoff-17 (release 1.2)
==================================  ==========================  ==========================
setup slack, func slow              +0.1742 ns                  +0.1742 ns
setup slack, typical and fast       +2.080, +2.794 ns           +2.08, +2.79 ns
hold slack, fast                    +0.0518 ns                  +0.0518 ns
power at the workload               72.87 mW                    72.87 mW
clock power                         13.76 mW                    13.76 mW
six-user window, flow estimate      84.52 mW                    84.52 mW
workload, flow estimate             72.45 mW                    72.44 mW
IR drop                             0.130% (1.56 mV)            0.130% (1.56 mV)
clock latency, skew (sign-off)      1.880 ns, 0.690 ns          .., 0.690 ns
clock slew, typical                 93 ps                       93 ps
insertion delay, clk, slow          0.969 to 2.429 ns           0.969 to 2.429 ns
insertion delay, clk, fast          0.421 to 1.066 ns           0.421 to 1.066 ns
wire length                         3,564,211 um                3,561,250 um
cell area                           1,285,976 um2               1,285,976 um2
synthesized cells (sign-off count)  139,520                     139,147
==================================  ==========================  ==========================

The synthesized cell count is that of the resynthesized release 1.3 netlist. The power at the
workload is the same to two decimals, because the new logic toggles only on status loads.

Project checks
--------------

All passed: the floorplan check on the floorplan, placed and stitched databases and, in ECO mode, on the
ECO layout (exactly the 24 spares of the patch drive logic, 25 spare pins on the base nets that the patch
names, 24 patch nets each holding exactly their own pins, the three flops kept in place, 9,698 spare pins
outside the patch on their base nets); the scan shift simulation; the four-state check; the unit
benches; insertion delay at every corner; the layer RC correlation on the ECO layout's extraction; the
hand-off views and their read-back; the pin table, equal to doc/pins.rst; and the flow's power estimate.

Not checked: inside the SRAMs for DRC and LVS, the density rules, the stricter antenna deck and dynamic
IR, as for release 1.2. ``make signoff-base`` (release 1.2's own sign-off of the rebuilt base) was not
run; the rebuilt base equals signoff-17's database in every instance.
