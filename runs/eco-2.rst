eco-2: shift-mode hold at the fast corner on the signoff-5 layout
=================================================================

Run signoff-5 missed one item, shift-mode hold at the fast corner:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.027411 ns (at least 0), scan_en to u_status_sync.holding[14]/SCE;
   1 of 22747 endpoints miss, by 0.02741 ns in all

The ECO stage of that run read the same layout at +0.007 ns and kept the route. It loaded both corners in
one session, and the shift SDC sets the port delays from the mean clock arrival at the port registers,
which that session took from the slow corner, so the input arrived later at the fast corner than it does
when the fast corner is timed alone, as sign-off times it. flow/eco.tcl now defines the fast corner alone
(commit c219355) and loads only that corner's layer RC (525fedf). A stage that kept its input copied the
database with its old date, so make ran the post-route and ECO stages again beside sign-off. The copies
are now dated when they are made.

The ECO ran on signoff-5's own databases, copied into a clone at 525fedf. Only the post-route stage (whose
script changed, with the same result: no endpoint below zero, route kept), the ECO stage and the final
stage ran again, each reading its input by hash.

.. code-block:: text

   extracted parasitics of shift read at fast
   shift hold before the ECO: -0.003 ns, 1 endpoints
   [INFO RSZ-0046] Found 63 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   shift hold after the ECO: 0.027 ns, 0 endpoints

The repair works to a margin of 0.05 ns and is limited to 1% new cells, so 63 endpoints below the margin
took 59 delay cells, and the worst ended at +0.027 ns. Every signal net was routed again from its guides,
with one antenna round (3 nets). The flow's functional timing of the new final layout reads setup
+0.05 ns and hold +0.04 ns, against +0.00 and +0.01 ns on signoff-5's.

The fast corner timed alone in the flow still read 0.024 ns more hold on this endpoint than sign-off
(-0.003 against -0.027 ns). The shift SDC picks the register that its port delays count from, nearest the
mean clock arrival, when it is read, and the ECO read it before extraction, on the placement estimate.
Read again after extraction (commit 39859d7, run eco-3), the ECO reads -0.027 ns, as sign-off does.

=============================  ============  ============
Figure                         signoff-5     eco-2
=============================  ============  ============
shift hold, fast (flow)        +0.007 ns     +0.027 ns
shift hold, fast (sign-off)    -0.027 ns     see signoff-6
delay cells added              0             59
design area (flow)             2,053,891     2,054,870
=============================  ============  ============
