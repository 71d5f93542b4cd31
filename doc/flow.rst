Block flow user guide
=====================

The flow takes a block from SystemVerilog to a signed-off GDS on IHP SG13G2 with Yosys and OpenROAD. Each
stage is one Tcl script in flow/ that reads the database of the stage before it and writes its own into
build/STAGE/, and make runs the stages in order. A stage runs again only when the hash of its inputs
changes (build/STAGE/inputs.sha256), so an edit to one script restarts the flow from that stage. Make
build/ a link to a folder outside the checkout, since a full run writes about 20 GB.

You need the kit in $PDK_ROOT (ihp-sg13g2), OpenROAD with sta, Yosys with read_slang, KLayout, Verilator,
Icarus Verilog and the installed ``signoff`` command. ``.ci/run`` installs the rest.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Target
     - Script
     - What it does
   * - ``tech``
     - flow/tech/generate.tcl
     - writes the cell lists, tracks and layer set-up from the kit
   * - ``synth``
     - flow/synth.tcl
     - flat synthesis, registers mapped straight to scan flops, ABC for delay at the core period
   * - ``floorplan``
     - flow/floorplan.tcl
     - outline, macros, channel blockages, pins and the power grid
   * - ``global``
     - flow/global_place.tcl, flow/spares.tcl
     - a first placement to find the control logic, the fixed spare clusters, global placement with timing
       and routability, and the spare ties
   * - ``place``
     - flow/place.tcl, flow/place_report.tcl
     - repair to the place margin and detailed placement; then, from the saved database, the timing,
       electrical and congestion reports and the picture
   * - ``scan``
     - flow/scan.tcl
     - scan stitching by location into eight chains, and repair to the scan margin
   * - ``cts``
     - flow/cts.tcl
     - register and macro trees, branch buffers of the gated trees moved to their loads, a buffered
       trunk, the bank gates' trees, repair to the tree margin, insertion-delay check, clock-pin slew
       check at typical
   * - ``groute``
     - flow/global_route.tcl
     - SRAM read-data buffers, SRAM input buffers by slew, antenna protection, global route and repair to
       the route margin
   * - ``droute``
     - flow/detail_route.tcl
     - decap cells, detailed route and antenna repair
   * - ``postroute``
     - flow/postroute.tcl
     - up to two ECO rounds of repair on extracted parasitics, each routing again only the nets that
       changed
   * - ``eco``
     - flow/eco.tcl
     - shift-mode hold ECO on the routed database, timed at the fast corner alone
   * - ``eco-electrical``
     - flow/eco_electrical.tcl
     - slew, capacitance and fanout repair at both corners on the hold ECO's layout; passes a clean layout through
   * - ``final``
     - flow/finish.tcl
     - fill, final timing, DEF, netlist and GDS
   * - ``views``
     - flow/views.mk
     - hand-off views from the final database (flow/views*.tcl, flow/pin_table.py), and
       ``views-check`` reads them back
   * - ``signoff``
     - Makefile
     - the sign-off command beside the project checks, then the stage-margin check

``make ci`` runs the checks that a landing needs (bench, coverage, mutants, unit benches, the power-up reset
run, the floorplan check on the floorplan database and on the legalized placement database
build/place/fde.odb, and the early sign-off on global placement). The floorplan check does not read the
global placement database, because its cells still overlap the macros' edges until legalization. The checks
run side by side, those that do not wait for the flow in the idle scheduling class, so that the chain from
synthesis to the placed database keeps its cores. CI takes 20 to 22 minutes on eight cores and 20.3 on
fifteen (run ci-1), which misses the requirements' aim of 20 minutes: that chain took 18.5 minutes with
nothing beside it, and 20.0 to 21.8 with the other checks beside it.
``make signoff`` runs the whole flow and every check, which took 139 minutes on 15 cores in run signoff-17
(152 in signoff-14).

Spare cells
-----------

