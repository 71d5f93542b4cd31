signoff-6: the whole signoff run on the layout of eco-2
=======================================================

The whole ``signoff run --record`` read the final layout of run eco-2 (commit 525fedf), which is signoff-5's
layout with 59 delay cells from the shift-mode hold ECO and every signal net routed again.

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 317 s
           fail hold/func/fast_1p32V_m40C: -0.000512 ns (at least 0), tap_i[2] to u_tap_input.u_taps.u_macro/A_DIN[18]; 1 of 15356 endpoints miss, by 0.000512 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.000512 ns (at least 0), tap_i[2] to u_tap_input.u_taps.u_macro/A_DIN[18]; 1 of 22747 endpoints miss, by 0.000512 ns in all
   PASS  drc          3 of 3 items passed, 3201 s
   figures: bench_block_cycles=3736 synth_cells=1.4005e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2679e+06 wire_length_um=3.4682e+06 power_mw=91.251 period_ns=8.68 setup_slack_ns=0.050018
   hold_slack_ns=-0.000512 timed_endpoints=39741 exceptions=23 excepted_endpoints=16794 max_delays_ns=71.7
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The scan_en path of signoff-5 is met. The new miss is an input-port path into an SRAM at the fast corner,
which the rerouting moved by 0.007 ns and which the ECO read about 0.025 ns too high (run eco-3 gives the
cause and the fix). Every other check passed, DRC and LVS included.

==========================  ============  ============
Figure                      signoff-5     signoff-6
==========================  ============  ============
setup, func, slow           +0.0008 ns    +0.050 ns
hold, func, fast            +0.0065 ns    -0.0005 ns
hold, shift, fast           -0.027 ns     -0.0005 ns
register skew of clk        0.343 ns      0.353 ns
IR drop                     0.154%        0.154%
power at the workload       91.2 mW       91.3 mW
cells placed                88,120        88,182
==========================  ============  ============

On this layout the floorplan and scan check, the routed insertion-delay check (PASS) and the skew report
were run by hand; clk spreads 0.996 to 2.206 ns at the slow corner and 0.428 to 1.007 ns at the fast
corner. The views and their read-back check passed (1,082 items). The other project checks were not run
on this layout.
