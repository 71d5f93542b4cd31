clock-2: via resistance in the clock wire RC
============================================

Run signoff-5 failed the tree-stage clock estimate at the fast corner: the estimate on its tree
database was 5.3% early at the median sink of clk (0.851 ns mean estimated, 0.902 ns extracted), and
0.9% early at the slow corner. The clock wire RC of flow/rc/clock_rc.tcl then held the routed layers'
resistance only (0.455 ohm/um) and no via.

Sensitivity
-----------

flow/checks/clock_arrivals.tcl was run on the tree database of signoff-5 (build/cts/fde.odb of that
run) at each corner with the clock wire resistance scaled and the capacitance kept, and compared sink
by sink with the routed arrivals that the signoff-5 check wrote (its SPEFs, one corner a session).

=====================  ==============  ==============  ==============  ==============
Clock wire resistance  Slow, median    Slow, latest    Fast, median    Fast, latest
(ohm/um)               (signed)        sink            (signed)        sink
=====================  ==============  ==============  ==============  ==============
0.453 (committed)      -0.94%          -2.48%          -5.32%          -8.23%
0.679                  +0.35%          -0.13%          -2.21%          -2.99%
0.769                  +0.83%          +0.82%          -1.06%          -0.59%
0.837                  +1.22%          +1.56%          -0.20%          +1.26%
0.905                  +1.60%          +2.33%          +0.67%          +3.15%
1.810                  +7.27%          +13.29%         +14.58%         +29.18%
=====================  ==============  ==============  ==============  ==============

Resistance moves the fast corner about 2.4 times as much as the slow one, since its drivers are
stronger; the capacitance had already put the slow corner within 1%. The missing term is resistance.

Fit
---

flow/rc/fit_clock_rc.tcl now also sums the via resistance of each clock net's routed wire (the LEF's
cut resistance over the number of cuts of each via): 2.632 ohm of via per routed micron of clk, at
0.132 vias per micron. All of it under the whole net is the old 3.15 ohm/um that was 18% and 37% late
(runs/clock-1.rst), because a stack at a sink drives only that pin. A share of 0.115 of it, fitted on
the table above, gives 0.763 ohm/um. flow/rc/clock_rc.tcl is generated again from the routed
database of signoff-5 with RC_RUN=signoff-5.

flow/checks/clock_rc.tcl on the signoff-5 tree and extraction with the new file (in-sample, since the
share was fitted on this tree):

.. code-block:: text

   slow: insertion estimate 1.052 min, 2.046 mean, 2.213 max ns; routed 1.000 min, 2.028 mean, 2.195 max ns
   slow: sink error median 0.9% (signed +0.9%), worst +8.8% at u_weight.g_memory[0].u_weights.u_macro/A_CLK, latest sink +0.9%
   fast: insertion estimate 0.467 min, 0.891 mean, 0.992 max ns; routed 0.429 min, 0.902 mean, 0.999 max ns
   fast: sink error median 1.3% (signed -1.1%), worst +10.5% at u_spectrum0.u_macro/A_CLK, latest sink -0.7%
   PASS: clock tree estimate within 5% of extraction, median sink at every corner and latest sink at the slow corner

The out-of-sample test is the next full run, whose tree is built with this file and whose check
compares it with its own extraction. The worst sinks are now SRAM clock pins, where the estimate is
late by up to 10.5%; they sit 1.2 ns below the latest sink and bind nothing.
