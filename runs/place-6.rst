place-6: rebuffer chains after the second repair round
=======================================================

The first trial of release 1.1's RTL (the clock gates of commit 2476fe8) through placement ended at
-0.51 ns at the slow corner, against +0.21 ns for release 1.0 (signoff-10). Synthesis gave 67,361 logic
cells against 67,812. The stage strips rebuffer chains once after its first repair round and repairs
again, and that second round strung a new chain of 23 sg13g2_buf_1 rebuffer cells on a weight unit path,
each driving only the next:

.. code-block:: text

   rebuffer chains: 360 buffers removed
   1    0.007    0.055    0.192    5.632 v rebuffer37569/X (sg13g2_buf_1)
   1    0.005    0.040    0.118    5.750 v rebuffer37568/X (sg13g2_buf_1)
   ...
   1    0.004    0.036    0.106    8.074 v rebuffer37547/X (sg13g2_buf_1)
                                    -0.508   slack (VIOLATED)    u_weight.product[10]/D

The chain is 2.5 ns of the path's 8.58 ns. Every repair stage (placement, scan, tree and global route)
now strips chains after each repair round and repairs again, up to three rounds (commit 43e20c7). On the
same netlist (run place-6b) the stage then removed 360, 300 and 117 chained buffers and ended at -0.20 ns:

.. code-block:: text

   rebuffer chains: 360 buffers removed
   rebuffer chains: 300 buffers removed
   rebuffer chains: 117 buffers removed
   worst slack max -0.20
   tns max -1.17

The worst path of place-6b is the weight unit's product path (u_weight.post_word[35] to
u_weight.product[29], 8.24 ns of arrival), which is 0.56 ns slower than the same endpoint on
release 1.0's placement (7.68 ns, +0.395 ns). Timed on the synthesized netlists without wires the
endpoint differs by 0.12 ns (11.73 and 11.85 ns), so most of the loss comes from placement and repair
rather than from the mapping. Each further round also costs a few minutes of repair.
