signoff-12: the release 1.1 run, stopped in the post-route stage
================================================================

``make signoff`` ran once at commit f3d51b1 in a fresh clone with an empty ``HOME`` and an empty
``build/``, from 08:46 to 11:07 on 15 cores, with the RTL's eleven bank gates, the tree sized to its loads
and the bank-gate trees of run cts-3. It stopped in the post-route stage's second repair round, so it
reached no sign-off verdict:

.. code-block:: text

   round1: setup -0.033 ns (2 endpoints), hold 0.029 ns (0 endpoints), electrical violators 6
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_229899_/Y' and net '_015458_' at
   Error: postroute.tcl, 135 RSZ-0074
   make exit 2

Flow
----

=========  ==========  =========  ============  ===================================================
Stage      WNS (ns)    Hold (ns)  Area (µm²)    Note
=========  ==========  =========  ============  ===================================================
synth      ..          ..         ..            67,361 logic cells (release 1.0: 67,812)
place      -0.23       (ideal)    1,968,512     u_weight.product, the 58-level multiply
scan       -0.25       (ideal)    ..
cts        +0.06       +0.03      2,005,493     insertion 1.052 to 2.457 ns slow, clock-pin slew
                                                0.148 ns at typical (PASS both)
groute     -0.22       +0.03      2,025,660     no overflow, 6 diodes; 7 weight product and 2 tail
                                                lane endpoints below zero
droute     ..          ..         ..            0 DRC, 0 antenna
postroute  +0.016      +0.031     ..            extracted; 9 electrical violators, so round 1
round 1    -0.033      +0.029     ..            after rerouting every net; 6 electrical violators
round 2    ..          ..         ..            RSZ-0074 in repair_timing, stage stopped
=========  ==========  =========  ============  ===================================================

The routed layout met setup (+0.016 ns) and hold on extraction, and only electrical violators sent it
into repair. Round 1 fixed them partly and rerouted every signal net, which moved the weight unit's
product path (u_weight.post_word[32] to u_weight.product[28]) to -0.033 ns and a transform stage path
to -0.014 ns. In round 2 repair_timing rebuffered a net that round 1 had rerouted, found no global
route for it and stopped. Commit ba909df repairs setup after routing by sizing and pin swaps only.

The flow's power estimate at the tree stage of this run (``make power-cts`` on its build/cts/fde.odb,
POWER_OUT=build/power-rel1-cts) is 69.07 mW over the whole workload run and 80.94 mW over the
six-user window, against 90.31 and 102.97 mW on release 1.0's tree stage (runs power-1 and power-2).
The release 1.0 tree stage lay 1.1% below sign-off.

The same build was taken on from the post-route stage at ba909df (run signoff-12b), reusing every
earlier stage by its input hashes. That is a restart, so neither run is a release run.
