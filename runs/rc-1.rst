rc-1: layer RC fitted to extraction
===================================

The layer RC for pre-route estimates was fitted on the first routed database of the block
(build/final/fde.odb, detailed route of 07:35 with fill, no post-route repair) and checked path by
path with flow/checks/rc_correlation.tcl. Extraction uses the platform's rcx_patterns.rules the way
sign-off does: the cut layers get the technology LEF's resistance back before extraction, and the
slow corner is timed with 1.12 times the nominal capacitance through the SPEF unit.

.. code-block:: text

   cut resistance from the LEF: Cont 22.0 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2
   [INFO RCX-0045] Extract 88519 nets, 470582 rsegs, 470582 caps, 637541 ccs
   net table written to build/rc/final/nets.tsv: 87131 signal and 1275 clock nets

Vias
----

Every stage sources flow/tech/layer_rc.tcl, whose set_layer_rc writes 2 ohms a cut into the
database, and the extractor takes via resistance from the database. The kit's LEF gives 20 ohms for
Via1 to Via4. With via resistance left free, the fit on the routed wires returned 20.0 to 20.1 ohms,
so the extractor uses exactly the LEF value over the cut count, and the routed fit takes it as known.
The flow's own extractions in finish.tcl and postroute.tcl run on the 2 ohm vias and the nominal
capacitance. finish.tcl reported ``worst slack max -0.45`` on this layout, where the sign-off method
gives -0.86 ns.

Estimate on the routed database
-------------------------------

estimate_parasitics -global_routing on build/droute (or final) gives no wire capacitance at all on
any net, even after the detailed wires are destroyed, because the guides that detailed routing saves
back are not usable as routes. The first correlation run therefore estimated a worst slack of +1.14 ns
against -0.86 ns extracted:

.. code-block:: text

   Net _023605_
    Wire capacitance: 0.0000
   worst slack max 1.14

The check now estimates on build/groute/fde.odb, the database that the flow estimated on, and
matches paths by launch clock pin and endpoint (the two netlists differ only by antenna diodes).

Routed lengths against estimated lengths
----------------------------------------

The fit on the routed wires gives the layers' own values, but it missed the path-delay target: the
estimate ran 7.4% slow in the median and only 626 of 1,000 paths fell within 8%. The global-route
estimate runs from gcell to gcell, so it puts twice the routed length on Metal2 and nearly twice the
Via1 count, and short nets come out too heavy. The fit is now made against the lengths and via counts
that the estimate itself sees. flow/rc/estimate_lengths.tcl estimates the global route once for each
layer and via with unit RC on it alone, which gives those lengths net by net, and the placement
estimate once with unit wire RC, which gives the Steiner lengths for set_wire_rc. Both fits are
printed by flow/rc/fit_layer_rc.tcl, and the estimate fit is written.

========  =========  ===========  ==========  ==========  ==========  ==========  ==================
Layer     Routed mm  Estimate mm  C routed    C fitted    R routed    R fitted    layer_rc.tcl C, R
========  =========  ===========  ==========  ==========  ==========  ==========  ==================
Metal1    0          0            (Metal2)    (Metal2)    (Metal2)    (Metal2)    0.0001, 8.546
Metal2    760.5      1,556.3      0.1447      0.0909      0.459       0.667       0.1691, 2.535
Metal3    1,256.7    1,281.7      0.1594      0.1563      0.445       0.495       0.1828, 1.543
Metal4    404.6      413.5        0.1347      0.1341      0.436       0.450       0.1665, 0.631
Metal5    608.4      612.9        0.1671      0.1657      0.442       0.456       0.0857, 0.684
========  =========  ===========  ==========  ==========  ==========  ==========  ==================

Capacitance is in fF/um at nominal (the written slow corner is 1.12 times, the fast 0.88 times) and
resistance in ohm/um. The last column is the file that the flow uses now, taken as it stands for the
slow corner. The router left no signal wire on Metal1, so Metal1 takes Metal2's values. Fitted via
resistance is 14.4 ohms on Via1 and Via2, 16.9 on Via3 and 21.7 on Via4 (estimate counts 449,431
Via1 against 238,749 routed). The placement estimate's wire comes to 3.667 ohm/um and 0.1596 fF/um
for signal nets over 2,957.7 mm of Steiner length, and 3.154 ohm/um and 0.1512 fF/um for clock nets.

Correlation
-----------

The worst 1,000 setup paths with extracted parasitics run from -0.857 to 0.930 ns of slack. Each is
timed again from the same launch clock pin to the same endpoint on the estimate, and the data path
delay (from the launch clock pin) is compared:

================================  ============  ===========  ============  ======  ===========
Layer RC                          Median error  Signed       Within 8%     Worst   Verdict
================================  ============  ===========  ============  ======  ===========
flow/tech/layer_rc.tcl            7.58%         +7.55%       613 (61.3%)   14.43%  FAIL
routed fit (first try)            7.39%         +7.39%       626 (62.6%)   12.58%  FAIL
flow/rc/layer_rc_fitted.tcl       1.84%         +1.66%       1000 (100%)   7.72%   PASS
Metal2 capacitance doubled        10.89%        +10.89%      162 (16.2%)   17.25%  FAIL
================================  ============  ===========  ============  ======  ===========

The routed-fit row ran on build/droute, whose wires and extraction are those of build/final. The
bad input is the fitted file with its Metal2 capacitance doubled (build/rc/layer_rc_metal2_doubled.tcl,
made by a one-line substitution), and the check stopped on it as it must:

.. code-block:: text

   median path-delay error 10.89% (signed +10.89%), limit 3%
   paths within 8%: 162 of 1000 (16.2%), limit 95%
   FAIL: build/rc/layer_rc_metal2_doubled.tcl misses the correlation targets

Path delays hold, but the worst slack does not follow them closely. The estimate with the fitted file
gives -0.29 ns at groute where extraction gives -0.86 ns, because the worst paths (u_feed.u_combiner
partial_re) hang on a few long nets that the estimate makes about 6% light, and the clock tree's
estimate differs too. The stage margins of margins-1 cover this.

Not checked
-----------

The fast-corner values (0.88 times) are written but were not correlated, since no hold path was
compared. The placement set_wire_rc values were not correlated path by path. The fit rests on this
one layout, and no flow run has used the fitted file yet. The extraction leaves 410 drivers
unannotated (297 CTS dummy loads, 112 unused SRAM outputs and the unused htrans[0]), none of which
has a load. No sign-off timing run has been made on this layout.
