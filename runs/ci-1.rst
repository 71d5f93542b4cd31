Run ci-1: time of make ci
=========================

Question: where does ``make ci`` spend its time since release 1.4 added the placed-database check, and
how near the requirements' aim of 20 minutes can it come with every check it runs holding the same
targets?

Each run was ``.ci/run`` in a fresh clone with an empty ``HOME`` and build folder, under ``env -i`` with
PATH, PDK_ROOT, PYTHON_EXE, HOME and CI=true, with a time stamp in seconds on every output line. Runs
ci-1a, ci-1b, ci-1c, ci-1e and ci-1f were pinned to eight of the machine's fifteen cores with ``taskset -c 0-7``,
and ci-1d ran on all fifteen. Every run passed (make exited 0).

=====  =======  ==========================================================  ======  =============
Run    Commit   make ci                                                     Cores   Time
=====  =======  ==========================================================  ======  =============
ci-1a  7bc8734  parts one after another                                     8       2,330 s (38.8 min)
ci-1b  4af3a37  parts side by side (make -j 8), side jobs under nice -n 10  8       1,384 s (23.1 min)
ci-1c  a5bfcd0  parts side by side, side jobs in the idle class             8       1,259 s (21.0 min)
ci-1d  a5bfcd0  the same                                                    15      1,219 s (20.3 min)
ci-1e  6093fba  the same (documents changed since a5bfcd0)                  8       1,323 s (22.0 min)
ci-1f  620d145  the same (comments and documents changed since 6093fba)     8       1,213 s (20.2 min)
=====  =======  ==========================================================  ======  =============

During ci-1a, from about 1,490 s to 2,195 s, a placement run of the new flow/place.tcl (below) ran on the
other seven cores, while ci-1a ran its function checks, release 1.4's bench and the power-up run.

Where the time goes
-------------------

Seconds from the start at which each stage of the chain ended. The placed-database check starts when
build/place/fde.odb is written.

=================================  =====  =====  =====  =====  =====  =====
Stage ends                         ci-1a  ci-1b  ci-1c  ci-1d  ci-1e  ci-1f
=================================  =====  =====  =====  =====  =====  =====
synthesis                          141    166    147    149    148    149
floorplan                          153    178    160    161    157    159
global placement                   638    842    688    668    753    685
placement (database written)       1,113  1,371  1,245  1,208  1,310  1,200
placement reports and picture      1,186  n/a    n/a    n/a    n/a    n/a
floorplan check of the placement   2,253  1,384  1,259  1,219  1,323  1,213
=================================  =====  =====  =====  =====  =====  =====

In ci-1a the chain alone took 1,113 s to the placed database, and the parts after it took 1,144 s: the
unit benches 123 s, sign-off's lock, design, bench, coverage and mutants 478 s, release 1.4's bench 213 s,
the power-up run 232 s (its bench built from scratch), the two floorplan checks 20 s and the early run
77 s. The landing run of ``.ci/run`` at 24f82b7, whose parts ran in the same order, kept about two cores
busy on average (user and system time 70.0 minutes over 31.1 minutes).

Global placement on eight cores (flow/global_place.tcl on ci-1b's floorplan, its CPU time sampled every
5 s, with sign-off's function checks running on the other seven cores) took 540 s with 23.2 minutes of
user and system time: about 3.4 cores busy in its Nesterov phases and 1.2 in its serial ones. The side
jobs therefore have room beside it. Under nice -n 10 (ci-1b) they still took enough of the cores to
stretch global placement from 485 s to 664 s. In the idle scheduling class (``chrt --idle 0``) it took
528 s in ci-1c, 507 s in ci-1d, 596 s in ci-1e and 526 s in ci-1f, and the side jobs were done by 626,
462, 649 and 621 s, before global placement ended.

Placement took 474 s to its database in ci-1a and 515 to 557 s in the later runs, with nothing beside it
after the first minutes; the same stage on the same input took 621 s on the other seven cores beside
ci-1a. The stage's repair made the same moves in every run, so the spread is the machine's.

Placement reports
-----------------

flow/place.tcl used to write the database and then time the design, report electrical rules and run a
congestion estimate (global route), about 64 s, before make drew the picture (9 s); the check waited for
all of it. The reports and the picture now come from flow/place_report.tcl on the saved database. On
ci-1a's global placement the new flow/place.tcl wrote a fde.odb and fde.def byte for byte equal to
ci-1a's, and flow/place_report.tcl wrote the same timing.rpt, endpoints.rpt and electrical.rpt and the
same congestion table (no overflow). The placed databases of ci-1a to ci-1f are equal byte for byte
(sha256 395ee6c9...). In ci-1e's clone ``make build/place/timing.rpt`` then ran flow/place_report.tcl and
the picture through the Makefile and wrote a timing.rpt equal to ci-1a's.

A failing part
--------------

In ci-1c's clone, ``START=/nonexistent/start.sv make ci CI_PARTS="ci-floorplan-check ci-powerup"`` ran
two parts side by side with the power-up run's start file missing: the power-up run ended in POWERUP FAIL,
the floorplan check still ran to CHECK PASS (--keep-going), and make ci exited 2.

Result
------

Every check that CI ran before still runs, on the same databases and sources. make ci takes 20.2 to
22.0 minutes on eight cores and 20.3 on fifteen, against the aim of 20 minutes. The chain from synthesis
to the placed database, which CI must build to check it, took 18.5 minutes with nothing beside it
(ci-1a) and 20.0 to 21.8 minutes with the other checks beside it (ci-1c to ci-1f), and sets the time.
Apart from moving the placement reports out of it, no change to the chain was tried, since its stages'
settings and thread count make the base layout that the ECO releases stand on.
