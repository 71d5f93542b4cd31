eco-4: the electrical ECO stage on the eco-3 layout
===================================================

Run signoff-7 found the eco-3 layout over the slew limit of one SRAM data input at the slow corner
(u_tap_input.u_taps.u_macro/A_DIN[20], 0.649 ns against 0.5952 ns), behind a delay cell of the shift-mode
hold ECO. That ECO times the fast corner alone, since with both corners loaded its port delays take the
slow corner's clock arrival (runs/eco-3.rst), so it cannot see slow-corner slew. The new stage
``eco-electrical`` (flow/eco_electrical.tcl, commit b49bc70) reads the hold ECO's layout at both corners,
extracts it as sign-off does, and repairs slew, capacitance and fanout; a clean layout passes through.

It ran on the eco-3 layout (build/eco/fde.odb of that run) at 8 threads, in 18.6 minutes:

.. code-block:: text

   eco: electrical violators 2, functional setup 0.007 ns (0 endpoints), hold 0.044 ns (0 endpoints)
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   repaired: electrical violators 0, functional setup 0.045 ns (0 endpoints), hold 0.044 ns (0 endpoints)

The two violators on the extracted layout were the A_DIN[20] slew and a repair buffer (wire39584)
driving nine loads against the SDC's fanout limit of 8; sign-off's electrical check had not reported
the fanout. With the post-route stage's 10% slew margin, repair_design found four slew violations and
buffered five nets. Routing every signal net again moved functional setup from +0.007 to +0.045 ns.

flow/finish.tcl then wrote the final database, and ``signoff run --only
slack,electrical,clocks,parasitics,routing,antenna,placement`` (run signoff-8, its own --out) read it:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 75 s
   FAIL  electrical   19 of 21 items passed, 140 s
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row fde:electrical:slew/func/slow_1p08V_125C: remove the row
           fail pending/slew/shift/slow_1p08V_125C: nothing fails under the pending row fde:electrical:slew/shift/slow_1p08V_125C: remove the row
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  clocks       16 of 16 items passed, 313 s
   PASS  routing      6 of 6 items passed, 529 s
   figures: die_area_um2=3.5858e+06 core_area_um2=3.5154e+06 cell_area_um2=1.2684e+06 wire_length_um=3.4701e+06
   period_ns=8.68 setup_slack_ns=0.045459 hold_slack_ns=0.044038

Every slew item passes; the only failures are the two pending rows that the miss had needed, which
signoff/pending no longer holds (commit 85ee042). Setup is +0.045 ns and hold +0.044 ns in every mode at
every corner. DRC, LVS, IR drop, power and the function checks were not run on this layout; the full
run that follows runs them.

Since routing every net again moved setup by 0.038 ns here, the stage also repairs functional setup
(to 0.05 ns) and hold (to 0.03 ns) when the hold ECO leaves either below zero (commit 85ee042). That
branch did not run on this layout.
