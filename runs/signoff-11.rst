signoff-11: the release run, signoff run --release on the layout of signoff-10
==============================================================================

``signoff run signoff/fde.toml --release --out build/signoff/release`` ran on the build of the closure
run signoff-10 (commit 85ee042, in its clone, with runs/signoff.csv as that run's ``--record`` had
written it, the file committed in 61557c4), from 02:48 to 03:04, 16 minutes. The release bars leave
nothing open: signoff/pending is empty. The tool's last lines were:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 242 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  lvs          12 of 12 items passed, 757 s
   PASS  drc          3 of 3 items passed, 880 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=3736 synth_cells=1.4005e+05 die_area_um2=3.5858e+06 core_area_um2=3.5154e+06
   cell_area_um2=1.2687e+06 wire_length_um=3.4661e+06 power_mw=91.266 period_ns=8.68 setup_slack_ns=0.073433
   hold_slack_ns=0.048471 timed_endpoints=39740 exceptions=23 excepted_endpoints=16792 max_delays_ns=71.7
   SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of signoff-10 passed again, and record now compared the run's figures with runs/signoff.csv
(16 of 16 within 2%). At a release of over 10,000 cells the tool leaves the kit's extra DRC rules out;
signoff-10 ran them on the same GDS and passed. The figures equal signoff-10's.

The commits after 85ee042 change only runs/, doc/ and the README; the RTL, constraints, flow, sign-off
configuration and Makefile of release 1.0 are those of 85ee042.