The base layers carry clusters of spare cells, so that a late fix can be made in the metal masks alone.
``flow/spares.tcl`` adds them in the global stage, ahead of the global placement that counts, because they
are not in the synthesized netlist and the floorplan's 52% starting utilization must stay that of the
synthesized logic. The content, grid pitches, tie loads and reach are set in flow/settings.tcl.

1. A first global placement without timing places the logic, and only the control registers' positions
   are read from it (the registers of ``spare_control_units``, each with the clock port that its clock pin
   traces back to).
2. Grid points are chosen on a coarse clk grid of ``spare_pitch`` over the core, and on a grid of
   ``spare_control_pitch`` for each clock around the control logic, wherever a square of that pitch holds at
   least ``spare_control_group`` of the clock's control registers. The hclk grid is offset by half its
   pitch from the clk grid.
3. Each point takes the nearest free site within a quarter of its pitch, clear of the macro halos, the
   channel blockages, the core edge and the trunk's straight run from the clk pin to the core centre. A
   point without one is dropped, which is why points on macros leave no cluster on the macro's edge.
4. The cluster's cells are created in four abutted rows and set FIRM. Each spare flop's clock pin is
   joined to the port net of its clock (clk or hclk) and its scan enable to ``scan_en``. Its scan input
   stays open like every other flop's until the scan stage.
5. After global placement, repair and the tie repair, the spare inputs are tied, at most
   ``spare_tie_loads`` to a tie and each cell's inputs on different ties (D low, the reset high, the
   inputs of the cells in ``spare_high_inputs`` high, the rest low). Two inputs of one cell on one tie
   were joined by the router through the cell's pin, which left them without extracted parasitics. Every spare cell but the flops is then set dont-touch, after its supply pins are
   connected, since global_connect skips such cells. A dont-touch flop would stop the tree builder.

The later stages keep the clusters as they are. The detailed placer does not move FIRM cells, the ECO
stages lock only PLACED cells, and repair leaves dont-touch cells alone. The scan stage stitches the spare
flops into the chains of their clock like any other register, gives a spare flop's open output a net for
the chain, and leaves the unloaded spare buffers in place when it removes the ties and buffers that have no
load. The tree stage puts the spare flops in leaves of at most 8 on the free tree of their clock.

The floorplan check counts the clusters and their cells by type, and checks that every spare is fixed,
that no spare output drives anything but the scan path, that no spare tie has more than
``spare_tie_loads`` loads, that no spare has two inputs on one net, and that every control register lies within ``spare_reach`` of a free spare
flop of its own clock (a flop whose D input is still tied). It runs on the placed, stitched and final
databases. ``flow/spare_sizing.tcl`` lists the clusters that would serve the first planned ECO on the final
layout.

Power estimate
--------------

``make power-cts`` estimates power on build/cts/fde.odb and ``make power-route`` on build/final/fde.odb.
Either one runs the testbench's workload case on the stage's netlist in Verilator, with cell models that
flow/power/cell_models.py makes from the kit's typical Liberty, and reads the activity of every pin,
clock pins included, into OpenROAD at the typical corner. The tree stage is estimated from placement
with the fitted layer RC, and a routed database is extracted. To judge another database, such as a
trial tree, set ``POWER_DATABASE`` and ``POWER_OUT``::

    make power-cts POWER_DATABASE=build/trial/fde.odb POWER_OUT=build/power-trial

The estimate covers two windows. The whole run is the one that sign-off's power figure uses. The
six-user window (``POWER_WINDOW_NS``, 281,809.22 to 481,796.42 ns) spans six whole block periods in
which every block carries all six users, which is the load of the NodeB. flow/power/window.py checks
it against the output blocks of each run. ``POWER_OUT`` receives both per-instance tables (whole.tsv,
six_users.tsv) in sign-off's format and breakdown.rst, their breakdown by kind and unit from
flow/power/breakdown.py. ``make power-breakdown POWER_TABLE=...`` breaks down any such table, sign-off's
power/instances.tsv included. On release 1.0 the routed estimate is 0.4% below sign-off and the tree
stage 1.1% below (runs/power-1.rst). A stage takes about 15 minutes on four cores.

