signoff-16: release 1.2 attempt, make signoff at de25684 (failed on parasitics)
================================================================================

``make signoff`` ran once at commit de25684 in a fresh clone with an empty ``HOME`` and ``build/``, from
synthesis to the verdict without a restart, in 164 minutes (20:19 to 23:03 on 15 cores, 8 threads a stage,
with a CI run beside it for 12 minutes). It carries the 134 spare clusters, the freeze run of the bench,
the branch-buffer moves of the gated trees, the hclk bank gates on the root buffer's net, and ECO rounds
that route again only the nets they change. The verdict was ``SIGNOFF FAIL``, on one check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 177 s
           fail slow_1p08V_125C: 6 of 90263 loaded nets have no or partial parasitics (unrouted or open?):
           u_spare_104_tielo_0_net, u_spare_089_tielo_0_net, u_spare_066_tielo_0_net,
           u_spare_059_tielo_0_net, u_spare_052_tielo_0_net and 1 more
   ...
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, routing, LVS and DRC among them, and so did every project check.

Cause
-----

The six nets are the first low tie of six clusters. Followed from the tie in sign-off's slow SPEF, each
leaves the xor2_1's inputs out of the tree that reaches its driver:

.. code-block:: text

   u_spare_104_tielo_0_net  ['u_spare_104_xor2_0/B']
   u_spare_089_tielo_0_net  ['u_spare_089_xor2_0/B', 'u_spare_089_xor2_0/A', 'u_spare_089_xnor2_0/A']
   u_spare_066_tielo_0_net  ['u_spare_066_xor2_0/B']
   u_spare_059_tielo_0_net  ['u_spare_059_xor2_0/B']
   u_spare_052_tielo_0_net  ['u_spare_052_xor2_0/B']
   u_spare_026_tielo_0_net  ['u_spare_026_xor2_0/B', 'u_spare_026_xor2_0/A', 'u_spare_026_xnor2_0/A']

In ``u_spare_104_tielo_0_net`` the resistor list ends B at a node (``*14130:75``) that no other resistor
touches. Both inputs of each xor2_1 were on that tie, and the router joined B to the net through A's pin
shape, which is metal of the cell and not a routed wire, so the extraction sees an island. LVS, which reads
the drawn metal, passed. No other cell with two inputs on one tie was joined so in this layout, but the
tie assignment allowed it for 13 cells of every cluster.

Fix
---

Commit 198159d deals each cell's inputs out over different ties, and ties high only the resets and the
single-input spares (inv_2, buf_4), so that no tie takes two pins of one cell. A cluster keeps 5 low ties
(37 inputs) and 1 high tie (5 inputs). The floorplan check now fails a spare with two inputs on one net,
and it failed on this run's final database:

.. code-block:: text

   FAIL 1742 spare cells have two inputs on one net
   CHECK FAIL: 1 failures in build/final/fde.odb

Figures of the layout
---------------------

Sign-off's figures, which stand for the layout of de25684 only:

==============================  ======================  ======================
Figure                          signoff-16              release 1.1 (signoff-14)
==============================  ======================  ======================
setup, func, slow               +0.0738 ns              +0.0732 ns
hold, fast                      +0.0507 ns              +0.0500 ns
power, workload                 72.88 mW                70.49 mW
clock power                     13.77 mW                12.39 mW
clock skew                      0.647 ns                0.682 ns
port skew                       0.385 ns                0.223 ns (func, clk)
clock slew, typical             93 ps                   88 ps
IR drop                         0.132%                  0.078%
cell area                       1,286,263 µm²           1,245,709 µm²
placed cells                    92,258                  89,508
utilization                     58.97%                  58.5%
==============================  ======================  ======================

The worst functional setup path is now ``u_feed.capture_stage[4]`` to
``u_feed.u_combiner.partial_im[116]`` (+0.0738 ns, clocked at 1.934 ns and 1.722 ns). The transform's
worst path, from ``u_fft.g_stage[4].u_stage.out_position[4]``, now has +0.0758 ns into stage 5's delay line
(``line[0][4]``), with the launch clocked at 2.068 ns against 2.154 ns in release 1.1. The global-route
stage read -1.28 ns on the weight unit's divider, from two nets whose global-route guides loop over the
same gcells (an estimate that extraction does not confirm: the routed layout read +0.074 ns before the
post-route repair). The floorplan check, the scan shift simulation through all eight chains (1,066 or
1,067 registers on clk, 187 on hclk), the insertion-delay, clock-skew, clock RC, layer RC (median 2.34%,
96.5% within 8%) and stage-margin checks, the views and the pin table passed.
