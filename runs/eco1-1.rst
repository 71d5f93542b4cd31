Run eco1-1: first metal-only ECO trials on release 1.2's database
===================================================================

The ECO stage (flow/eco/run.sh, splice.py, finish.tcl) was run on a copy of release 1.2's own build
folder (run signoff-17 at 198159d), with the patch netlist eco/eco1/fde_eco1.net, and sign-off of
signoff/fde_eco1.toml was run on the result. The trials were made while the stage was written, between
commits f16c0a0 and 38b8a5b.

Result at 641f45f
-----------------

``make eco1 eco1-synth`` at 641f45f on that copy: the manifest check passed (238,424 instances), the
stage routed in two passes, and ``signoff run signoff/fde_eco1.toml --only logic`` then passed size,
structure, crossings, equiv, frozen and rtl.

.. code-block:: text

   MANIFEST PASS: build/final/fde.odb matches eco/base/fde_base.manifest.gz (238424 instances)
   ECO: patch of 24 cells and 2 moved pins
   ECO: 21 new nets, 24 nets lost a pin, 24 base nets tapped
   ECO route: 44 violations, 44 between a branch pin and its own net
   ECO ROUTE PASS
   ECO: 45 nets routed and 24 branches spliced into build/eco1/final/spliced.def
   antenna violations: 0
   ECO: worst setup 0.174 ns, worst hold 0.052 ns
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  frozen       11 of 11 items passed, 104 s
   PASS  rtl          7 of 7 items passed, 356 s

The frozen check found no change to the base layers, pins, pin order, outline, clock tree, or to Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The router laid 3,796 um of wire, 1,222 um on Metal2,
2,549 on Metal3 and 25 on Metal4. The 24 nets that lost a pin are the two base nets cut at the inputs of
the irq and hrdata[2] drivers and 22 spare tie nets. The flow's timing after extraction is unchanged
from release 1.2 (+0.174 ns setup, +0.052 ns hold), so none of the new paths is near the worst.

What the trials found
---------------------

1. **An inverted register.** The first patch tapped the Q of u_status_sync.bus_first as bus_first. The
   register sets on reset, so synthesis keeps it inverted in a resetting flop, and its Q is the
   complement. equiv failed on the valid-change flag alone (u_spare_004_flop_1). Evaluating the flag's
   next-state cone in both netlists over 20,000 random leaf values gave 4,833 mismatches, all with
   bus_first set; irq, hrdata[2] and the other two new flops gave none. The patch now takes the output of
   the inverter after the flop (_195250_/Y).
2. **Register pairing.** Sign-off pairs registers by name. The spare flops keep their spare names, and
   the resynthesized netlist numbers the recoded slot register's eight flops from its own count
   (_262860_ to _262867_ against the base's _262120_ to _262127_), so equiv reported 52 mismatched and
   unmatched registers in the tail lanes and rtl 94 in unrelated units. flow/eco/synth_names.py gives the
   resynthesized netlist the spare names of the patch's flops (named by ``register=`` in the patch) and
   the base's names of the generated flops, in netlist order, after which equiv proved every register.
   The rtl check pairs the three new RTL registers through ``[[retimed]]``.
3. **Covered spare outputs.** The base router ran Metal2 over unconnected spare outputs. In every hclk
   cluster near the register file (u_spare_002, 004, 005 and 006) the o21ai's output lies under held
   Metal2, so the router could not reach it and each pass sent one more o21ai to the avoid list. The
   clear term of IRQ_STATUS[2] now uses an or2 and a nand2. u_spare_005_and2_0 is covered the same way
   and is avoided on the first pass.
4. **Branch anchors.** A branch first ended on a pin drawn over the nearest Metal2 to Metal4 segment of
   the base wire. The router reached such pins only at their ends, and one branch (status_valid[5])
   shorted to a neighbour there in three passes. A branch now starts at the base pin of its net nearest
   to the new pins, under the held wiring of its own net; the router sees the held via on that pin as a
   short between two nets, which route_check.py drops because both are one net in the layout. One such
   pin (_144882_/A2) was in the way of a neighbour and is avoided on the first pass.

Whole sign-off of the 641f45f layout
------------------------------------

A full ``signoff run`` (no record) on that layout ended in SIGNOFF FAIL with 27 checks passed, among them
gatesim (the bench with its irq run on the ECO netlist), LVS, antenna, slack, power, IR, mutants and
frozen. Three checks failed, all at the branches:

.. code-block:: text

   fail rules/Cut_Short/Via1: 16 ... _033761_ at 1108.800 39.427 um, _058348_ at 1115.520 51.240 um ...
   fail rules/Metal_Spacing/Metal2: 4 ... status_valid[2] at 941.735 61.987 um ...
   fail slow_1p08V_125C: 2 of 90278 loaded nets have no or partial parasitics: status_valid\[0\], status_valid\[3\]
   fail rule/M2.b: 3, rule/M2.c1: 4, rule/V1.a: 9 (DRC, at the same places)

The route check had dropped every violation between a branch and its own net, taking them for the
scratch design's view of one net as two. Only the metal overlaps are that: 7 of the 16 cut shorts were a
branch repeating a base via at the same place, and the other 9 and the 4 spacings were real. The repeated
vias also split two nets for extraction. In 38b8a5b the route check drops only metal overlaps and exact
copies of base vias, sends the branch's base pin to the avoid list for any other violation, the splice
leaves out repeated statements, and finish.tcl stops on partial parasitics. That check failed on the
641f45f layout with 2 partially annotated drivers, the two nets that sign-off named. The output of
status_valid[0]'s flop reaches all five pins in the SPEF once the copy is left out.

With 38b8a5b the stage routed clean in four passes on the same copy (avoid list: u_spare_005_and2_0 and
26 base pins), with 0 antenna violations, 0 partially annotated drivers and unchanged slack. The release
run is made from 38b8a5b.
