eco-7: the electrical ECO repairs a planted setup miss on extracted parasitics
==============================================================================

The electrical ECO (flow/eco_electrical.tcl) repairs functional setup and hold when the hold ECO's
layout misses either. In eco-6 its repair timed every net on the placement estimate, saw +0.039 ns
where extraction read -0.114 ns, and stopped short. The stage then failed loudly, but no run had
shown the branch repairing a setup miss.

Fix
---

The stage still estimates parasitics from placement with the fitted layer RC, but it then reads the
extracted SPEFs of its entry again. The resizer estimates again only the nets that it changes, so
every unchanged net keeps its extracted parasitics, and repair starts from the slack that extraction
gives. A probe session on release 1.1's hold ECO layout (build/eco/fde.odb of signoff-14, with the
stage's fde.eco SPEFs) showed the order at work:

=================================================  ================  ================
Parasitics in the timer                            Setup, func (ns)  Hold, func (ns)
=================================================  ================  ================
extracted SPEFs                                    +0.0731           +0.0500
placement estimate alone (as in eco-6)             -0.0560           -0.2642
estimate, then the extracted SPEFs again           +0.0731           +0.0500
the same, after repair_design                      +0.0731           +0.0500
=================================================  ================  ================

The probe's repair_timing then crashed (signal 11 in GlobalRouter::addDirtyNet, from a pin swap),
because the probe had not started the incremental global route. The stage starts it before its
repair.

tests/eco/plant_misses.tcl now routes the nets of the planted cells again before it writes the layout
(eco_snapshot, global_route -start_incremental, eco_legalize, eco_reroute). In eco-5 the sized cell's
output pin had moved off its wire, so the stage's entry extraction left that net without parasitics
and did not see the setup miss.

Run
---

Everything ran at 4 threads, with thread_count set to 4 in flow/settings.tcl of the run's checkout
only, on a copy of release 1.1's hold ECO output (build/eco of signoff-14, commit 2c00ac6) and its
fde.eco SPEFs. The scripts are the working tree on 41ec6c6, including the flow/reroute.tcl of
postroute-10 (changed nets only).

.. code-block:: text

   openroad -threads 4 -no_init -no_splash -exit tests/eco/plant_misses.tcl
   signoff run signoff/fde.toml --only timing,routing --out build/signoff/b0 -j 4 -D stage=eco_planted
   openroad -threads 4 -no_init -no_splash -exit flow/eco_electrical.tcl
   signoff run signoff/fde.toml --only timing,routing --out build/signoff/b1 -j 4 -D stage=eco_electrical

build/eco_planted holds a copy of the planted layout, for the sign-off run on it. Planting took 12.4
minutes, most of it the detailed route of four nets:

.. code-block:: text

   unplanted: functional setup 0.073 ns (0 endpoints), hold 0.050 ns (0 endpoints)
   sized _231425_ from sg13g2_nand2_2 to sg13g2_nand2_1
   setup planted: functional setup -0.034 ns (1 endpoints), hold 0.050 ns (0 endpoints)
   removing hold43963 (hold 0.150 ns through it, endpoint u_tap_input.u_taps.u_macro/A_DIN[1])
   hold planted: functional setup -0.034 ns (1 endpoints), hold -0.136 ns (1 endpoints)
   eco reroute plant: 4 nets to route again, 4 changed (0 of them with the wire removed by repair) and 0 new
   [INFO DRT-0199]   Number of violations = 0.
   planted layout written to build/eco/fde.odb

Sign-off fails the planted layout on both misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.028415 ns (at least 0), u_weight.post_word[32]/Q to u_weight.product[28]/D; 1 of 15382 endpoints miss, by 0.02841 ns in all
   fail hold/func/slow_1p08V_125C: -0.1516 ns (at least 0), tap_q[1] to u_tap_input.u_taps.u_macro/A_DIN[1]; 1 of 15367 endpoints miss, by 0.1516 ns in all
   PASS  routing      6 of 6 items passed, 346 s

The stage saw both misses on entry and repaired from the extracted slack. It sized _231425_ back up,
swapped one pin pair and added one hold buffer. It ended in 14.3 minutes with exit code 0:

.. code-block:: text

   eco: electrical violators 0, functional setup -0.028 ns (1 endpoints), hold -0.126 ns (1 endpoints)
   electrical violators 0, functional timing misses 2: repairing
   before_repair: electrical violators 0, functional setup -0.028 ns (1 endpoints), hold -0.126 ns (1 endpoints)
          0* | ... |   -0.028 | ... | u_weight.product\[28\]/D
       final | ... |    0.073 | ... | u_fft.g_stage\[5\].u_stage.out_data\[5\]/D
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco reroute electrical: 7 nets to route again, 6 changed (6 of them with the wire removed by repair) and 1 new
   [INFO DRT-0199]   Number of violations = 0.
   repaired: electrical violators 0, functional setup 0.041 ns (0 endpoints), hold 0.050 ns (0 endpoints)
   electrical ECO: no electrical violator and no functional timing miss after repair

Sign-off's timing and routing checks pass on the stage's output:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 189 s
   PASS  routing      6 of 6 items passed, 344 s
   figures: wire_length_um=3.5527e+06 period_ns=8.68 setup_slack_ns=0.04116 hold_slack_ns=0.050041 ...
   SIGNOFF PARTIAL fde (not signed off): 9 passed; not run: lock, design, ...

Control
-------

The stage of 41ec6c6, which times its repair on the placement estimate alone, ran on the same planted
layout. Its repair saw -0.201 ns at 8 endpoints, where extraction gives -0.028 ns at one, and
repair_timing stopped the stage after 1.8 minutes:

.. code-block:: text

   eco: electrical violators 0, functional setup -0.028 ns (1 endpoints), hold -0.126 ns (1 endpoints)
          0* | ... |   -0.201 | ... | u_weight.product\[28\]/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_229899_/Y' and net '_015458_' at grid (1141200, 1436400): found route to 1 pins, expected 4

=================================  ==================  ================  ====================
Layout                             Setup, func (ns)    Hold, func (ns)   Electrical violators
=================================  ==================  ================  ====================
unplanted (release 1.1, eco)       +0.073              +0.050            0
planted, sign-off                  -0.0284 (1)         -0.1516 (1)       0
planted, stage's entry             -0.028 (1)          -0.126 (1)        0
repaired, stage's extraction       +0.041              +0.050            0
repaired, sign-off                 +0.0412             +0.0500           0
control (estimate alone)           stopped, RSZ-0074   not reached       not reached
=================================  ==================  ================  ====================

Notes
-----

The repaired endpoint u_weight.product[28] ends at +0.041 ns, against +0.113 ns before planting. The
repair estimated it above +0.073 ns, so the placement estimate of the rerouted nets was optimistic by
at least 0.03 ns here, within the stage's 0.05 ns setup margin. Sizing and a pin swap repaired this
miss. The branch has not been seen buffering for setup on a routed layout, and the control's
RSZ-0074 (also seen in the post-route stage's second round, signoff-12) came from that move. A miss
that only a buffer can mend may therefore still stop the stage, which then fails loudly. The repaired
layout was used for these checks only. Fill and a whole sign-off run were not run on it.
