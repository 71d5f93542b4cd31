spares-1: spare clusters on a trial from synthesis to the tree
================================================================

The spare clusters of release 1.2 were tried from synthesis to the clock tree stage, in a copy of the
checkout at commit a772a8f with the spare scripts of 815a652 (8 threads a stage), before the full run.
The global stage placed once without timing to find the control registers, then set the clusters:

.. code-block:: text

   control registers: 827
   spare cluster: 25 cells (6 ties for 34 low and 8 high inputs), 24.00 x 15.12 um
   spare grid: 37 points around the control logic, 135 on the coarse grid
   spare clusters: 134 placed (8 on hclk), 38 grid points without a free site
   spare inputs tied: 5628 on 804 ties

The 38 dropped points lie on macros. The first two tries of the stage failed and were mended before
this run: the tie cells were set dont-touch before their nets were made (ODB-0369), and the flops'
clock pins were skipped because the LEF gives CLK the use CLOCK, not SIGNAL. The floorplan check missed
the open clock pins for the same reason, and now reads CLOCK pins too. The scan stage then stopped on
the spare flops' open outputs (ODB-0440, a null net for the next scan input), and now gives each one a
net.

The picture marks the clusters (magenta, grown by 8 µm) on the stitched database:

.. image:: spares-1.png

Checks on the trial
-------------------

The floorplan check passed on the placed and the stitched databases:

.. code-block:: text

   ok   chain 0 has 1066 registers on clk (44 spare) and ends on u_tail.tap_register\[0\]
   ok   chain 3 has 1067 registers on clk (0 spare) and ends on u_input.fifo\[1\]\[1\]
   ok   chain 7 has 187 registers on hclk (16 spare) and ends on u_spare_001_flop_1
   ok   clk chains balanced at 1066 to 1067 registers
   ok   134 spare clusters
   ok   every cluster holds the full set, every input connected
   ok   spare outputs drive only the scan path
   ok   spare ties drive at most 8 inputs
   free spare flops: 252 on clk, 16 on hclk
   ok   u_regfile      hclk farthest control register u_regfile.data_valid is 102.3 um from a free spare flop
   ok   u_tap_input    clk  farthest control register u_tap_input.queue\[3\]\[5\] is 145.7 um from a free spare flop
   CHECK PASS: build/scan/fde.odb (placed)

Chain 3 holds no spare flop because its band of the core is the transform's dense middle, where no
coarse grid row falls. To see the reach fail, ``tests/spares/take_hclk_spares.tcl`` moved the D input
of every hclk spare flop of the stitched database off its tie, as an ECO would, and the check failed:

.. code-block:: text

   free spare flops: 252 on clk, 0 on hclk
   FAIL u_regfile      hclk control register u_regfile.data_index\[0\] has no free spare flop of its clock
   FAIL 169 control registers are beyond the spare reach of 160.0 um
   CHECK FAIL: 4 failures in /var/cache/sp/taken.odb

With the spares in, ``signoff run --only logic -D stage=scan`` passed size, structure, equivalence,
RTL match and crossings on the stitched database, with no new [[allow]] entry (the structure check
takes open spare outputs, and equivalence compares in functional mode, where the spare flops feed only
the scan path). ``signoff run --early`` on the global database gave SIGNOFF PARTIAL with constrained,
exceptions and sdc passing. The scan shift simulation passed through all eight chains, with both of its
planted faults caught.

Tree stage
----------

The first tree on the trial left hclk's bank registers 0.57 ns after its free registers. With the 16
spare flops among its sinks, the tree builder gave hclk a clustered tree with no room near its root, so
the three hclk bank gates stayed on leaves, and the delays that the stage puts after the root delayed
them with the free registers. The stage now moves the hclk bank gates onto the root buffer's net before
it adds the delays:

.. code-block:: text

   hclk: banks 0.441 ns after the free registers
   hclk: banks 0.152 ns after the free registers
   hclk: banks 0.052 ns after the free registers

=============================  ==================  ==================
Tree stage                     release 1.1         spares-1
=============================  ==================  ==================
setup (ns, slow)               +0.06               +0.10
hold (ns, fast)                +0.03               +0.03
hold buffers                   185                 117
insertion, slow (ns)           1.052 to 2.457      1.047 to 2.461
clock-pin slew, typical (ns)   0.148               0.149
design area (µm²)              2,005,493           2,047,762
=============================  ==================  ==================

The flow's tree-stage power estimate (``make power-cts``) on this database is 71.86 mW over the whole
workload run and 83.73 mW over the six-user window, against 69.07 and 80.94 mW on release 1.1's tree-stage
database. The spares cost 2.79 mW (1.40 mW in their clock pins, 1.51 mW in the clock tree, which grew by
115 cells), against the 2 mW estimated before the trial. ``doc/plan.rst`` gives the table.

Global route
------------

The global-route stage on this trial (without the branch-buffer change of 8f4d198) routed with no
overflow, but ended at -1.28 ns (TNS -41.41 ns) against -0.21 ns on release 1.1:

.. code-block:: text

   Total          1964582        482390           24.55%             0 /  0 /  0
   worst slack max -1.28
   worst slack min 0.03
   tns max -41.41

All 20 reported paths run through the weight unit's divider, from ``u_weight.u_divider.remainder[0]``,
and lose their time on two a22oi_1 of its ripple chain that drive 0.049 and 0.092 pF at 0.67 and 1.20 ns
of slew. Their nets are short (the loads of ``_008537_`` lie within 25 µm of the driver), but their
global-route guides repeat the same few gcells on every layer up to Metal5 many times over, so the
estimate counts a long wire. No spare cluster stands within 80 µm of them. The full run that followed
shows whether the detailed routes and extraction give the same.
