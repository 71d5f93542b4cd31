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

The whole signoff run on this layout is run signoff-7.
