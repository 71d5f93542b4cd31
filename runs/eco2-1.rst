Run eco2-1: release 1.4's reset fix on the rebuilt base
=========================================================

Release 1.3 left three clock gates shut while the core reset is asserted: u_fft.u_clock_gate (enable
``advance``), u_tail.u_clock_gate (``capture_hit || busy``) and u_weight.u_clock_gate (``start || busy ||
done``). Their registers have an asynchronous reset, so a simulation whose core reset synchronizer starts
at 0 sees no falling edge of ``core_rst_n`` and keeps their random start values through the first reset.
Every other gate was read in the RTL: the four bank gates with a reset already open in reset, and the
seven others serve registers without a reset. eco/eco2/rtl.patch adds ``|| !rst_n`` to the three enables.

This run took the fix through the bench, the ECO stage and sign-off on a fresh build of release 1.2's
base (make final at 3a50318, 153 minutes; ``make manifest-check`` passed on all 238,424 instances),
between commits 3a50318 and 24f82b7.

Power-up run
------------

tests/powerup/run.sh builds the bench with Verilator from random two-state start values
(``--x-initial unique``), loads 0 into both flops of u_core_reset and into ``core_rst_n`` at time 0, and
runs the new ``powerup`` bench run for 32 seeds with both resets falling at 1 ns and 8 seeds with both
resets low from time 0. The script fails a run whose start report is missing, shows a 1, or counts a
falling edge of ``core_rst_n``; a variant that loads nothing failed that report on all 10 of its runs.

============================================  ====================  ====================
Tree                                          resets fall at 1 ns   resets low from 0
============================================  ====================  ====================
release 1.3's RTL, release 1.4's bench        3 of 32 fail          4 of 8 fail
release 1.4 (``make powerup``)                32 pass               8 pass
============================================  ====================  ====================

The failing seeds are 2, 17 and 31, and 43, 45, 46 and 47 (``make powerup-1.3``). Each fails from the
first output chip of the first block:

.. code-block:: text

   falling seed 2: FAIL, start stage1 0 data_out 0 core_rst_n 0 falls 0 (random 1 0 1)
   FAIL [case workload] at 115296 ns: output 0: expected user 0 last 0 i 3622 q -2781, got user 0 last 0 i 9976 q -32767

The weight unit's deadline assertion did not fire in these runs, because the bench stops at its twelfth
mismatch first. Sign-off's own bench starts every register at 0, and from that state ``powerup`` passes
on release 1.3's RTL as well, so the project script is what shows the fault. The runs use LANES = 2
only, since the bench passes no parameter to the design.

Patch
-----

The first patch moved each gate's GATE pin onto an or2_1 that joins the enable to the inverted reset.
The ECO stage stopped at once:

.. code-block:: text

   Error: patch.tcl, 280 ECO: net net49231 loses a pin but is routed on Metal5

All three enables run on Metal5: the flow places each unit gate near its register tree, 200 to 420 um
from the logic that drives its enable. The tail and weight enables come straight from a nand3 and a
nand3b, whose inputs run on Metal1 to Metal4, so the reset now enters each of them at its B input
through an and2_1, and the enable wires stay as released. The transform's enable comes from a repeater
(wire49231, about 340 um from the gate), and the repeater's input net also runs on Metal5, as does the
scan_mode net on the gates' test enable. No wire below Metal5 reaches that gate, so its enable wire is
removed and routed again on Metal1 to Metal4 to an or2_1 beside the gate. Release 1.4 therefore holds
TopVia1 to TopMetal2 only, and the ECO stage takes its held layers from ECO_HELD_LAYERS.

The reset is tapped at registers of the core reset tree beside each driver (u_tail.occupied[0],
u_weight.busy, and a stage-4 multiplier register for the transform). The first pick for the transform,
u_fft.input_data[21], has its reset pin tied high, since that register has no reset.

ECO stage
---------

``make eco2`` at 388b98a, on the rebuilt base, in 9.4 minutes:

.. code-block:: text

   ECO: patch of 28 cells and 5 moved pins
   ECO: held layers TopVia1 TopMetal1 TopVia2 TopMetal2
   ECO route: u_spare_005_and2_0 is in the way of a route; it is avoided on the next pass
   ECO: pass 2
   ECO: 25 new nets, 34 nets lost a pin, 27 base nets tapped
   ECO ROUTE PASS
   ECO splice: 18 violations, 18 of them in the base too
   ECO: 59 nets routed and 27 branches spliced into build/eco2/final/spliced.def
   antenna violations: 0
   ECO: worst setup 0.174 ns, worst hold 0.052 ns

