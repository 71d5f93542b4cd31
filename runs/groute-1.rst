groute-1: long wires after the tree
===================================

The first global route ran on the first clock tree of cts-1 (south macros tapped beside the clk
pin), with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and with setup
repair held to four passes. It routed without overflow, but the worst setup slack fell from -0.01 ns
after the tree to -1.42 ns on the routed parasitics:

.. code-block:: text

   Metal2          237647        115797           48.73%             0 /  0 /  0
   Metal3          435695        208181           47.78%             0 /  0 /  0
   worst slack max -1.42
   tns max -218.07

Repair brought it to -0.74 ns (TNS -14.3 ns). The worst path that remained ended in one stage that
drove a wire of about 900 um:

.. code-block:: text

     1    0.150    2.078    1.594   10.260 v _261572_/Y (sg13g2_nand3_1)
     1    0.007    0.330    0.452   10.712 ^ _261574_/Y (sg13g2_o21ai_1)
                                     -0.738   slack (VIOLATED)

repair_design leaves such a net alone, because its load is within the nand3_1's own limits, and
the four passes of repair_timing ended before they reached it. Four clock-side fanout violations
were also left (``clkbuf_0_hclk/X  8  32``, and three data nets of 9 to 12 loads).

Global routing now runs repair_design with a wire limit of 500 um and lets repair_timing run to its
end, and the tree splits clock nets above fanout 8. Antenna repair was clean in both runs: 100
violations took 49 jumpers and 139 diodes here. groute-2 has the figures of the rebuilt tree.
