floorplan-2: Metal5 straps over the core, and a 3:2 die
======================================================

The core grid of floorplan-1 had Metal5 straps only over the SRAMs, because pdngen stopped on straps over
the standard cells. These runs tried three arrangements of core Metal5 straps on the synthesized netlist of
commit 4b22e77, each through pdngen in flow/floorplan.tcl with the die of 2,319.36 × 1,546.02 µm. The
rails run at 3.78 µm, VSS on even row boundaries and VDD on odd ones.

.. code-block:: text

   1.6 um straps midway between rails, Metal5 and Metal1 each joined to TopMetal1
   [WARNING PDN-0178] Remaining channel (11.5200, 150.9800) - (1589.2800, 166.5400) on Metal1 for nets: VSS
   ... one band about 15.6 um high at every strap
   [ERROR PDN-0179] Unable to repair all channels.

   1.6 um straps on a rail of their own net, joined Metal1 to Metal5 to TopMetal1
   no channel at the straps; VDD via1_2_2296320_220_1_5601 ... (12 arrays the length of the core)

   1.0 um straps midway between rails, Metal5 and Metal1 each joined to TopMetal1
   [WARNING PDN-0178] Remaining channel (444.0000, 7.3400) - (453.1200, 147.6400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The first arrangement fails as in floorplan-1: at 1.6 µm the strap's edge is 0.87 µm from the next rail,
and the rail's via stack to TopMetal1 is not built there. The second builds, but pdngen joins a rail and a
strap that lie on each other with one via array along the whole core, on every layer from Via1 to Via4,
which would wall off Metal2 to Metal4 under each strap. A first try of it put both nets' straps 10 rows
apart, on rails of the same parity, and left a channel at every VSS strap. The third builds the straps
cleanly, and its only channel is the 9 µm wide strip of rows between u_taps and u_tails, which the placer
may not use and over which no TopMetal1 strap passes. ``cut_rows -row_min_width 20`` removes those row
pieces, and the grid is then written without a warning.

================================  ===============  ===============  ===============
Arrangement                       pdngen           Via1 to Via4     Metal5 vias
================================  ===============  ===============  ===============
1.6 µm midway                     PDN-0179         stacks only      not built
1.6 µm on own rail                written          core-long walls  at crossings
1.0 µm midway, rows cut           written          stacks only      452 VDD, 432 VSS
================================  ===============  ===============  ===============

The committed grid is the third. Each net has 4,313 (VDD) and 4,171 (VSS) rail stacks to TopMetal1 and a
Metal5 strap every 75.6 µm, tied to every TopMetal1 strap of its net. The derivation of width and pitch is
in the plan (Power grid). The die is now 3:2 within a site, with margins of 11.52 µm in x and 7.56 µm in
y, since initialize_floorplan moves a core that does not start on a row boundary.

The IR drop and the congestion of this grid are judged in the routed runs that follow; these runs stopped
after the grid was written.
