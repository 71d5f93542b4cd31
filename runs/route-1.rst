route-1: detailed route and repair on extracted parasitics
==========================================================

Detailed routing of groute-2 ran with 8 threads and converged in four passes, 14 minutes in all.
The antenna check then found 9 nets, which took 9 diodes and a second routing round of 3 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16952.
   [INFO DRT-0199]   Number of violations = 4273.
   [INFO DRT-0199]   Number of violations = 3585.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:50:25, elapsed time = 00:14:42, memory = 4069.26 (MB), peak = 4515.88 (MB)
   [INFO ANT-0002] Found 9 net violations.

On the extracted layout (the platform's IHP_rcx_patterns.rules, read back through a SPEF) the
weight unit's product path, -0.53 ns at global route, met with 0.19 ns to spare. Four endpoints of
the combiner missed instead, all behind one weak driver on a long wire:

.. code-block:: text

     1    0.123    1.568    1.235    9.315 ^ _214453_/Y (sg13g2_nor2_1)
     2    0.073    0.124    0.521    9.836 ^ wire35197/X (sg13g2_buf_8)
                                     -0.450   slack (VIOLATED)

flow/postroute.tcl repairs setup (margin 0.05 ns) and hold (margin 0.03 ns) on the extracted
parasitics, legalizes and routes again. Five cells were sized up and 12 hold buffers inserted. The
first version unrouted only the nets whose pins had changed, but the router stopped as soon as it
read the remaining wires back, on its own off-grid patches at the macro pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.16, 129.99) end=(24.96, 130.62), layer Metal2 on net net34692

All 40 such nets end at SRAM pins. The script now removes the wires of every signal net and routes
again from the guides, which took 13 minutes and one more antenna round (3 diodes).

=================================  ==============  ==============
Figure (extracted)                 droute-1        postroute-2
=================================  ==============  ==============
Worst setup slack, slow            -0.45 ns        -0.01 ns
Total negative slack               -0.88 ns        -0.01 ns
Worst hold slack, fast             0.005 ns        0.02 ns
Router violations                  0               0
Antenna violations                 0               0
Wire length                        3,603,976 um    3,602,559 um
Design area                        2,051,073 um2   2,051,309 um2
=================================  ==============  ==============

The one endpoint left is u_feed.u_combiner.partial_re[109] at -0.011 ns. The clk insertion delay on
the final layout is 1.74 to 2.16 ns for the registers and 0.84 to 1.03 ns for the macros at the
slow corner (0.80 to 1.09 ns and 0.42 to 0.52 ns at the fast corner), so the SRAMs are clocked
1.0 ns ahead of the register mean there. The final layout passed the placement, macros, grid,
routing and antenna checks of sign-off:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  macros       15 of 15 items passed, 69 s
   PASS  routing      6 of 6 items passed, 228 s

Six SRAM read-data pins remain over their 0.06 pF Liberty limit, at 0.07 to 0.08 pF
(u_spectrum0.u_macro/B_DOUT[2] and [17], and four A_DOUT pins of u_weight.g_memory[0].u_weights),
because the post-route repair runs repair_timing only and their capture registers stand far from the
pin edge. Timing, electrical rules, DRC and LVS of sign-off were not run on this layout.
