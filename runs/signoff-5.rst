signoff-5: the closure run, make signoff from a clean checkout
=============================================================

``make signoff`` ran once at commit e94c6d3 in a fresh clone with an empty ``HOME`` and an empty ``build/``,
from synthesis to the verdict without a restart, in 148 minutes (18:06 to 20:34 on 15 cores). It built
the layout with every change of the closure work: Metal5 straps over the core, the 3:2 die, decap cells,
the clock wire RC at the tree stage, the new stage margins, the kit's Liberty at sign-off, and the views.
The tool's last lines were:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 243 s
           fail hold/shift/fast_1p32V_m40C: -0.027411 ns (at least 0), scan_en to u_status_sync.holding[14]/SCE;
           1 of 22747 endpoints miss, by 0.02741 ns in all
   PASS  drc          3 of 3 items passed, 3375 s
   figures: bench_block_cycles=3736 synth_cells=1.4005e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2669e+06 wire_length_um=3.4687e+06 power_mw=91.227 period_ns=8.68 setup_slack_ns=0.000845
   hold_slack_ns=-0.027411 timed_endpoints=39741 exceptions=23 excepted_endpoints=16794 max_delays_ns=71.7
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: bench, coverage, mutants, gate simulation, equivalence, structure, crossings,
placement, macros, grid, routing, antenna, power, IR drop, DRC (kit deck, no waiver) and LVS. The one miss
is a shift-mode hold path at the fast corner from scan_en. The shift-mode hold ECO stage had read this
endpoint at +0.007 ns with both corners in one session, where the port delay that counts from the mean
clock arrival took the slow corner's arrival. Run eco-2 burns it down on this layout.

Flow
----

========  ==========  =========  ============  ===================================================
Stage     WNS (ns)    Hold (ns)  Area (µm²)    Note
========  ==========  =========  ============  ===================================================
place     +0.21       (ideal)    1,967,356     margin 0.75 ns not reached
scan      +0.21       (ideal)    ..            margin 0.70 ns not reached
cts       +0.29       +0.03      2,034,586     72 hold buffers, insertion check PASS (2.140 ns)
groute    +0.03       +0.03      2,053,885     no overflow, 73 diodes
droute    ..          ..         ..            27,838 decap cells (1.06 nF), 0 DRC, 0 antenna
postroute +0.001      +0.007     ..            no endpoint below zero, so no ECO round
eco       ..          +0.007     ..            shift hold read at both corners, no miss, route kept
final     +0.00       +0.01      2,053,891     fill and GDS
sign-off  +0.0008     -0.027     1,266,932     cell area without fill and decap, 88,120 cells
========  ==========  =========  ============  ===================================================

The flow's final setup figure and sign-off's now agree to within 0.001 ns, since both time the cells with the
kit's Liberty (run timing-1). Setup closed with almost nothing to spare: the post-route stage repairs only
when an endpoint is below zero, and the routed layout had none.

Project checks
--------------

==================================  ============================================  =========
Check                               Figure                                        Result
==================================  ============================================  =========
floorplan and scan check            floorplan, stitched and final databases       PASS
scan shift simulation               7 chains of 1,030 or 1,031 on clk, 171 on      PASS
                                    hclk; both planted faults caught
four-state check                    no unknown control output; planted fault      PASS
                                    caught
unit benches                        transform, tail, weight, engine, interfaces   PASS
insertion delay, routed             clk 1.000 to 2.194 ns slow, 0.429 to          PASS
                                    0.999 ns fast (cap 2.7 ns)
clock estimate against extraction   slow: median 1.0%, latest sink -2.5%;         FAIL
                                    fast: median 5.3%, latest sink -8.2%
layer RC correlation                median 2.20%, 1,000 of 1,000 within 8%        PASS
stage margins                       losses 0.33, 0.30, 0.40, 0.12 ns against      PASS
                                    0.75, 0.70, 0.65, 0.30 ns
hand-off views read back            1,082 items, within 1 ps of flat timing       PASS
==================================  ============================================  =========

The clock estimate check fails at the fast corner, where the tree stage's estimate is 5.3% early at the
median sink against the 5% limit (0.851 ns mean estimated, 0.902 ns extracted). At the slow corner, where
the 2.7 ns cap binds and the tree check stops the flow, the estimate is within 1.0% at the median and 2.5%
at the latest sink. The clock wire RC leaves out via resistance, which weighs more against the faster
cells of the fast corner. This is the first attempt at the fast corner, and it stands as a miss.

Clock skew and insertion delay
------------------------------

From flow/checks/clock_skew.tcl on the final layout, one corner to a session, with the sign-off SPEFs.
The spread is the range of clock arrival over the register clock pins. Setup and hold skew are
report_clock_skew's figures, which include uncertainty and pessimism removal.

======  ======  =====  ======  ======  ======  ======  ======  ======
Corner  Clock   Sinks  Min     Mean    Max     Spread  Setup   Hold
======  ======  =====  ======  ======  ======  ======  ======  ======
slow    clk     7224   1.000   2.028   2.195   0.354   1.507   -1.375
slow    hclk    171    0.602   0.612   0.620   0.019   0.332   -0.219
fast    clk     7224   0.429   0.902   0.999   0.191   0.846   -0.663
fast    hclk    171    0.252   0.259   0.264   0.012   0.296   -0.129
======  ======  =====  ======  ======  ======  ======  ======  ======

Sign-off gives a register-to-register skew of 0.343 ns and a port skew of 0.179 ns (slow corner).

Figures before and after the closure changes
--------------------------------------------

=====================================  ===================  ===================
Figure                                 signoff-3 / -4       signoff-5
=====================================  ===================  ===================
die                                    2,316.48 × 1,553.58  2,319.36 × 1,546.02
die area (goal at most 3,600,000 µm²)  3,598,840 µm²        3,585,777 µm²
core Metal5 straps                     none                 1.0 µm at 75.6 µm
Metal5 routing resource (groute)       746,987              714,253
static IR drop                         0.16%                0.154% (1.85 mV)
decap                                  none                 27,838 cells, 1.06 nF
tree estimate, latest sink, slow       2.90 ns (+33%)       2.140 ns (-2.5%)
flow final setup against sign-off      -0.28 ns             -0.000 ns
setup slack, func, slow                +0.448 ns            +0.0008 ns
hold slack, func, fast                 +0.080 ns            +0.0065 ns
hold slack, shift, fast                +0.080 ns            -0.027 ns
power at the workload                  90.3 mW              91.2 mW
cells placed (no fill, decap or tap)   89,416               88,120
=====================================  ===================  ===================

The setup and hold slacks of signoff-4 were read with the ORFS platform's cell Liberty, 3.5% faster than
the kit's, which sign-off now reads (run timing-1).

Not run
-------

The density rules of the kit's deck were not checked by sign-off (its note). The antenna rule was judged
with the LEF's rules only; the stricter antenna deck was not run. No dynamic IR analysis was run, so the
decap density rests on the assumption stated in the plan.
