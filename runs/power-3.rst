power-3: sign-off's power check on the routed layout of signoff-12
===================================================================

``signoff run signoff/fde.toml --only power,goals -D stage=droute`` ran in a clone at commit ba909df,
with build/droute/fde.odb and build/synth/ copied from the build of run signoff-12 (commit f3d51b1), at
11:33 to 11:40. This is the detailed-routed layout with decap, before the post-route repair, the hold
ECO and fill, so it is not the release layout; the two ECO stages after it add a few hundred cells. The
tool's lines:

.. code-block:: text

   PASS  power        4 of 4 items passed, 204 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 567226 ns of the run's 567226
   figures: power_mw=70.14

The power_mw goal item passed (``70.14 (at most 76)``). The goals check as a whole reported errors for
the two other goals, bench_block_cycles and die_area_um2, which this partial run did not measure. Other
figures: clock_power_mw 12.35, sequential 30.61, combinational 16.53, macro 10.65 and leakage 0.035 mW.

Sign-off's table broken down with ``flow/power/breakdown.py`` (clock tree from the routed database's
clock nets), against release 1.0 (run power-1, 91.27 mW):

============  =======  ===========  ============  ==========  ========  =====
kind          cells    internal mW  switching mW  leakage mW  total mW  %
============  =======  ===========  ============  ==========  ========  =====
registers       7,383        28.55          2.05       0.005     30.61   43.6
clock tree      1,298         5.89          6.43       0.001     12.32   17.6
clock gates        14         0.03          0.01       0.000      0.03    0.0
logic          68,116         4.04          7.16       0.008     11.21   16.0
data buffers   12,158         1.56          3.74       0.002      5.31    7.6
SRAMs               9        10.62          0.02       0.002     10.65   15.2
fill/decap     28,125        -0.00          0.00       0.018      0.02    0.0
total         117,103        50.69         19.42       0.035     70.14  100.0
============  =======  ===========  ============  ==========  ========  =====

Release 1.0: registers 35.31, clock tree 28.63, clock gates 0.01, logic 11.56, data buffers 5.09 and
SRAMs 10.65 mW. The tree sized to its loads and the bank gates take 21.1 mW off the block, 16.3 mW of it
in the tree and 4.7 mW in the registers. The tree-stage estimate of this run (69.07 mW, run signoff-12)
lay 1.5% below this figure. By unit:

=============  =============  =============  ===========  ==============  =============  ========  =====
unit           registers      clock tree     clock gates  logic           data buffers   SRAMs     total
=============  =============  =============  ===========  ==============  =============  ========  =====
u_fft          21.92 (3,041)                    0.01 (1)    0.00 (3,151)                 7.00 (1)  28.92
u_feed            3.62 (760)                                  0.00 (714)                            3.62
u_tail          2.52 (1,451)                    0.00 (1)    0.00 (1,512)                 0.12 (1)   2.64
u_weight          0.88 (650)                    0.00 (1)      0.00 (902)                 0.63 (2)   1.52
u_writeback        0.44 (91)                    0.00 (1)       0.00 (69)                            0.44
u_status_sync     0.32 (167)                    0.00 (2)       0.00 (59)                            0.32
u_input           0.28 (551)                    0.00 (2)      0.00 (724)                 1.26 (2)   1.55
u_output          0.21 (300)                    0.00 (1)      0.00 (288)                            0.21
u_tap_input        0.17 (86)                    0.00 (1)      0.00 (159)                 0.88 (1)   1.05
u_sequencer       0.13 (115)                    0.00 (1)                                            0.13
u_config_sync     0.05 (102)                    0.00 (2)       0.00 (52)                            0.05
u_regfile          0.04 (57)                    0.00 (1)        0.00 (7)                            0.05
u_core_reset        0.01 (2)                                    0.00 (1)                            0.01
u_bus_reset         0.01 (2)                                    0.00 (1)                            0.01
u_spectrum0                                                   0.00 (254)                 0.38 (1)   0.38
u_spectrum1                                                   0.00 (254)                 0.38 (1)   0.38
top                 0.02 (8)  12.32 (1,298)               11.21 (59,969)  5.31 (12,158)            28.87
=============  =============  =============  ===========  ==============  =============  ========  =====