Clock-pin slew
--------------

``flow/checks/clock_slew.tcl`` runs after the tree stage, in one session a corner. It follows the clock
networks from clk and hclk through the kit's clock buffers, inverters and gates, reads the slew at every
input pin on them (buffers, gates, registers and macros) and fails above 150 ps at the typical corner,
sign-off's clock-pin limit. The slow corner is reported beside it. Before routing it uses placement
estimates with the clock wire values. On release 1.0's tree it read 0.149 ns at the worst pin, where
sign-off measured 0.122 ns on the routed layout (run signoff-10). On trees that broke the limit (run cts-2) it printed ``CLOCK SLEW FAIL`` and stopped the flow.

ECO rounds on the routed database
---------------------------------

The post-route stage, the hold ECO and the electrical ECO edit a routed layout. Each takes a snapshot of
every cell's master and place and every net's pins and wires first (flow/reroute.tcl). After the repair,
cells whose master and place are those of the snapshot are locked while the detailed placer legalizes the
new and resized ones, and then placed again. Only the nets whose pins changed or moved lose their wires
and are routed again, together with the nets whose wires repair_timing removed and the new nets. The
reroute line in each log counts them, for example
``eco reroute eco: 28 nets to route again, 14 changed (14 of them with the wire removed by repair) and 14 new``.
Should the router stop on a routed wire that it reads back, the stage routes every signal net again
and says so in its log. Until signoff-12 every signal net was routed again from the guides after each
edit, which moved unchanged paths by up to 0.2 ns.

Extraction rewrites the wires of the database in memory (a partial reroute after it read half a million
router violations, run postroute-6), so these stages write their database and extract the copy in a
second OpenROAD session (flow/extract_child.tcl), then read its corner SPEFs. While extraction still ran
in the stage's own session, the router stopped with DRT-1010 on wires into SRAM pins and ports, and
release 1.1 routed every such net again in each round (about 2,600 nets). With extraction in a second
session, the changed nets alone routed clean: 19 nets in the post-route round and 28 in the hold ECO of
run postroute-10, and sign-off's timing and routing checks passed on the hold ECO's output.

SRAM inputs allow 0.595 ns of slew, and routed nets into them came out up to 1.55 times their placement
estimate, since the router detours at the crowded pin edge. The global-route stage therefore puts a
buffer beside the driver of every SRAM input whose placement estimate is above 0.35 ns. After routing,
repair_design times the nets it changes with wire loads (EST-0027) and does not see an extracted slew
over the limit, so the post-route and electrical stages buffer the SRAM inputs of the extracted report
by name. For the same reason repair_timing fails to buffer a weak gate that drives a long wire
(RSZ-0075): the post-route round lists, on the extracted timing, every load pin slower than 0.8 ns on a
path below its setup margin, and after repair_timing puts a buffer beside each one's driver (one pin on
signoff-14, which took the worst endpoint from -0.025 to +0.076 ns). New buffers go in after the
incremental global route starts, since nets made before it get no guide, and each ECO stage stops on a
signal net left without a wire.

The electrical ECO passes the hold ECO's layout through unchanged when it has no electrical violator
and meets functional setup and hold. Otherwise it estimates parasitics from placement with the fitted
layer RC and then reads its extracted SPEFs again, so that repair times every unchanged net as
extracted and only the nets it changes on the estimate. With the estimate alone it saw +0.039 ns where
extraction read -0.114 ns and stopped short (run eco-6). On a planted setup miss of -0.028 ns and hold
miss of -0.126 ns, the stage sized one gate, swapped one pin pair and added one hold buffer, and
sign-off's timing and routing checks then passed at +0.041 ns setup and +0.050 ns hold (run eco-7).
That miss was mended by sizing. Buffering for setup on the routed layout has not been seen to work in
this stage, and it can stop with RSZ-0074. When a miss remains after the stage's last extraction, it
moves its layout to fde.missed.odb and exits 1, so that make stops before the final stage.

