Run signoff-21: release 1.4, make signoff at 24f82b7
=====================================================

``make signoff`` at commit 24f82b7 in a fresh clone, with an empty HOME and build/, on 15 cores. The
first ``make signoff`` stopped after 102 minutes at the post-route stage, because the environment that
the run was started in held only PATH, PDK_ROOT, PYTHON_EXE and HOME, and flow/extract.tcl reads the
extraction rules from ``$FLOW_HOME``:

.. code-block:: text

   Error: postroute.tcl, 10 can't read "::env(FLOW_HOME)": no such variable

``make signoff`` was then started again in the same clone, with FLOW_HOME set and nothing else changed.
make took every stage up to detailed routing as the first attempt had built it, since their inputs were
unchanged, and ran the rest. The second run took 100 minutes (203 in all) and ended in SIGNOFF PASS with every
project check passing, and make exited 0. So this is one clean checkout and one commit, but two make
invocations, not one uninterrupted run.

.. code-block:: text

   MANIFEST PASS: build/final/fde.odb matches eco/base/fde_base.manifest.gz (238424 instances)
   ECO: held layers TopVia1 TopMetal1 TopVia2 TopMetal2
   ECO route: 0 violations, 0 overlaps of a branch with its own net, 0 copies of its own vias
   ECO SPLICE CHECK PASS
   ECO: 2366 unannotated and 0 partially annotated drivers
   ECO: worst setup 0.174 ns, worst hold 0.052 ns
   PASS  frozen       9 of 9 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  lvs          12 of 12 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 3291 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The rebuilt base equals release 1.2's manifest in every one of its 238,424 instances. The ECO stage took
two passes, as in run eco2-1: the first found u_spare_005_and2_0's output under held Metal2 and left it
out. Its spares.map and final DEF are byte for byte equal to run eco2-1's, so the spares, distances and
new-path slacks of that run are this layout's, and runs/eco2-1-eco.png is its picture.

Masks
-----

No cell was added, removed, resized or moved, and the frozen check found no change to the base layers,
the pins, the pin order, the outline, the clock tree, or to TopVia1, TopMetal1, TopVia2 and TopMetal2.
The change is in Metal1 to Metal5 and Via1 to Via4. Metal5 and Via4 change only where the transform
gate's enable wire (net49231, from the repeater wire49231) lost its Metal5 route, which the ECO routes
again on Metal1 to Metal4. Sign-off counts 86 nets rerouted.

New paths
---------

From ``flow/eco/new_paths.tcl`` in ``make signoff``, one corner a session:

======================================  ==========  =========  ==========  =========
Path                                    setup slow  hold slow  setup fast  hold fast
======================================  ==========  =========  ==========  =========
tail gate, through _195238_/B           3.556       1.988      6.514       0.732
weight gate, through _194993_/B         4.234       1.685      6.762       0.650
transform gate, to its GATE pin         2.954       3.913      6.332       1.501
valid-change flag                       6.586       1.161      7.929       0.394
IRQ_ENABLE[2]                           5.123       0.695      5.820       0.230
IRQ_STATUS[2]                           4.396       0.793      5.581       0.273
irq port                                4.741       0.765      5.704       0.261
hrdata[2] port                          3.196       0.905      5.133       0.309
======================================  ==========  =========  ==========  =========

Slack in ns. The block's worst paths are release 1.2's (+0.174 ns setup, +0.052 ns hold).

Figures against release 1.3
---------------------------

==================================  ==========================  ==========================
Figure                              signoff-21 (release 1.4)    signoff-19 (release 1.3)
==================================  ==========================  ==========================
cells added, removed, resized       0, 0, 0                     0, 0, 0
nets rerouted                       86                          69
masks changed                       Metal1 to 5, Via1 to 4      Metal1 to 4, Via1 to 3
setup slack, func slow              +0.1742 ns                  +0.1742 ns
setup slack, typical and fast       +2.080, +2.794 ns           +2.080, +2.794 ns
hold slack, fast                    +0.0518 ns                  +0.0518 ns
power at the workload               72.88 mW                    72.87 mW
clock power                         13.76 mW                    13.76 mW
six-user window, flow estimate      84.53 mW                    84.52 mW
workload, flow estimate             72.45 mW                    72.45 mW
IR drop                             0.130% (1.56 mV)            0.130% (1.56 mV)
clock skew (sign-off)               0.690 ns                    0.690 ns
insertion delay, clk, slow          0.969 to 2.429 ns           0.969 to 2.429 ns
wire length                         3,564,743 um                3,564,211 um
synthesized cells (sign-off count)  138,817                     139,520
mutants, control mutants            90%, 95%                    90%, 100%
==================================  ==========================  ==========================

The synthesized cell count is that of the resynthesized release 1.4 netlist. The control mutant that
survives is the lost reset of u_weight.fetch; run eco2-1 gives why no legal input shows it.

Project checks
--------------

All passed: the floorplan check on the floorplan, placed and stitched databases and, in ECO mode, on the
ECO layout (exactly the 28 spares of the patch drive logic, 31 spare pins on the base nets that the patch
names); the scan shift simulation; the four-state check; the unit benches; insertion delay at every
corner; the layer RC correlation on the ECO layout's extraction; the new-path timing at both corners;
the hand-off views and their read-back (1,082 items); the pin table, equal to doc/pins.rst; the flow's
power estimate; and the power-up run (40 of 40 seeds).

Not checked: inside the SRAMs for DRC and LVS, the density rules, the stricter antenna deck and dynamic
IR, as for release 1.3. ``make signoff-base`` (release 1.2's own sign-off of the rebuilt base) was not
run; the rebuilt base equals release 1.2's manifest in every instance.
