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
