eco-1: shift-mode hold ECO on the route of signoff-3
=====================================================

Run signoff-3 missed hold in shift mode at one endpoint, scan_in[0] to the reset synchronizer's first
register, which is also the first register of chain 0:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.071389 ns (at least 0), scan_in[0] to u_core_reset.u_sync.stage1/SCD; 1 of 22747 endpoints miss

The shift SDC places the tester's scan_in edge at the mean clock arrival (0.79 ns at the fast corner),
and the register hangs on a leaf that arrives at 0.96 ns, while only a port buffer lies between the pin
and SCD. Every stage of the flow times the functional SDC, in which scan_in has no hold check, so no
repair saw it.

``flow/eco.tcl`` is a stage of its own between the post-route repair and the fill. It reads the
post-route database with the shift SDC, extracts as sign-off does, and repairs hold to 0.05 ns with
delay cells, then routes the signal nets again and repairs antennas. It ran in the clean checkout of
signoff-3 with ``make final`` at commit 5aaf3d3, which rebuilt only the ECO and the fill:

.. code-block:: text

   shift hold before the ECO: -0.084 ns, 1 endpoints
   [INFO RSZ-0046] Found 25 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   ECO written to build/eco/fde.odb
   shift hold after the ECO: 0.048 ns, 0 endpoints

The 25 endpoints are those under the 0.05 ns margin; one was below zero. Detailed routing came back
with no violation after one antenna round (1 net). The final stage then read setup +0.16 ns and hold
+0.05 ns in the functional mode, with 2,069,074 um² of cell area (349 um² more than final-2).

A ``make final`` at commit d6a1196 in that checkout rebuilt nothing, so the layout is the one that
the committed files give.

Sign-off
--------

The whole ``signoff run signoff/fde.toml --record`` on that layout (run signoff-4), with the pending
list emptied in d6a1196, passed every check:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 462 s
   PASS  electrical   19 of 19 items passed, 453 s
   PASS  lvs          12 of 12 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 3253 s
   SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==========  ==========
Figure                              signoff-3   signoff-4
==================================  ==========  ==========
setup, func, slow (ns)              +0.437      +0.448
hold, shift, fast (ns)              -0.071      +0.080
hold, shift, typical (ns)           -0.028      +0.152
hold, func, fast (ns)               +0.056      +0.080
placed cells                        89,394      89,416
cell area (um²)                     1,281,767   1,282,115
power (mW)                          90.3        90.3
==================================  ==========  ==========

A first attempt of this run read the pending list of 5aaf3d3, whose rows of signoff-2 no longer
failed; it was stopped after its timing checks, which all passed but for those rows. ``runs/signoff.csv``
holds signoff-4's figures. The project's own checks of ``make signoff`` were not run as a whole on this
layout: the routed insertion delay (0.987 to 2.175 ns slow, PASS) and the floorplan and scan check
(8 chains, 7,383 registers, PASS) were started by hand on it, while the scan, four-state and unit
benches read databases that the ECO does not change.
