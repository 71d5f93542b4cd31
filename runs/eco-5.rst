eco-5: the electrical ECO's repair branch on planted misses
============================================================

The electrical ECO stage (flow/eco_electrical.tcl) repairs functional setup and hold only when the hold
ECO's layout misses one of them, and no layout had taken that branch. This run plants one setup miss and
one hold miss in a copy of release 1.0's hold ECO output (build/eco/fde.odb of the signoff-10 build, commit
85ee042) with tests/eco/plant_misses.tcl, and then runs the stage's script on it, at 4 threads:

.. code-block:: text

   openroad -threads 4 -no_init -no_splash -exit tests/eco/plant_misses.tcl
   openroad -threads 4 -no_init -no_splash -exit flow/eco_electrical.tcl

The stage ran as a script, not through ``make eco-electrical``, because make would have rebuilt the
layout from synthesis in an empty build folder. Planting took 54 s and the stage 44.1 minutes.

Planted misses
--------------

The plant times the layout at both corners with the stage's SDC and the extraction of the unplanted
layout. It sizes the first gate on the worst clk setup paths whose _1 drive leaves setup below
-0.02 ns, and it removes the hold delay cell with the least fast-corner hold slack through it on a
functional path, moving its loads to its input net.

.. code-block:: text

   unplanted: functional setup 0.073 ns (0 endpoints), hold 0.048 ns (0 endpoints)
   sized _209502_ from sg13g2_a21o_2 to sg13g2_a21o_1
   setup planted: functional setup -0.121 ns (1 endpoints), hold 0.048 ns (0 endpoints)
   removing hold39001 (hold 0.182 ns through it, endpoint u_tap_input.u_taps.u_macro/A_DIN[1])
   hold planted: functional setup -0.121 ns (1 endpoints), hold -0.115 ns (1 endpoints)

With nothing to plant (``PLANT_MISSES=""``) the same script stops before writing, with exit code 1:
``PLANT FAIL: the planted layout does not miss both setup and hold``.

_209502_ sits on release 1.0's worst path (u_feed.capture_stage[4] to u_feed.u_combiner.partial_re[114])
and drives 82 fF. hold39001 (sg13g2_dlygate4sd3_1) is a delay cell of the tree stage's hold repair
in front of the tap memory's data input.

The stage's lines
-----------------

.. code-block:: text

   [WARNING RCX-0114] Net 121299 _121298_ does not start from an iterm or a bterm.
   eco: electrical violators 0, functional setup 0.102 ns (0 endpoints), hold -0.115 ns (1 endpoints)
   electrical violators 0, functional timing misses 1: repairing
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   electrical ECO written to build/eco_electrical/fde.odb
   repaired: electrical violators 1, functional setup -0.114 ns (3 endpoints), hold 0.040 ns (0 endpoints)
   ERROR: after repair 1 electrical violators, 3 functional setup and 0 hold endpoints still miss; layout moved to build/eco_electrical/fde.missed.odb

The stage exited 1. The check behind the last line is new. The former script ended with the reports,
so it would have kept the layout with both misses and exited 0, and ``make`` would have gone on to the
final stage.

==========================  ==================  ==================  =======================
Layout                      Setup, func (ns)    Hold, func (ns)     Electrical violators
==========================  ==================  ==================  =======================
unplanted (signoff-10)      +0.073              +0.048              0
planted, plant's timing     -0.121 (1)          -0.115 (1)          not timed
planted, stage's entry      +0.102 (0)          -0.115 (1)          0
after repair and reroute    -0.114 (3)          +0.040 (0)          1 (slew)
==========================  ==================  ==================  =======================

Diagnosis
---------

The hold miss was repaired. repair_timing added one hold buffer, and hold after the reroute is
+0.040 ns.

The setup miss was not seen on entry. Sizing _209502_ in place moved its X pin off its routed wire, so the
extractor dropped the net _121298_ (RCX-0114) and the timer saw the gate drive its pins alone, at
+0.102 ns. repair_timing therefore found no setup violation. After every signal net was routed again
the net was extracted, and the miss came back at -0.114 ns (the plant's -0.121 ns). The stage
does not repair after its last extraction. This blind spot is an artifact of planting without a reroute.
A setup miss on intact wires would have been seen on entry, but that case has not been run.

The slew violator is the stage's own, not planted. repair_design split the loads of capture_data[31] with
a sg13g2_buf_1 (load_slew40198) placed 105 µm west and 325 µm south of its other load (place26689). After the reroute it drives
u_spectrum1.u_macro/A_DIN[31] at 0.81 ns against the macro's 0.60 ns. The stage sources the fitted
layer RC, but no estimate_parasitics command runs, so the resizer timed the nets it changed with wire
load models (EST-0027). Its header comment says that those nets are estimated with the layer RC, and
this run shows that they are not.

Fix
---

The stage now reads the electrical violators and the functional setup and hold endpoint counts after
its last extraction, the same figures as its entry check. When any of them is above zero it moves
fde.odb and fde.def aside to fde.missed.odb and fde.missed.def, prints the ERROR line above and exits 1,
so that make stops before the final stage. This run is the check's failing case. The passing case is the
no-miss branch, which is unchanged and ran in signoff-10.

Not run
-------

No run has shown the stage repairing a setup miss, because the planted setup miss was not visible to it
on entry. A next run can plant on a layout whose planted nets are routed again, for example this run's
fde.missed.odb, whose setup miss is routed and extracted. The wire load estimate of repair_design is open. It
needs estimated parasitics for changed nets, or a repair round after the last extraction. Sign-off was
not run on this layout, which is discarded.
