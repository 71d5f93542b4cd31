margins-1: setup margins by stage
=================================

The stage databases of the first full run (build/place, scan, cts and groute) were timed at the slow
corner by flow/checks/stage_margins.py, each the way its own stage timed it: ideal clocks and the
placement estimate before the tree, propagated clocks after it, and the global-route estimate at
groute. Every stage is timed with the functional SDC as it stands (scan_en held at 0), as sign-off
times it. No sign-off report exists yet, so the reference is build/final/fde.odb timed with the
extraction of rc-1 (LEF via resistance, capacitance times 1.12):

.. code-block:: text

   final extracted: worst setup slack -0.857 ns over 15356 endpoints

A stage's loss is the larger of its worst-slack drop to sign-off and the 95th percentile of the drop
at the 1,000 endpoints that are worst at sign-off. The margin is the loss rounded up to 10 ps, and
no loss may exceed 0.868 ns (10% of the 8.68 ns period).

With the flow's RC
------------------

Timed with flow/tech/layer_rc.tcl, which the run used, the check fails at cts and writes no margins:

========  ==========  ==========  =========  =========  ==========
Stage     WNS (ns)    WNS loss    p95 loss   Max loss   Margin
========  ==========  ==========  =========  =========  ==========
place     -0.017      0.840       0.760      2.007      0.85
scan      0.003       0.860       0.714      1.956      0.87
cts       0.103       0.960       0.439      2.178      0.96
groute    -0.525      0.332       0.179      1.046      0.34
========  ==========  ==========  =========  =========  ==========

.. code-block:: text

   FAIL: slack loss above 0.868 ns at cts; no margins written

Part of the loss is the run itself, which was not closed: global-route repair ended at -0.53 ns.
The rest is what the flow's RC leaves out. Its estimates carry 2 ohm vias and the nominal capacitance,
while sign-off times 20 ohm vias and 1.12 times the capacitance, and the worst paths hang on long nets
that every estimate makes light.

With the fitted RC
------------------

The same databases timed with flow/rc/layer_rc_fitted.tcl stay within the limit at every stage, and
these margins were written to flow/rc/stage_margins.tcl:

========  ==========  ==========  =========  =========  ==========
Stage     WNS (ns)    WNS loss    p95 loss   Max loss   Margin
========  ==========  ==========  =========  =========  ==========
place     -0.261      0.596       0.589      1.880      0.60
scan      -0.216      0.640       0.535      1.829      0.65
cts       -0.178      0.679       0.338      2.065      0.68
groute    -0.294      0.563       0.110      0.563      0.57
========  ==========  ==========  =========  =========  ==========

These are the losses of the same layout seen through the fitted estimates, not of a run that used
them, so repair at each stage would have answered them differently. The margins must be measured
again on the first full run with the fitted RC, and on each full run after it. The largest single
endpoint drops (about 2 ns at place and cts) are left to repair, since the margins follow the 95th
percentile.

Not checked
-----------

No sign-off report.json was read, and the reading of one was tried only on a hand-written file. Hold
margins and the new post-route stage were not measured. The first run above is the check's own
failing case, so no separate bad input was needed.
