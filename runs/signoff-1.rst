signoff-1: first complete sign-off run
======================================

The first whole ``signoff run signoff/fde.toml`` read the final database of final-0 (fill and views of
droute-1, before any post-route repair) and RTL commit a175c8d. It reached a verdict with four checks
failing:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_weight.g_memory[0].u_weights.u_macro/A_DOUT[35] 85.82 fF (at most 64)
   FAIL  slack        37 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.61664 ns (at least 0), u_feed.capture_stage[4]/Q to u_feed.u_combiner.partial_re[110]/D; 7 of 15371 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.004873 ns (at least 0), scan_in[0] to u_core_reset.u_sync.stage1/SCD; 1 of 22747 endpoints miss
   FAIL  rtl          4 of 6 items passed
           fail registers: 160 of 7252 registers' next states differ from the RTL: u_fft.g_stage[3].u_stage.u_delay.g_flops.line[1][0] ...
   ERROR record       runs/signoff.csv has no row for fde
   PASS  drc          3 of 3 items passed, 2876 s
   PASS  lvs          12 of 12 items passed

Every other check passed, DRC and LVS among them.

The rtl failure came from names, not function: synthesis turns the 8- and 16-word flop delay lines of
transform stages 3 and 4 into wide shift vectors under other bit names, and recodes the tap input's slot
register. equiv and gatesim passed on the same netlist. These registers are now listed under
``[[retimed]]``, and the rtl check passes (278 of 24,634 compare points then rest on random cycles).

The flow's own final report read -0.45 ns where sign-off read -0.62 ns, because the flow extracts with
2 ohm a via and nominal capacitance while sign-off takes the LEF's 20 ohm and 1.12 times the capacitance
(runs/rc-1.rst). The post-route repair (postroute-2) then took the flow's figure to -0.01 ns, and
signoff-2 measures the result.

==========================  ==============  ==============
Figure                      signoff-1       signoff-2
==========================  ==============  ==============
Setup WNS, func, slow       -0.617 ns       -0.147 ns
Setup endpoints missing     7               4
Hold WNS, worst mode        -0.005 ns       met
Capacitance pins over       12              11
rtl                         fail            pass
==========================  ==============  ==============
