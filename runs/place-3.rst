place-3: rebuffer chains
========================

The worst path of place-2 ran from u_weight.post_word[1] to u_weight.product[31] and missed by
0.10 ns. Seven buffers that repair_timing had strung in series on a side branch of the multiplier
took 0.70 ns of it:

.. code-block:: text

     2    0.010    0.176    0.196    0.835 v _234202_/Y (sg13g2_nand3_1)
     1    0.005    0.045    0.172    1.006 v rebuffer39790/X (sg13g2_buf_1)
     1    0.004    0.036    0.108    1.114 v rebuffer39789/X (sg13g2_buf_1)
     ...
     1    0.003    0.032    0.099    1.637 v rebuffer39784/X (sg13g2_buf_1)
                                    -0.10   slack (VIOLATED)

Placement and scan stitching now remove every rebuffer that drives only another rebuffer, by name,
then legalize and run repair_timing again. In place-3 this took out 11 buffers, and setup closed at
the slow corner with ideal clocks.

==============================  ==============  ==============
Figure                          place-2         place-3
==============================  ==============  ==============
Rebuffers removed               0               11
Setup WNS after legalization    -0.10 ns        0.00 ns
Setup TNS                       -0.18 ns        0.00 ns
Global route overflow           0               0
Design area                     1,958,392 um2   1,958,312 um2
==============================  ==============  ==============

The three worst endpoints are now u_feed.weights_capture0[16] (0.00 ns), u_weight.product[31]
(0.00 ns) and u_weight.captured[0][16] (0.01 ns). Both capture registers sit about 1 mm from the
weights macro u_weight.g_memory[0].u_weights behind four wire buffers (about 1.0 ns) and a two-gate
select, after 6.78 ns from clock to read data. Hold, the fast corner and the clock tree were not part
of this run. The picture is place-3.png.

Global placement then became a stage of its own, so that CI can stop after it. Run again from the
saved global placement (place-4), legalization and repair ended at -0.10 ns (TNS -0.43 ns) on the
same netlist, with 6 rebuffers removed. The worst endpoints moved to the last transform stage:

.. code-block:: text

   Startpoint: u_fft.g_stage[6].u_stage.u_delay.g_sram.capture[1]
   Endpoint: u_fft.g_stage[6].u_stage.out_data[3]
                                     8.104   data arrival time
                                    -0.101   slack (VIOLATED)

That path holds three carry chains in series within one cycle: the butterfly sum, the rounding
add in the halving step, and the negation that conjugates inverse output. The first runs
through 16 ripple stages of o21ai and nand2, about 3.2 ns.
