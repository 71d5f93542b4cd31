decap-1: decap cells ahead of detailed routing
==============================================

flow/decap.tcl ran on a copy of the global-routed database of groute-3 (89,380 instances), inside
flow/detail_route.tcl right before detailed_route. It found 1,037 clock leaf drivers and 2,578 multiplier
registers as targets, and placed decap cells in the free gaps of the rows near them first and then over the
rest of the core:

.. code-block:: text

   decap targets: 3615 instances
   decap gaps near: 9296, 204662 sites
   decap gaps far: 20496, 479214 sites
   decap near targets: 13889 cells, 578.0 pF
   decap placed: 27865 cells, 291763 um2, 1063.5 pF

================================  ==============
Figure                            decap-1
================================  ==============
sg13g2_decap_8                    16,448
sg13g2_decap_4                    11,417
decap area                        291,763 µm²
estimated capacitance             1.06 nF (target 1.09 nF)
share of the free gaps            23.5%
placement time                    4 s
================================  ==============

check_placement passed with the decaps in place, and global_connect tied every decap's VDD and VSS pins to
VDD and VSS. Before global_connect the count of decap supply pins off VDD or VSS was 55,730, and a decap moved
one site onto its neighbour made check_placement stop with DPL-0033. The legalizer keeps the decaps as
obstacles: a buffer moved onto a decap was moved off it by detailed_placement, which then printed DPL-0037
(remove_fillers advised) and passed check_placement, so the hold ECO can still insert cells.

Detailed routing of that database then ran with 4 threads and converged to no violations in five passes,
34 minutes in all. The first pass counted about as many violations as the route without decap (17,171 on
the last full build, with 8 threads), so the decaps cost the router no extra passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17178.
   [INFO DRT-0199]   Number of violations = 4140.
   [INFO DRT-0199]   Number of violations = 3709.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:14:34, elapsed time = 00:34:29, memory = 3859.28 (MB), peak = 4164.16 (MB)
   [INFO ANT-0002] Found 8 net violations.

One round of antenna diodes on those 8 nets and a second routing round, 8 minutes long, left no DRC
violation (drc.rpt empty) and no antenna violation. The whole stage took 60 minutes, from 16:48 to 17:48.

Not run on this layout: post-route repair, the hold ECO, fill, and sign-off. LVS and DRC of sign-off with
the decaps, the cell-area figure in runs/signoff.csv (the decaps add about 23% to it), and any dynamic IR
analysis that would test the 10% share are still to come.

Metal1 rules on the routed copy
-------------------------------

The routed copy (build/droute/fde.def of this run, without fill) was streamed with flow/stream.py and the
kit's DRC run on it with the metal1 table only (run_drc.py --table=metal1 --no_density), as a probe of
M1.b beside the decap cells before the full run. It passed in 233 s with no marker (M1.a, M1.b, M1.e and
the rest of the table). The other tables, fill and the sign-off DRC were not run on this copy.
