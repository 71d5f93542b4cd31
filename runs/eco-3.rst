eco-3: the shift-mode hold ECO with its SDC read after extraction
=================================================================

Run signoff-6 read the layout of eco-2 and found the scan_en path met, but one new hold miss at the fast
corner in both modes:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.000512 ns (at least 0), tap_i[2] to u_tap_input.u_taps.u_macro/A_DIN[18];
   1 of 15356 endpoints miss, by 0.000512 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.000512 ns (at least 0), tap_i[2] to u_tap_input.u_taps.u_macro/A_DIN[18];
   1 of 22747 endpoints miss, by 0.000512 ns in all

The ECO reroutes every signal net, which moved this input-port path from +0.0065 ns to -0.0005 ns, and the
ECO had not seen it because it read input-port hold about 0.025 ns above sign-off. The shift SDC sets each
port delay from a register that it picks, when it is read, nearest the mean clock arrival. flow/eco.tcl
read the SDC before extraction, so the register was picked on the placement estimate. The ECO now reads the
SDC again once the extracted parasitics are in, as sign-off does (commit 39859d7).

The ECO ran again from signoff-5's post-route database, in a clone at that commit:

.. code-block:: text

   extracted parasitics of shift read at fast
   shift hold before the ECO: -0.027 ns, 1 endpoints
   [INFO RSZ-0046] Found 92 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   shift hold after the ECO: 0.042 ns, 0 endpoints

The ECO now reads the scan_en path at -0.027 ns, exactly as sign-off read it on signoff-5. With the 0.05 ns
margin 92 endpoints were repaired with 88 delay cells, and the worst ended at +0.042 ns. The flow's
functional timing of the final layout reads setup +0.01 ns and hold +0.04 ns.

The whole ``signoff run --record`` on this layout (run signoff-7) met every hold and setup item, and
found the ECO's delay cells had slowed one SRAM input beyond its slew limit:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 248 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tap_input.u_taps.u_macro/A_DIN[20] 0.649 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_tap_input.u_taps.u_macro/A_DIN[20] 0.649 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed, 252 s
   PASS  drc          3 of 3 items passed, 3084 s
   figures: bench_block_cycles=3736 synth_cells=1.4005e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2684e+06 wire_length_um=3.4696e+06 power_mw=91.271 period_ns=8.68 setup_slack_ns=0.006503
   hold_slack_ns=0.042226 timed_endpoints=39741 exceptions=23 excepted_endpoints=16794 max_delays_ns=71.7
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The ECO inserts delay cells for hold and does not repair slew after them, and a delay cell in front of the
SRAM's data input drives it at 0.649 ns at the slow corner, over the pin's 0.595 ns limit. The fix, a slew
repair after the hold repair with delay cells kept off the SRAM input pins' last stage, has not been tried.

==========================  ============  ============  ============
Figure                      signoff-5     signoff-6     signoff-7
==========================  ============  ============  ============
setup, func, slow           +0.0008 ns    +0.050 ns     +0.0065 ns
hold, worst                 -0.027 ns     -0.0005 ns    +0.042 ns
slew, SRAM input, slow      met           met           0.649 ns (limit 0.595)
==========================  ============  ============  ============

On this layout the floorplan and scan check and the routed insertion-delay check passed (clk 1.003 to
2.200 ns slow, 0.431 to 1.001 ns fast), and the views' read-back check passed. The other project checks
were not run on it.

