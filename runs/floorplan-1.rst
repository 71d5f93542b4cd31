floorplan-1: Metal5 straps in the core grid
===========================================

The first floorplan runs built the core grid from Metal1 rails, Metal5 horizontal straps and
TopMetal1 vertical straps, with Metal1 joined to TopMetal1 by stacked vias. pdngen stopped before
the grid was written:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 162.3200) - (2234.4000, 177.8800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 211.4600) - (2234.4000, 227.0200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The channels are bands about 15.6 um high around every Metal5 strap, so the rails next to a strap were
left without their via stack to TopMetal1. Moving the straps from on top of a rail of their own net to
midway between two rails left the same channels at the same places.

The core grid now has Metal1 rails and TopMetal1 straps only, with a via stack from each rail to
every TopMetal1 strap it crosses, and Metal5 carries straps over the SRAMs, where they cross every
VDD!, VDDARRAY! and VSS! pin on Metal4.

These runs used the synthesized netlist of that time with the two weights macros and the two
spectrum macros added by hand, since the RTL did not yet contain them. The IR drop of the new grid
has not been analysed.

=====================  ========================  =========================
Core grid              Metal1, Metal5, TopMetal1  Metal1, TopMetal1
=====================  ========================  =========================
pdngen                 PDN-0179, no grid          grid written
SRAM grids             Metal5 at 20 um            Metal5 at 20 um
=====================  ========================  =========================
