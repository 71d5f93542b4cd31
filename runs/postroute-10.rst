postroute-10: post-route stage and hold ECO routing only the changed nets
==========================================================================

Since postroute-5 every ECO round routed again the nets whose pins changed or moved and also every net
with an SRAM pin or a port, about 2,600 nets, because the router had stopped with DRT-1010 on wires
into SRAM pins and then on a port. Those trials still extracted in the stage's own session, and
postroute-6 showed that this extraction rewrites the routed wires in memory. The stored wire of the
failing net was orthogonal. Extraction has since moved to a second session (flow/extract_child.tcl),
so this trial routes again only the changed nets and checks whether the router still stops.

The trial ran flow/postroute.tcl and then flow/eco.tcl on a copy of release 1.1's detailed-routed
database (build/droute/fde.odb of signoff-14, commit 2c00ac6), with the working tree's
flow/reroute.tcl. thread_count in flow/settings.tcl was set to 4 in the trial's checkout only, so
the stages and their extraction sessions ran at 4 threads. The release ran both stages at 8.

.. code-block:: text

   openroad -threads 4 -no_init -no_splash -exit flow/postroute.tcl
   signoff run signoff/fde.toml --only timing,routing --out build/signoff/t1 -j 4 -D stage=postroute
   openroad -threads 4 -no_init -no_splash -exit flow/eco.tcl
   signoff run signoff/fde.toml --only timing,routing --out build/signoff/t2 -j 4 -D stage=eco

Post-route stage
----------------

The repair round matched the release's (one fanout buffer, two gates sized up, five pin swaps, one
hold buffer, the slow load at u_fft.g_stage[5].u_stage.out_data[14]/D buffered). The reroute took 19
nets in place of 2,629. The router read back every unchanged wire without DRT-1010, did not fall back
to routing every net, and left no net without a wire:

.. code-block:: text

   routed: setup -0.025 ns (1 endpoints), hold 0.027 ns (0 endpoints), electrical violators 1
   eco legalization: 117443 unchanged cells locked
   eco reroute 1: 19 nets to route again, 16 changed (0 of them with the wire removed by repair) and 3 new
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   round1: setup 0.082 ns (0 endpoints), hold 0.031 ns (0 endpoints), electrical violators 0
   post-route repair ends with 0 misses

Sign-off's timing and routing checks on the stage's output passed everything but shift-mode hold at
scan_in[0]. That path is the hold ECO's job, and the hold ECO read it at the same -0.076 ns on the
release's post-route layout:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 365 s
   FAIL  slack        36 of 39 items passed, 271 s
           fail hold/shift/fast_1p32V_m40C: -0.075595 ns (at least 0), scan_in[0] to u_core_reset.u_sync.stage1/SCD; 1 of 22758 endpoints miss, by 0.07559 ns in all
   figures: wire_length_um=3.5525e+06 period_ns=8.68 setup_slack_ns=0.08211 hold_slack_ns=-0.075595 ...

The routing items were 0 of 89,934 signal nets open, 0 shorts and 0 rule violations. Functional hold
was +0.0166 ns at the fast corner.

Hold ECO
--------

The hold ECO on the trial's output inserted 14 delay cells. repair_timing removed the wires of the 14
nets that it split, and the new log counts them as changed. The release's line for the same repair
read ``2609 nets to route again, 0 changed and the rest of 2609 with a macro pin or a port``.

.. code-block:: text

   shift hold before the ECO: -0.076 ns, 1 endpoints
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco reroute eco: 28 nets to route again, 14 changed (14 of them with the wire removed by repair) and 14 new
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   shift hold after the ECO: 0.050 ns, 0 endpoints

Sign-off's timing and routing checks passed on the hold ECO's output, with 0 of 89,948 signal nets open
and 0 rule violations:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 191 s
   PASS  routing      6 of 6 items passed, 346 s
   figures: wire_length_um=3.5527e+06 period_ns=8.68 setup_slack_ns=0.082138 hold_slack_ns=0.050038 ...
   SIGNOFF PARTIAL fde (not signed off): 9 passed; not run: lock, design, ...

Release 1.1's final layout, after the electrical ECO and fill, signed off at +0.0732 ns setup and
+0.0500 ns hold (signoff-14).

Results
-------

Router times are the detailed route's total, CPU and wall clock. The release's figures are from its
own logs at 8 threads, so compare the CPU times. Setup and hold after each stage are the flow's own
extraction (slow setup, worst of both corners for hold).

=====================================  ===========================  ===========================
Figure                                 release 1.1 (wide scope)     postroute-10 (changed nets)
=====================================  ===========================  ===========================
post-route: nets routed again          2,629                        19
post-route: router violations          672, 118, 74, 1, 1, 0        46, 5, 5, 0
post-route: router CPU / wall time     29:18 / 4:00 (8 threads)     24:04 / 6:19 (4 threads)
post-route: stage wall time            10 min (8 threads)           13.7 min (4 threads)
post-route: setup / hold               +0.076 / +0.031 ns           +0.082 / +0.031 ns
post-route: sign-off setup / hold      not run                      +0.0821 / -0.0756 ns (shift)
hold ECO: nets routed again            2,609                        28
hold ECO: router violations            662, 135, 78, 1, 1, 0        26, 21, 12, 0
hold ECO: router CPU / wall time       26:31 / 3:37 (8 threads)     23:56 / 6:13 (4 threads)
hold ECO: shift hold after             +0.050 ns                    +0.050 ns
hold ECO: sign-off setup / hold        not run                      +0.0821 / +0.0500 ns
=====================================  ===========================  ===========================

Every detailed route pass works over the whole die whatever the number of nets, so the router's CPU
time falls by about a fifth only. The worst endpoint is the same in both (u_fft.g_stage[5].u_stage.out_data[5]),
6 ps better with the narrow scope. Which rerouted net made the difference was not traced.

Decision
--------

flow/reroute.tcl now routes again only the nets whose pins changed or moved, the nets whose wires
repair removed, and new nets. eco_edge_nets is gone. The fallback stays: should detailed_route stop,
every signal net is routed again and the log says so. Every stage still stops on a signal net left
without a wire.

Not run
-------

The electrical ECO and fill were not run on this trial's layout, and neither was a whole sign-off run
or make signoff. The narrow scope was tried on one layout only. The fallback to routing every net
did not trigger, so it remains untested since postroute-6.
