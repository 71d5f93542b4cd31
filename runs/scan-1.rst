scan-1: long hops on the chains
===============================

The first stitching ran on the database of place-1. Registers are sorted into their clock domain,
each chain takes one horizontal band of the core, and the band is walked in 40 um stripes of
alternating direction. After stitching and repair_design the worst setup slack fell from -0.01 ns to
-1.16 ns, on a functional path:

.. code-block:: text

   Startpoint: u_tail.lane_sum[0][22]
   Endpoint: u_tail.g_lane[1].u_lane.product_common[31]
        7    0.275    1.710    1.403    1.403 ^ u_tail.lane_sum[0][22]/Q (sg13g2_sdfrbpq_1)
                                     -1.16   slack (VIOLATED)

The register's own output net had taken on the scan wire to the next register of chain 0, 1,427 um
away, where a stripe of the serpentine ran out of registers and the next began at its far end.
Most hops are short (154 mm of hops for 7,247 registers, about 21 um each), but the few long ones
load functional nets with a wire that repair_design leaves alone, because it breaks no slew limit.

Stitching now puts a buffer beside the source register of every hop longer than 100 um, so that
the functional net carries only the buffer's input, and repair_timing runs once more after the
chains are connected.

=====================================  ===================  ==================
Figure on the place-1 database         serpentine only      hop buffers
=====================================  ===================  ==================
Hops buffered                          0                    88
Worst setup slack after stitching      -1.16 ns             -0.09 ns
Total negative slack                   -9.91 ns             -0.23 ns
=====================================  ===================  ==================

The stitched databases of place-2 and place-3 (scan-2 and scan-3) have 94 hop buffers, 1,012
registers on each of chains 0 to 6 and 171 on chain 7, and end at -0.07 ns and -0.01 ns of setup
slack. flow/checks/check_floorplan.tcl passed on both, including the walk along every chain from
its scan_in to its scan_out and the clock of every register on it. Hold and the shift mode were not
timed at this stage.