Scripts of the block and scripts of the flow
--------------------------------------------

The block's own files are the RTL, constraints/ (one SDC a mode), flow/floorplan.tcl (macro plan, pin
regions, grid), the macro clock branches and trunk in flow/cts.tcl, flow/macro_buffers.tcl, and the
settings in flow/settings.tcl. Every other script in flow/ serves any block on this kit: it finds cells,
nets and macros by query and takes its numbers from flow/settings.tcl. For a new block, write its
floorplan and constraints, set the outline, margins and grid in flow/settings.tcl, and fit the layer RC
and the stage margins again once it has routed once.

Technology set-up
-----------------

flow/tech/generate.tcl reads the kit's slow Liberty files and the technology LEF and writes three files
into flow/tech/, each marked as generated. The set-up only removes or restricts what the kit offers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - cells.tcl
     - cells that synthesis and repair never use (pads, fill, decap, latches, clock gates, flops without
       scan), the delay cells for hold repair only, the buffers and inverters allowed on clock nets, the
       scan flops and their pins, ties, fill and decap
   * - tracks.tcl
     - routing tracks at 0.48 µm in x and 0.42 µm in y on Metal1 to Metal5, on the cells' own grid
   * - layers.tcl
     - signal routing on Metal1 to Metal5, supplies up to TopMetal1, TopMetal2 left to the chip

Run ``make tech`` after a kit update and commit the three files with the change.

Settings by stage
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - Setting
     - Value
   * - synth
     - core period for ABC
     - 8,680 ps
   * - floorplan
     - core, margins
     - 2,296.32 × 1,530.90 µm, 11.52 µm in x and 7.56 µm in y
   * - floorplan
     - macro halo, narrowest open channel
     - 15 µm, 100 µm
   * - floorplan
     - Metal5 straps, TopMetal1 straps, SRAM straps
     - 1.0 µm at 75.6 µm, 4.0 µm at 80 µm, 2.0 µm at 20 µm
   * - global, place
     - target density
     - 0.60
   * - place to groute
     - setup margins
     - flow/rc/stage_margins.tcl
   * - cts
     - leaf cluster, buffer distance
     - 8 sinks within 60 µm, 400 µm
   * - cts
     - wire that moving a gated tree's branch buffer to its loads must save
     - 300 µm
   * - postroute
     - setup margin, hold margin, capacitance margin
     - 0.05 ns, 0.03 ns, 15%
   * - groute
     - SRAM input slew that takes a buffer (placement estimate)
     - 0.35 ns
   * - eco
     - shift-mode hold margin
     - 0.05 ns

Every stage runs at 8 threads and the checks at 4. Runs repeat exactly only at the same thread count, so keep
the counts in the Makefile and flow/settings.tcl.

Layer RC
--------

Every stage before extraction estimates wires with flow/rc/layer_rc_fitted.tcl, which holds a resistance
and capacitance per layer and per via at the slow and fast corners, and the clock and signal wire RC.
flow/rc/fit_layer_rc.tcl makes it from a routed database. It restores the technology LEF's cut
resistance, extracts with the platform's rcx_patterns.rules as sign-off does, and fits each layer's R and C
per µm of routed wire by least squares over the signal nets, the fast corner at 0.88 times the nominal
capacitance and the slow at 1.12 times. flow/checks/rc_correlation.tcl then compares the path delays of
the estimate on the global-routed database with those on the extracted database.

To fit again, route the block once and run::

    RC_FITTED=flow/rc/layer_rc_fitted.tcl openroad -exit flow/rc/fit_layer_rc.tcl
    tclsh flow/checks/rc_correlation.tcl

