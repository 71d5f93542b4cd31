margins-2: setup margins measured in the sign-off view
======================================================

The stage databases of the second full run (build/place, scan, cts and groute of the run of signoff-3) were
timed again by ``flow/checks/stage_margins.py`` after the flow took the sign-off's cell Liberty (run
timing-1). The reference is the signoff-4 layout (the same route with the shift-mode hold ECO of eco-1)
with its final slow SPEF, and the worst slack is the signoff-4 report's:

.. code-block:: text

   final extracted: worst setup slack 0.448 ns over 15356 endpoints
   sign-off slack from .../signoff/eco/report.json: setup_slack_func_slow_1p08V_125C_ns = 0.448344 ns
   extraction here against sign-off: -0.000 ns

========  ==========  ==========  =========  =========  ==========
Stage     WNS (ns)    WNS loss    p95 loss   Max loss   Rounded
========  ==========  ==========  =========  =========  ==========
place     0.162       −0.286      0.273      1.134      0.28
scan      0.293       −0.155      0.372      1.134      0.38
cts       0.483       0.034       0.268      0.661      0.27
groute    0.241       −0.207      0.103      0.446      0.11
========  ==========  ==========  =========  =========  ==========

The check of signoff-3 gave 0.25, 0.31, 0.24 and 0.12 ns on the same stage databases, timed with the kit's
cell Liberty against a sign-off figure of the platform's. Both times the 95th percentile set the loss, and it
compares the stage with the final layout in one view, so the mismatch moved the losses by 0.06 ns at most.

The committed margins are now derived in the plan (section Stage setup margins) from this run and margins-1:
0.75, 0.70, 0.65 and 0.30 ns. The check passed with them:

.. code-block:: text

   PASS: every committed margin covers its loss; measured margins written to build/rc/stage_margins.tcl

The check now also fails when the final layout timed there and the sign-off figure are more than 0.03 ns
apart, when a committed margin is below its loss, and when the margin file cannot be read. The first was
shown on a copy of the report with the setup figure set to 0.164 ns (the old flow figure), the second with a
copy of the margins that sets groute to 0.05 ns, and the last with copies that leave out cts, compute a value
and set place above the limit:

.. code-block:: text

   FAIL: final reads 0.448 ns here and 0.164 ns at sign-off, more than 0.03 ns apart; time the stages as sign-off does
   FAIL: the margins of build/exp/stage_margins_short.tcl are below the measured loss at groute
   FAIL: build/exp/m_missing.tcl sets no margin for cts
   FAIL: build/exp/m_garbage.tcl: cannot read 'set scan_setup_margin [expr 0.7]'
   FAIL: build/exp/m_over.tcl sets margins above 0.868 ns at place

Not checked
-----------

The margins were not tried in a full run. Hold margins were not measured. Metal5 wire was counted in the
DEF of the signoff-4 layout (19% of the signal wire) to size the allowance, and the new power grid itself was
not available to measure.
