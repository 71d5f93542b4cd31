postroute-4 to postroute-9: post-route repair that routes again only what it changed
=================================================================================

Four trials of flow/postroute.tcl on a copy of signoff-12's detailed-routed database
(build/droute/fde.odb of the clean run at f3d51b1), 6 threads for the stage (8 for its extraction
session). Before these trials the stage routed every signal net again after each repair round, which in
signoff-12 took the worst setup slack from +0.016 ns (routed, extracted) to -0.033 ns after one round,
and its repair_design never saw the extracted SRAM input slews (EST-0027), so five SRAM data inputs stayed
at 0.62 to 0.66 ns against 0.595 ns through two rounds (signoff-12b).

The routed layout, extracted, as each trial read it:

.. code-block:: text

   routed: setup 0.016 ns (0 endpoints), hold 0.031 ns (0 endpoints), electrical violators 9
   SRAM inputs over their slew limit: 8
   SRAM input buffers: 8

=============  =========  ======================================================================
Trial          Commit     Result
=============  =========  ======================================================================
postroute-4    077b288    stopped in detailed route: DRT-1010 (non-orthogonal wire) on 39 nets, all
                          into SRAM pins, e.g. net29368 from (49.935, 126.21) to (50.4, 126.84)
postroute-5    33691a8    the 2,283 nets with an SRAM pin routed again as well; stopped on a port
                          net, hrdata[27] at (1212, 0.42)
postroute-6    17b3426    port nets as well (2,532 nets); the router ran, but read 510,128
                          violations and no wire on Metal1: the stage's own extraction had
                          rewritten the routed wires in memory
postroute-7    4526863    extraction in a second session (flow/extract_child.tcl); one round,
                          0 misses, 11 minutes for the stage
=============  =========  ======================================================================

The stored wire of net29368 is orthogonal (read with odb's wire decoder on the routed database: a path
from (49.935, 126.21) up to (49.935, 126.84), then along to (50.4, 126.84)), so the diagonal of
postroute-4 came from reading back wires that extraction had rewritten, as in postroute-6. The nets with a
macro pin or a port are still routed again in every round, since the trials did not separate the two
causes.

postroute-7, round 1: 8 SRAM input buffers by name, repair_design 4 buffers in 6 nets (5 slew and 1 fanout
violator as it timed them), repair_timing 2 pin swaps (its buffering failed on _163172_, RSZ-0075), no hold
repair; 117,094 unchanged cells locked while the new ones were legalized; 16 changed nets and 2,516 nets
with a macro pin or a port routed again; the router ended with 0 violations after antenna repair:

.. code-block:: text

   eco legalization: 117094 unchanged cells locked
   eco reroute 1: 2532 nets to route again, 16 changed and the rest of 2516 with a macro pin or a port
   round1: setup 0.039 ns (0 endpoints), hold 0.030 ns (0 endpoints), electrical violators 0
   post-route repair ends with 0 misses

The worst paths that the round did not touch kept their slack to the picosecond (extracted, slow):

=====================================================  ==========  ==========
Endpoint                                               routed      round 1
=====================================================  ==========  ==========
u_fft.g_stage[5].u_stage.out_data[21]                  +0.016      +0.039
u_weight.product[28]                                   +0.062      +0.062
u_weight.product[33]                                   +0.095      +0.095
u_weight.product[29]                                   +0.107      +0.107
u_weight.product[31]                                   +0.126      +0.126
=====================================================  ==========  ==========

Total wire length 3,529,602 um before and 3,529,679 um after; 556,686 and 556,672 vias. These are the
flow's own extraction and checks; sign-off did not run on this trial's layout.

postroute-8 and postroute-9
---------------------------

Sign-off run on postroute-7's layout taken on through the hold ECO, the electrical ECO and fill
(``signoff run signoff/fde.toml --only timing,layout,goals``, at 4526863) failed routing and parasitics on
four nets, and passed every other timing and layout check that ran:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 310 s
           fail slow_1p08V_125C: 4 of 89483 loaded nets have no or partial parasitics (unrouted or open?): input_buffer_0_net45326, ...
   FAIL  routing      5 of 6 items passed, 466 s
           fail opens: 4 of 89596 signal nets open: input_buffer_0_net45326 (u_weight.g_memory[1].u_weights.u_macro/A_DIN[3] on Metal2 at 1560.600 1345.810 um does not reach input_buffer_045327/X), ...
   figures: ... power_mw=70.155 period_ns=8.68 setup_slack_ns=0.03868 hold_slack_ns=0.051925 ...

The four nets are outputs of SRAM input buffers that the post-route round inserted before
``global_route -start_incremental``; they had no wire in the database, and the flow's own extraction did not
flag them. postroute-8 (2609808) inserts after the incremental route starts, and eco_reroute now fails
on a signal net of two or more pins without a wire. That check found the four nets on postroute-7's
database and none on signoff-12's routed database:

.. code-block:: text

   unrouted signal nets: 4 input_buffer_0_net45326 input_buffer_0_net45324 input_buffer_0_net45322 input_buffer_0_net45320
   unrouted signal nets: 0

postroute-8's round then ended at setup +0.037 ns, hold +0.031 ns and no electrical violator, and its hold
ECO took shift hold from -0.077 to +0.050 ns with 13 delay cells. Its sign-off run was stopped before a
verdict.

postroute-9 (2c00ac6) ran on a copy of signoff-13's routed database (the run at 4526863), whose worst
endpoint missed by 0.025 ns behind a slow load. The round listed it, buffered it beside its driver after
repair_timing, and ended with setup +0.076 ns:

.. code-block:: text

   routed: setup -0.025 ns (1 endpoints), hold 0.027 ns (0 endpoints), electrical violators 1
   slow load u_fft.g_stage[5].u_stage.out_data[14]/D: 1.309 ns
   u_fft.g_stage[5].u_stage.out_data[14]/D buffered beside _163348_
   eco reroute 1: 2629 nets to route again, 16 changed and the rest of 2613 with a macro pin or a port
   round1: setup 0.076 ns (0 endpoints), hold 0.031 ns (0 endpoints), electrical violators 0
   post-route repair ends with 0 misses

repair_timing removes the wires of the nets whose pins it swaps, so those nets count as unwired, not as
changed, in the reroute line (99 of 99 after a trial repair on signoff-13's post-route database); they
are routed as new nets.
