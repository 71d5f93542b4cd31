signoff-15: release 1.1, signoff run --release on signoff-14's layout
======================================================================

``signoff run signoff/fde.toml --release --out build/signoff/release`` ran in the clone of signoff-14
(commit 2c00ac6, with that run's runs/signoff.csv), with an empty ``HOME``, on the layout that
``make signoff`` had just built, in 15.6 minutes. Nothing was open (signoff/pending empty). The tool's
lines, notes left out:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  bench        13 of 13 items passed, 117 s
   PASS  crossings    10 of 10 items passed, 119 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        39 of 39 items passed, 157 s
   PASS  corners      12 of 12 items passed, 158 s
   PASS  constrained  19 of 19 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 292 s
   PASS  exceptions   3 of 3 items passed, 292 s
   PASS  sdc          21 of 21 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  macros       15 of 15 items passed, 395 s
   PASS  gatesim      18 of 18 items passed, 492 s
   PASS  routing      6 of 6 items passed, 550 s
   PASS  power        4 of 4 items passed, 591 s
   PASS  lvs          12 of 12 items passed, 631 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 928 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=3736 synth_cells=1.3915e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2457e+06 wire_length_um=3.5527e+06 power_mw=70.492 period_ns=8.68 setup_slack_ns=0.073231
   hold_slack_ns=0.050041 ...
   SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's main figures with the row that signoff-14 wrote to runs/signoff.csv
(16 of 16 within 2%). The figures equal signoff-14's. As at release 1.0, the release run leaves out the
kit's extra DRC rules ("the kit's extra rules were not run: this is a release of over 10,000 cells"),
which signoff-14 ran and passed on the same GDS; DRC took 748 s here against 2,686 s there. Its notes on
density (not checked), DRC and LVS (the three SRAM macros as black boxes) and the mutant survivors are
those of signoff-14.
