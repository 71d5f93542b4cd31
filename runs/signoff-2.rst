signoff-2: sign-off after post-route repair
===========================================

The second whole ``signoff run signoff/fde.toml --record`` read the database of final-1 (post-route
repair postroute-2, fill and views), RTL commit a175c8d and the ``[[retimed]]`` list that signoff-1 called
for. Every check passed but two:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_spectrum0.u_macro/B_DOUT[2] 91.4 fF (at most 64), u_weight.g_memory[0].u_weights.u_macro/A_DOUT[35] 85.83 fF (at most 64)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.147 ns (at least 0), u_feed.capture_stage[4]/Q to u_feed.u_combiner.partial_re[109]/D; 4 of 15371 endpoints miss, by 0.2425 ns in all
   PASS  lvs          12 of 12 items passed, 792 s
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  drc          3 of 3 items passed, 3039 s
   SIGNOFF FAIL fde (not signed off): 27 passed; failed: slack, electrical

The post-route repair took the setup miss from -0.617 ns at 7 endpoints to -0.147 ns at 4, and cleared
the shift-mode hold miss. The flow's own timing of the same database read -0.01 ns, because it extracts
with 2 ohm a via and nominal capacitance (runs/rc-1.rst), so the repair stopped short. The capacitance
misses are the nets from the weights and spectrum macros to capture registers placed up to 1 mm away;
the repair did not size or buffer them.

Both misses stand in signoff/pending. The next run should repair on sign-off's extraction settings,
add repair_design to the post-route stage, and place the capture registers next to the macro pins.
The run wrote runs/signoff.csv. DRC density was not checked by the deck.
