Run signoff-22: release 1.4, signoff run --release
===================================================

``signoff run signoff/fde_eco2.toml --release`` on the layout of run signoff-21, in the same clone at
24f82b7, with runs/signoff.csv as signoff-21's ``--record`` wrote it. It took 23 minutes.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  lvs          12 of 12 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  rtl          7 of 7 items passed, 1366 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fde_eco2: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: signoff/pending is empty at 24f82b7. The record check compared the run's figures with
those that signoff-21 wrote, and each lay within its bound. The figures are signoff-21's.
