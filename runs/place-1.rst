place-1: scan enable left unbuffered
====================================

The first placement read the functional SDC as it stands, with scan_en held at 0 by case analysis.
repair_design treats a net under case analysis as a constant and left scan_en, which reaches the
enable of all 7,247 scan flops, as a single net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7248 terminals.

   max slew
   Pin                                    Limit    Slew   Slack
   scan_en                                 2.51   74.83  -72.33 (VIOLATED)
   u_input.fifo[1][26]/SCE                 2.51  113.30 -110.80 (VIOLATED)

The placement flow now takes scan_en out of case analysis right after it reads the functional SDC,
so repair buffers the net and the shift paths from each Q to the next SCD are timed with the
functional ones. Sign-off still reads the SDC unchanged, with scan_en held in the functional mode
and timed in the shift mode.

The functional timing of this run was close to closure at the slow corner with ideal clocks:
repair_timing took the worst slack from -0.687 ns (u_feed.u_combiner.partial_carry_im[13]) to
-0.011 ns (u_weight.product[29]). Hold was not repaired at this stage (-0.76 ns with ideal clocks).
Global routing for the congestion estimate found no overflow, with 30.6% of Metal2 and 37.8% of
Metal3 in use.

place-2 ran on slightly newer RTL, so its slack is not a pure before-and-after figure.

===============================  ==============  ==============
Figure                           place-1         place-2
===============================  ==============  ==============
Slew violations (scan_en tree)   7,249 pins      0
Other slew violations            1               1 (A_WEN of u_chip_buffer1, 0.65 against 0.60 ns)
Setup WNS after repair_timing    -0.011 ns       -0.014 ns
Setup WNS after legalization     -0.01 ns        -0.10 ns
Global route overflow            0               0
===============================  ==============  ==============