Release 1.3's 24 cells take the same spares as in release 1.3. The four new cells take u_spare_014_and2_0
(tail), u_spare_080_and2_0 (weight), and u_spare_095_inv_0 and u_spare_095_or2_0 (transform), 34.5 to
64.4 um from their connections.

New paths
---------

``flow/eco/new_paths.tcl`` on the stage's extraction, one corner a session. The two and2 paths are timed
through the nand3 input that they drive, and the transform's at its gate:

======================================  ==========  =========  ==========  =========
Path                                    setup slow  hold slow  setup fast  hold fast
======================================  ==========  =========  ==========  =========
tail gate, through _195238_/B           3.556       1.988      6.514       0.732
weight gate, through _194993_/B         4.234       1.685      6.762       0.650
transform gate, to its GATE pin         2.954       3.913      6.332       1.501
======================================  ==========  =========  ==========  =========

Slack in ns. Release 1.3's new paths are unchanged (hrdata[2] at +3.196 ns setup is the least).

Sign-off and project checks
---------------------------

``signoff run signoff/fde_eco2.toml --out build/signoff/dev -j 6`` on the layout of ``make eco2`` at
388b98a (the same layout as 24f82b7's), without ``--record``, took 50 minutes. Every check passed except
record, which fails in a run that does not record:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 150 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  frozen       9 of 9 items passed, 352 s
   PASS  lvs          12 of 12 items passed, 1017 s
   PASS  gatesim      24 of 24 items passed, 2103 s
   PASS  rtl          7 of 7 items passed, 2389 s
   PASS  mutants      2 of 2 items passed, 2532 s
   PASS  drc          3 of 3 items passed, 2981 s
   SIGNOFF FAIL fde_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check found no change to the base layers, pins, pin order, outline, clock tree, or to TopVia1,
TopMetal1, TopVia2 and TopMetal2, and no cell added, removed, resized or moved. It counts 86 nets
rerouted. gatesim ran all twelve bench runs, powerup among them, on both netlists from three random
starts and from all ones.

==============================  ==================  ==================
Figure                          eco2-1              signoff-19 (1.3)
==============================  ==================  ==================
cells added, removed, resized   0, 0, 0             0, 0, 0
cells moved                     0                   0
nets rerouted                   86                  69
setup slack, func slow          +0.1742 ns          +0.1742 ns
hold slack, fast                +0.0518 ns          +0.0518 ns
power at the workload           72.88 mW            72.87 mW
clock power                     13.76 mW            13.76 mW
IR drop                         0.130% (1.56 mV)    0.130% (1.56 mV)
wire length                     3,564,743 um        3,564,211 um
synthesized cells               138,817             139,520
mutants, control mutants        90%, 95%            90%, 100%
==============================  ==================  ==================

The mutant draw moved in the weight unit, whose RTL changed, and one new control mutant survives: the
lost reset of u_weight.fetch. The weight gate now opens in reset, so at the first clock edge of a core
reset the mutated flop loads ``read_grant``, which the reset holds at 0. A reset of the minimum 8 cycles
always has that edge. The mutant was run against the unmutated design in lockstep through all 12 runs
with probes in a scratch copy of the bench: no port differed, and of the 35 weight resets of reset_core,
2 fell while fetch was 1 and both released with fetch at 0. With the weight gate's enable taken back to
release 1.3's, reset_core fails on the mutant (12 output mismatches from the first block). The first read
grant came 1 cycle after every weight start in all runs. No legal input was found that shows the
mutant, and sign-off's proof of equivalence did not finish in its time, so it stays a survivor. The other three survivors are release 1.3's.

The floorplan check in ECO mode passed (exactly the 28 spares of the patch drive logic, 31 spare pins on
the base nets that the patch names). Insertion delay (0.969 to 2.429 ns slow, 0.421 to 1.066 ns fast),
the skew report and the layer RC correlation (median 2.16%, 96.4% of paths within 8%) passed on the ECO
layout. The views, the pin table, the scan simulation, the four-state check and the power estimate were
not run on this layout; ``make signoff`` runs them. CI (``.ci/run`` in a clean clone at 24f82b7 with an
empty HOME) passed in 31 minutes, with the floorplan check on the floorplan and placed databases.

Checks of the checks
--------------------

- The power-up script failed on release 1.3's RTL (above), and its start report failed on a variant
  that loads nothing.
- The floorplan check in ECO mode read ``@INSTANCE/PIN`` in the layout, where a pin that the patch moves
  has left its base net, and failed on all three new spares. It now reads the reference in the base, and
  it failed when the tail's and2 was named on the nand3's C input instead of B.
- The ECO stage stopped on the first patch, whose moved GATE pins ran on Metal5 (above).
