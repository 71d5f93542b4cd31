power-2: tree-stage estimates of the sized tree and the bank gates
===================================================================

``make power-cts`` ran on two tree-stage databases, at 4 threads (about 7 and 11 minutes):

- cts-2c, the tree sized to its loads (commit 26bb4b1) on release 1.0's stitched netlist, with
  ``POWER_OUT=build/power-cts2c``;
- cts-3e, the committed bank-gate trees (commit 6e98c08) on the gated RTL's stitched netlist, run beside
  the release run on the database of runs place-6b and cts-3, with ``POWER_OUT=build/power-cts3e``.

Both runs passed the bench on the netlist (``BENCH PASS``) and the window check. Release 1.0's tree
stage gave 90.31 mW over the whole run and 102.97 mW over the six-user window (run power-1).

cts-2c, whole run (76.39 mW)
----------------------------

============  ======  ===========  ============  ==========  ========  =====
kind          cells   internal mW  switching mW  leakage mW  total mW  %
============  ======  ===========  ============  ==========  ========  =====
registers      7,383        32.98          2.13       0.005     35.11   46.0
clock tree     1,277         7.25          7.92       0.001     15.16   19.9
clock gates        3         0.01          0.01       0.000      0.01    0.0
logic         68,578         4.13          7.47       0.008     11.61   15.2
data buffers   9,569         0.82          3.05       0.002      3.87    5.1
SRAMs              9        10.62          0.00       0.002     10.62   13.9
fill/decap         0         0.00          0.00       0.000      0.00    0.0
total         86,819        55.80         20.56       0.017     76.39  100.0
============  ======  ===========  ============  ==========  ========  =====

cts-2c, six-user window (88.14 mW)
----------------------------------

============  ======  ===========  ============  ==========  ========  =====
kind          cells   internal mW  switching mW  leakage mW  total mW  %
============  ======  ===========  ============  ==========  ========  =====
registers      7,383        36.42          2.60       0.005     39.02   44.3
clock tree     1,277         7.64          8.42       0.001     16.07   18.2
clock gates        3         0.01          0.01       0.000      0.01    0.0
logic         68,578         5.21          9.35       0.008     14.57   16.5
data buffers   9,569         1.06          4.01       0.002      5.07    5.8
SRAMs              9        13.39          0.00       0.002     13.39   15.2
fill/decap         0         0.00          0.00       0.000      0.00    0.0
total         86,819        63.74         24.39       0.017     88.14  100.0
============  ======  ===========  ============  ==========  ========  =====

cts-3e, whole run (69.08 mW)
----------------------------

============  ======  ===========  ============  ==========  ========  =====
kind          cells   internal mW  switching mW  leakage mW  total mW  %
============  ======  ===========  ============  ==========  ========  =====
registers      7,383        28.50          2.13       0.005     30.63   44.3
clock tree     1,298         5.89          6.55       0.001     12.44   18.0
clock gates       14         0.03          0.01       0.000      0.03    0.0
logic         68,116         4.03          7.21       0.008     11.25   16.3
data buffers  11,156         0.98          3.12       0.002      4.10    5.9
SRAMs              9        10.62          0.00       0.002     10.62   15.4
fill/decap         0         0.00          0.00       0.000      0.00    0.0
total         87,976        50.05         19.01       0.017     69.08  100.0
============  ======  ===========  ============  ==========  ========  =====

cts-3e, six-user window (80.97 mW)
----------------------------------

============  ======  ===========  ============  ==========  ========  =====
kind          cells   internal mW  switching mW  leakage mW  total mW  %
============  ======  ===========  ============  ==========  ========  =====
registers      7,383        32.00          2.59       0.005     34.60   42.7
clock tree     1,298         6.31          7.08       0.001     13.39   16.5
clock gates       14         0.03          0.01       0.000      0.04    0.0
logic         68,116         5.10          9.04       0.008     14.15   17.5
data buffers  11,156         1.29          4.12       0.002      5.40    6.7
SRAMs              9        13.39          0.00       0.002     13.39   16.5
fill/decap         0         0.00          0.00       0.000      0.00    0.0
total         87,976        58.12         22.83       0.017     80.97  100.0
============  ======  ===========  ============  ==========  ========  =====

The sized tree takes 13.7 mW off the tree (28.84 to 15.16 mW) and 0.2 mW off the registers, whose clock
pins now see a median of 54 ps of slew instead of 25 ps. The bank gates take 4.5 mW off the registers
(35.11 to 30.63 mW) and 2.7 mW off the tree (15.16 to 12.44 mW), since the leaf buffers behind a closed
gate stop too. In the gated units the registers fell from 2.18 to 0.28 mW (u_input), 1.21 to 0.21 mW
(u_output), 0.71 to 0.31 mW (u_status_sync), 0.42 to 0.05 mW (u_config_sync), 0.48 to 0.13 mW
(u_sequencer), 0.39 to 0.17 mW (u_tap_input) and 0.20 to 0.04 mW (u_regfile). The whole-run estimate of
69.08 mW leaves 6.9 mW under the 76.0 mW goal, against the 1.1% that the tree stage lay below sign-off on
release 1.0. The data buffers rise by 0.2 mW, since the gated RTL's netlist differs and repair added
more buffers at this stage.
