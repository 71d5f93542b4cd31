Run signoff-20: release 1.3, signoff run --release
===================================================

``signoff run signoff/fde_eco1.toml --release`` on the layout of run signoff-19, in the same clone at
1c50e56, with runs/signoff.csv as signoff-19's ``--record`` wrote it. It took 14 minutes.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 215 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  rtl          7 of 7 items passed, 831 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fde_eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: signoff/pending is empty at 1c50e56. The record check compared the run's 16 figures
with those that signoff-19 wrote, and each lay within its bound. The figures are signoff-19's.