The limits are a median path-delay error within 3% and 95% of the worst 1,000 paths within 8%.
``make signoff`` fits again into build/rc/ and checks the committed fit against the new layout, so a
drift shows up without changing the committed file. On the layout of run signoff-10 the committed fit had a
median path-delay error of 2.51% (signed +2.40%), all of the worst 1,000 paths were within 8% (95th
percentile 4.83%, worst 5.61%). The refit on that layout had a median net error of 15.5% in capacitance
and 0.2% in resistance against extraction, per net and on routed lengths.

The clock wire RC is set apart, in flow/rc/clock_rc.tcl, from the layers that the router gives clock nets.
It holds the routed layers' resistance and capacitance and a share of 0.115 of the routed via resistance,
fitted on one tree (runs/clock-2.rst). The tree stage's insertion-delay estimate is checked against
extraction at every sink of clk by flow/checks/clock_rc.tcl; on run signoff-10 the median sink was
within 1.0% at the slow corner and 1.5% at the fast one. To fit again on a routed layout, run
``RC_RUN=name openroad -exit flow/rc/fit_clock_rc.tcl``, which writes flow/rc/clock_rc.tcl.

Stage margins
-------------

Each stage from placement to global route repairs setup to a margin, so that what it loses to the
stages after it still leaves the block at or above zero at sign-off. flow/checks/stage_margins.py
measures the loss: it times each stage's database with the fitted layer RC and compares its worst slack
and its endpoints with the slack that sign-off reports on the final layout. ``make margins`` runs it after
sign-off and writes the measured values into build/rc/stage_margins.tcl, which you can compare with the
committed flow/rc/stage_margins.tcl. The derivation of the committed values is in the plan.

==========  ================  ======================
Stage       Margin            Loss in run signoff-10
==========  ================  ======================
place       0.75 ns           0.33 ns
scan        0.70 ns           0.30 ns
cts         0.65 ns           0.34 ns
groute      0.30 ns           0.13 ns
==========  ================  ======================

To measure them again, run ``make signoff`` (or ``make final``, ``signoff run`` and ``make margins``) and
compare build/rc/stage_margins.tcl with the committed file. A margin must be raised when its loss exceeds
it, and may be lowered to the loss plus an allowance for the spread between runs.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target or script
     - Check
   * - ``make check``
     - floorplan and scan structure on the floorplan and the stitched database
   * - ``make scan-sim``
     - shift through every chain on the stitched netlist
   * - ``make fourstate``
     - no control output unknown after reset (Icarus, synthesized netlist)
   * - ``make unit``
     - unit benches of the transform, tail, weight, engine and interfaces
   * - flow/checks/insertion_delay.tcl
     - clock insertion delay at every sink, and register skew, at each corner
   * - flow/checks/rc_correlation.tcl
     - layer RC against extraction
   * - ``make margins``
     - stage margins against their measured loss
   * - ``make views-check``
     - hand-off views read back against the final layout

Each prints PASS or FAIL lines and ends with a verdict, and ``make signoff`` fails on any FAIL line or on
any failed command.

Metal-only ECO
--------------

A functional fix to a released block is made on its base layers with the spare cells, so that only metal
and via masks change. Release 1.3 is the first (eco1) and release 1.4 the second (eco2): ``make signoff``
builds release 1.2's layout from the committed flow, checks it against the committed manifest, patches it
with both patch sets and signs off the result. Follow the same steps for the next fix.

1. Write the RTL, bench and model changes as patches against rtl/, tb/ and model/ in a new folder under
   eco/ (eco/eco1/ holds rtl.patch, tb.patch and model.patch, and eco/eco2/ rtl.patch and tb.patch).
   rtl/, tb/ and model/ stay the base's sources. A later fix applies the earlier patch sets first, in
   order. The ``eco_rules`` template in flow/eco/eco.mk gives each fix its targets: ``make eco2-src``
   applies the patch sets to a copy in build/eco2/src, and ``make eco2-synth`` resynthesizes it there with
   flow/synth.tcl. The fix's sign-off configuration names that netlist as files.synth and a design file
   (eco/eco2/design.json) that lists the patched RTL and bench.
