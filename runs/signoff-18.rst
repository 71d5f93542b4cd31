signoff-18: release 1.2, signoff run --release on signoff-17's layout
======================================================================

``signoff run signoff/fde.toml --release --out build/signoff/release -j 10`` ran in the clone of
signoff-17 (commit 198159d, with that run's runs/signoff.csv), with an empty ``HOME``, on the layout that
``make signoff`` had just built, in 16.0 minutes (01:15 to 01:31). Nothing was open (signoff/pending empty
at 198159d). The tool's lines, notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  bench        14 of 14 items passed, 136 s
   PASS  crossings    10 of 10 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  macros       15 of 15 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 398 s
   PASS  exceptions   3 of 3 items passed, 398 s
   PASS  sdc          21 of 21 items passed, 398 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  gatesim      20 of 20 items passed, 563 s
   PASS  power        4 of 4 items passed, 587 s
   PASS  lvs          12 of 12 items passed, 639 s
   PASS  ir           2 of 2 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  drc          3 of 3 items passed, 742 s
   PASS  rtl          7 of 7 items passed, 952 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=3736 synth_cells=1.3915e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.286e+06 wire_length_um=3.5612e+06 power_mw=72.869 period_ns=8.68 setup_slack_ns=0.17424
   hold_slack_ns=0.051819 timed_endpoints=40565 exceptions=23 excepted_endpoints=17334 max_delays_ns=71.7 ...
   SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's main figures with the row that signoff-17 wrote to runs/signoff.csv
(16 of 16 within 2%), and they equal signoff-17's: setup +0.1742 ns, hold +0.0518 ns, 72.87 mW. The bench
ran its ten runs, the freeze run among them (14 items), and the mutant check caught 27 of 30 mutants and
all 20 in control logic. The feed's tap capture loaded in every cycle (mutant 109 of the control draw) was
caught by the freeze run; the three survivors are those listed in tb/README.rst. As at releases 1.0 and 1.1, the release run leaves out the kit's extra DRC rules
("the kit's extra rules were not run: this is a release of over 10,000 cells"), which signoff-17 ran and
passed on the same GDS; DRC took 742 s here against 2,551 s there. Its notes on density (not checked) and
on DRC and LVS (the three SRAM macros as black boxes) are those of signoff-17.
