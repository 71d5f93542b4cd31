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

signoff-12b: the same build taken on from the post-route stage
---------------------------------------------------------------

At ba909df (11:16), ``make signoff`` in the same clone reran the post-route stage and would have gone on
from there. Round 1 was the same as in signoff-12. Round 2 repaired by sizing and pin swaps, did not stop,
and rerouted every net again:

.. code-block:: text

   round1: setup -0.033 ns (2 endpoints), hold 0.029 ns (0 endpoints), electrical violators 6
       final |       0 |       3 |        0 |      0 |    23 |    +0.0% |    0.159 |  ...  | u_fft.g_stage\[5\].u_st
   round2: setup -0.012 ns (1 endpoints), hold 0.031 ns (0 endpoints), electrical violators 5
   post-route repair ends with 6 misses

The setup miss is the weight unit's product path (u_weight.product[28], -0.012 ns). The five electrical
violators are SRAM data inputs over the macros' 0.595 ns slew limit at the slow corner:

.. code-block:: text

   u_weight.g_memory[1].u_weights.u_macro/A_DIN[5]    0.60    0.66   -0.07 (VIOLATED)
   u_input.u_chip_buffer1.u_macro/A_DIN[20]    0.60    0.64   -0.05 (VIOLATED)
   u_weight.g_memory[1].u_weights.u_macro/A_DIN[19]    0.60    0.62   -0.03 (VIOLATED)

The stage's repair_design times the nets that it changes with wire loads (EST-0027), as the electrical
ECO did before commit 48be25a, so it does not see these. Each round also reroutes every signal net,
which moved setup by -0.049 ns in round 1. The run went on into the hold ECO and had not reached
sign-off when the session ended, so it gave no verdict. The next steps are a repair after routing that
sees extracted slews on the nets it changes, and rerouting only the changed nets.
