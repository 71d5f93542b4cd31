groute-4: the Metal5 core straps at global route
================================================

This trial took the commit 4b22e77 (core Metal5 straps, 3:2 die, set registers named) from synthesis to
global route, with the stage margins and clock wire RC of that time, to judge the grid's track cost
before a full run. It stopped after global route; it was not routed in detail.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          237162        114660           48.35%             0 /  0 /  0
   Metal3          434471        202052           46.51%             0 /  0 /  0
   Metal4          578696         64082           11.07%             0 /  0 /  0
   Metal5          714253         92877           13.00%             0 /  0 /  0
   worst slack max 0.14
   worst slack min 0.03

===========================  ==================  ==================
Figure                       groute-3 (no core   groute-4 (core
                             Metal5 straps)      Metal5 straps)
===========================  ==================  ==================
Metal5 resource              746,987             714,253 (-4.4%)
Metal5 usage                 13.41%              13.00%
overflow                     0                   0
tiles above 80% of tracks    25                  14
busiest Metal3 edge          128%                105%
setup after repair           +0.24 ns            +0.14 ns
===========================  ==================  ==================

The straps take 4.4% of the Metal5 resource, as the plan's estimate of 4% gives, and the congestion map
(groute-4-congestion.png) shows no band along them. Setup after repair differs from groute-3 by the
run-to-run spread of placement; both runs used a groute margin of 0.57 ns. The tree stage of this trial
estimated up to 2.908 ns of insertion delay with the old clock wire RC, and 2.140 ns when the committed
flow/checks/insertion_delay.tcl and flow/rc/clock_rc.tcl were run on the same database afterwards (PASS).
