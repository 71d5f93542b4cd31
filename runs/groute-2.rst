groute-2: judged before detailed routing
========================================

This global route ran on the kept tree of cts-1 (scan-5, all macro taps at the core centre). It
routed on Metal2 to Metal5 without overflow at the first attempt, and the incremental reroutes after
repair and antenna repair added none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          237647        115997           48.81%             0 /  0 /  0
   Metal3          435695        208511           47.86%             0 /  0 /  0
   Metal4          579912         66266           11.43%             0 /  0 /  0
   Metal5          746987        100080           13.40%             0 /  0 /  0

The congestion map (groute-2-congestion.png, counted from the route guides against the tracks left
after adjustment) is busiest at the west pin edge of u_spectrum0 and along the top row of logic
under the weights macros, with 22 of 68,908 tiles above 80% of all signal tracks. The layout picture
is groute-2.png.

Setup read -1.27 ns (TNS -220 ns) on the routed parasitics before repair, against 0.10 ns on
placement estimates after the tree. The 500 um wire limit buffered 659 long wires (992 buffers),
which took the worst slack to -0.85 ns, and setup repair then inserted 650 buffers and resized
429 cells:

.. code-block:: text

       0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -0.845 | -90.0 | -205.0 | 731 | u_weight.u_divider.remainder\[19\]/D
    final | 10 | 389 | 560 | 0 | 417 | +0.3% | -0.534 | -16.4 |   -4.3 |  13 | u_weight.product\[32\]/D
   worst slack max -0.53
   worst slack min 0.03
   tns max -8.03

All of the worst paths are logic, not wire. The worst runs from u_weight.post_word[0] to
u_weight.product[32] through 58 cells in one cycle, with the capture register clocked 0.22 ns
earlier than the launch register. The next ones are the tail lane multiplier
(u_tail.tap_sum[1] to u_tail.g_lane[0].u_lane.product_re[30], -0.32 ns) and the twiddle multiplier
before transform stage 4 (about -0.13 ns). The layer RC is still the platform's correlation, and on this
kit setup reads worse at global route than on the extracted layout, so the run went on to detailed
routing, where the extracted figure decides.

====================================  ============  ============
Figure                                groute-1      groute-2
====================================  ============  ============
Overflow                              0             0
Worst setup slack before repair       -1.42 ns      -1.27 ns
Worst setup slack after repair        -0.74 ns      -0.53 ns
Total negative slack after repair     -14.27 ns     -8.03 ns
Worst hold slack (fast corner)        0.01 ns       0.03 ns
Antenna violations after repair       0             0
Design area                           2,032,707     2,051,024
====================================  ============  ============

Hold, slew, capacitance and fanout were clean after repair. The weight unit's product path needs
another pipeline stage in the RTL, since neither repair nor placement will recover 0.5 ns of cell
delay there.
