eco-6: the electrical ECO's repair branch on a routed setup miss
=================================================================

Run eco-5 left two faults of the stage itself. Its repair timed the nets that it changed with wire loads
(EST-0027), since nothing estimated them, and one of its buffers drove u_spectrum1.u_macro/A_DIN[31] at
0.81 ns against 0.60 ns. Its planted setup miss was also invisible on entry, because the sized cell's pin
had moved off its routed wire. Commit 48be25a estimates parasitics from placement, with the fitted layer
RC, before the stage's repair.

This run gives the stage eco-5's failed output (build/eco_electrical/fde.missed.odb of that run, whose
setup miss is routed and visible) as its input, with the stage's script of commit 48be25a, at 4 threads,
in 46.7 minutes:

.. code-block:: text

   eco: electrical violators 1, functional setup -0.114 ns (3 endpoints), hold 0.040 ns (0 endpoints)
   electrical violators 1, functional timing misses 3: repairing
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
          0* | ... |    0.039 | ... | u_feed.u_combiner.partial_re\[80\]/D
       final | ... |    0.100 | ... | u_feed.u_combiner.partial_im\[79\]/D
   [INFO RSZ-0032] Inserted 320 hold buffers.
   repaired: electrical violators 0, functional setup -0.084 ns (1 endpoints), hold 0.053 ns (0 endpoints)
   ERROR: after repair 0 electrical violators, 1 functional setup and 0 hold endpoints still miss; layout moved to build/eco_electrical/fde.missed.odb

The slew violation is repaired, and no new one appears. Setup improves from -0.114 ns (3 endpoints) to
-0.084 ns (1 endpoint) but is not met. On the placement estimate the repair saw the worst endpoint at
+0.039 ns against the extracted -0.114 ns, so it repaired to its 0.05 ns margin on the estimate and stopped
short. It also added 320 hold buffers that the estimate asked for. The stage then failed loudly with exit 1,
as it must.

========================  =============  ==========  ====================
Layout                    Setup, func    Hold, func  Electrical violators
========================  =============  ==========  ====================
entry (eco-5's output)    -0.114 ns (3)  +0.040 ns   1
after repair and reroute  -0.084 ns (1)  +0.053 ns   0
========================  =============  ==========  ====================

The branch therefore repairs electrical limits and fails loudly on a timing miss that its estimate does not
see. A repair on the extracted parasitics would see the miss, but the nets that it changes then have no
parasitics until the next extraction. That is left open; the branch does not run on a layout whose hold
ECO leaves no miss, as on every full run so far.
