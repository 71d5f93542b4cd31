power-1: power breakdown and flow estimate of release 1.0
=========================================================

Release 1.0 uses 91.27 mW at the workload in sign-off (whole ``+test=workload`` run, functional mode,
typical corner). The breakdown of sign-off's per-instance table and the flow's own estimate on the tree
and final databases of the release 1.0 layout (run signoff-10, commit 2e01922) are recorded here, so that
later changes can be judged against them.

Breakdown of sign-off's table
-----------------------------

``make power-breakdown POWER_TABLE=<signoff-10>/signoff/fde/power/instances.tsv
POWER_BREAKDOWN_DATABASE=build/final/fde.odb`` takes the clock tree from the final database's clock
nets (1,600 buffers, inverters and dummy loads, 3 clock gates).

============  =======  ===========  ============  ==========  ========  =====
kind          cells    internal mW  switching mW  leakage mW  total mW  %
============  =======  ===========  ============  ==========  ========  =====
registers       7,383        33.25          2.06       0.005     35.31   38.7
clock tree      1,600        18.45         10.17       0.002     28.63   31.4
clock gates         3         0.01          0.01       0.000      0.01    0.0
logic          68,578         4.14          7.41       0.008     11.56   12.7
data buffers   10,592         1.44          3.65       0.002      5.09    5.6
SRAMs               9        10.62          0.03       0.002     10.65   11.7
fill/decap    146,488        -0.00          0.00       0.018      0.02    0.0
total         234,653        67.91         23.32       0.037     91.27  100.0
============  =======  ===========  ============  ==========  ========  =====

The clock tree of 28.63 mW, with the gates' 0.01 mW, matches sign-off's own ``clock_power_mw`` of
28.64. Without a database the tree is found from the names that flow/cts.tcl and the tree builder give
(clkbuf, clkload, clock_trunk, delaybuf, the branch, macro and split buffers). That misses the four
buffers that wire repair put on the macro branches (wire*, max_length*, 0.19 mW), so it gives 28.44 mW
for the tree and 5.28 mW for the data buffers. The earlier figure of 28.3 mW left the three branch and
nine macro clock buffers (0.17 mW) among the data buffers as well.

Registers by unit agree with the earlier count: u_fft 22.01 mW (3,041), u_feed 3.64 (760), u_tail 2.56
(1,451), u_input 2.18 (551), u_output 1.21 (300), u_weight 0.89 (650), u_status_sync 0.71 (167),
u_writeback 0.55 (91), u_sequencer 0.49 (115), u_config_sync 0.42 (102), u_tap_input 0.40 (86) and
u_regfile 0.20 (57). Logic cells carry generated names, so they are counted in top.

A table with a line of four fields stops the script with ``BREAKDOWN FAIL: ... line 1001: 4 fields,
expected 6`` and exit status 1. A missing file, a wrong header, a field that is not a finite number
and a total that is not the sum of its parts stop it the same way.

Flow estimate
-------------

``make power-cts`` and ``make power-route`` run flow/power/run.sh. It writes the stage's netlist, runs
the testbench's workload case on it in Verilator with cell models made from the typical Liberty, and
reads the SAIF of every pin into OpenROAD at the typical corner. The tree stage is estimated from
placement with the fitted layer RC scaled to nominal, and a routed database is extracted at nominal.
The netlist passed the testbench (``BENCH PASS``, block_cycles 3736) at both stages.

The six-user window runs from 281,809.22 ns to 481,796.42 ns. Output block 6 (first chip of user 0
at 281,809.22 ns) is the first block that carries all six users, and blocks 6 to 12 all do. The
window ends at the first chip of block 12, so it spans six whole block periods of 3,840 cycles and
counts each job of the schedule six times. flow/power/window.py checks this on every run. A window
that starts one block early fails it with exit status 1.

========================  ==========  ========  ===========  ========  ==========
figure (mW)               sign-off    routed    tree stage   routed    tree stage
                          whole run   whole     whole        6 users   6 users
========================  ==========  ========  ===========  ========  ==========
total                     91.27       90.87     90.31        103.74    102.97
registers                 35.31       35.26     35.33        39.18     39.26
clock tree                28.63       28.63     28.84        30.42     30.64
logic                     11.56       11.54     11.61        14.48     14.58
data buffers              5.09        4.79      3.88         6.24      5.09
SRAMs                     10.65       10.62     10.62        13.39     13.39
========================  ==========  ========  ===========  ========  ==========

Over the whole run the routed estimate is 0.44% below sign-off, the clock tree is equal to it and
the registers are 0.14% below. Instance by instance the two tables differ most in the buffers of
sizes 4 to 16 (0.30 mW less in all, 0.17 mW of it switching and 0.14 mW internal), so the long nets
around them carry less capacitance or resistance in the flow's extraction than in sign-off's. That was
not traced further. The tree
stage is 1.05% below sign-off: its tree is 0.7% above and its registers agree, but it holds 1,024
fewer data buffers than the final layout, since routing repair adds them later.

At six users the block uses about 14% more than over the whole run (103.74 mW routed, 102.97 mW at the
tree stage), most of it in registers, logic and SRAMs, so a saving that depends on idle cycles is worth
less there.

Run times
---------

On four cores, the tree stage's netlist took about 6 minutes to build in Verilator, and the traced
whole run took about 6 minutes. The six-user run, traced only inside its window, took 3 minutes.
Extraction and the power report took under a minute. The first build, with every source at -O1, took 36
minutes, and flop outputs delayed by 100 ps made the whole run take 18 minutes.

Open points
-----------

- A pin that is high when the six-user window opens counts one toggle too many, at most 1 in the
  23,040 cycles of the window.
- The estimate simulates without glitches, as sign-off does, so glitch power in the logic is absent
  from both.
- The cause of the 0.30 mW gap in the buffers was not found.
- The routed whole run was simulated with cell models whose flop outputs were delayed by 100 ps, the
  other three runs without the delay. Both passed the testbench, but the two models were not compared
  on one database.
- flow/power/run.sh was not run from end to end. Its steps were run one at a time with the same
  commands, and its six-user SAIF correction was added after the tree-stage runs.