2. Write the patch netlist (eco/eco2/fde_eco2.net). The stage reads the patch netlists of every fix in
   order as one file (build/eco2/patch.net), so earlier fixes keep their spares. Each ``cell`` line names a patch cell, its spare type
   and clock, and its pins; ``@INSTANCE/PIN`` names the base net on that pin, and any other name is a patch
   net. A ``move`` line takes a base gate's input off its net and puts it on a patch net. Let a base gate
   that drives a port or a long route take the new term at one of its inputs, so that its output wire
   stays as released. The equivalence check in sign-off proves the result against the resynthesized RTL.
3. Run the stage (``make eco2``). It needs the base's final database, which ``make manifest-check``
   compares with eco/base/fde_base.manifest.gz first: every instance, fill and spares included, with
   master, place and orientation. The stage then runs flow/eco/run.sh, flow/eco/splice.py and
   flow/eco/finish.tcl into build/eco2/final:

   - flow/eco/patch.tcl gives each patch cell the nearest free spare of its type in a cluster of its clock,
     in the order of the patch, and connects it. Used inputs leave their ties; a spare flop keeps its
     clock, scan input and scan enable, and its Q net, which already feeds the chain, gains the patch's
     loads. No cell is added, removed, moved or resized. It writes spares.map (patch cell, spare, type
     and distance) and nets.txt, which sorts the nets into new nets, base nets that lost a pin and base
     nets that only gained one (tapped).
   - flow/eco/scratch.py reads the patched DEF into a scratch design and makes every other routed net
     special, with its wires as special wiring, so that the router cannot move it. Each tapped net gets a
     branch net from its new pins to one pin whose figures are the base wire's own shapes on Metal2 to
     Metal4 (via enclosures and the router's patches included), so the router takes the base wire for the
     branch's own metal, keeps same-net rules where the branch lands, and leaves the base route as it is.
     The base net keeps only its wiring above Metal4, as special wiring.
   - flow/eco/route.tcl routes the new nets, the nets that lost a pin and the branches on Metal1 to Metal4,
     with no antenna repair. flow/eco/route_check.py reads the router's violations. One at a spare in use
     that held wiring covers sends that spare to build/eco2/final/avoid.txt for the next pass, eight passes
     at most, and any other violation stops the stage.
   - flow/eco/splice.py puts the routed wiring into the patched DEF and appends each branch to its base net
     without the statements that repeat base wiring. Where a branch ends halfway along a base wire, the
     wire is split there, and where it ends on a via enclosure or patch of the base net, a short wire that
     lies wholly inside that metal joins it to the nearest base point, because extraction joins wires only
     at their points. It stops if any routed wire lies above Metal4 or uses a via above Via3.
   - flow/eco/splice_check.tcl runs the router's checker over the changed area of the spliced layout and
     of the base DEF. flow/eco/splice_sort.py leaves out the base's own markers, sends a spare in use with
     a new marker to the avoid list, and stops the stage on any other.
   - flow/eco/finish.tcl reads the spliced DEF, stops on any antenna violation, writes the final database,
     DEF, netlist and SDC, extracts them, stops on any net with partial parasitics or any timing miss, and
     streams the GDS.

4. Run ``make signoff``. Sign-off's ``frozen`` check compares the layout with the base's final database
   (base layers, pins, pin order, outline and clock tree, and the held layers TopVia1 to TopMetal2) and
   reports cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted. The floorplan check
   runs in its ECO mode, with the patch netlist and spares.map, and the views, pin table, insertion delay,
   skew, layer RC and power are made again on the ECO layout.

The stage has no timing repair: it reports the worst slack of the extracted layout in
build/eco2/final/timing.rpt, and a miss must be mended in the patch netlist with more spares. An antenna
violation must be mended the same way, by a spare buf_4 on the long run, or by a Metal4 run near the gate
in the patch's routing. ``make signoff-base`` still signs off release 1.2 on the rebuilt base.
