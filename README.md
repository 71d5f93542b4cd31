# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow from RTL to GDS.

![routed layout of run signoff-17, without fill](runs/signoff-17.png)

The picture is the routed layout of run signoff-17 (release 1.2) without fill, and releases 1.3 and 1.4
keep its base layers: the nine SRAMs along the outline with their pin edges facing the core, the Metal5
straps (blue, horizontal) and the TopMetal1 straps (grey, vertical) of the grid, and the standard cells
and decap cells (green). The die is 2,319.36 x 1,546.02 um. runs/signoff-17-spares.png marks the 134
spare clusters, and runs/eco2-1-eco.png marks release 1.4's 28 spares in use (magenta) and its routed
wires (cyan), on the layout of runs eco2-1 and signoff-21, whose DEFs are equal.

![release 1.4's spares in use and routed wires](runs/eco2-1-eco.png)

## Status

**Release 1.4 is the signed-off release**: commit 24f82b7, recorded by commits b6bc864 and 8c1a34a (runs
signoff-21 and signoff-22). Its closure run signoff-21 was one clean checkout with an empty `HOME` and `build/`, but two
`make signoff` invocations: the first stopped at the post-route stage after 102 minutes because the run's
environment lacked `FLOW_HOME`, and the second, started in the same clone with it set, took the stages
already built and ran the rest in 100 minutes. It rebuilt release 1.2's layout, found it equal to the
manifest of release 1.2's own final database in all 238,424 instances, ran the ECO stage and ended in
`SIGNOFF PASS` (30 checks passed; rebuilt, levels and faults have nothing to judge, and record wrote
`runs/signoff.csv`) with every project check passing and make exiting 0. `signoff run
signoff/fde_eco2.toml --release` on that layout (run signoff-22) ended in `SIGNOFF PASS` with the record
at 16 of 16, in 23 minutes. The commits after 24f82b7 change documents, run records and `make ci`, and
move the placement stage's reports from `flow/place.tcl` to `flow/place_report.tcl`, after which the
placed database is byte for byte as before (run ci-1). `make signoff` was not run again after them.

**Release 1.3** is commit 1c50e56, recorded by commit 559a0c0 (runs signoff-19 and signoff-20). `make
eco1` still builds its layout, and `signoff run signoff/fde_eco1.toml` judges it.

Release 1.4 opens the transform, tail and weight clock gates while the core reset is asserted, as the
four bank gates with a reset already did. A simulation that starts from random register values with the
core reset synchronizer at 0 sees no falling edge of the reset, and the registers behind those gates kept
their start values through the first reset. `tests/powerup/run.sh` shows it: with release 1.4's bench it
fails 7 of 40 seeds on release 1.3's RTL (`make powerup-1.3`) and passes all 40 on release 1.4's (`make
powerup`). Silicon is not affected, since the flops' reset acts on its level.

Release 1.4 is a second metal-only ECO on release 1.2's base layers. Its patch set in `eco/eco2/` applies
after release 1.3's (`make eco2-src` writes both to build/eco2/src), and its patch netlist
(`eco/eco2/fde_eco2.net`) adds 4 spare cells to release 1.3's 24, which keep their spares. The three gates'
enables all run on Metal5. The tail and weight gates take the reset at an input of their enable's driver
through an and2, so their enable wires stay as released. No wire below Metal5 reaches the transform
gate's enable, so that wire is removed and routed again on Metal1 to Metal4 to an or2 beside the gate.
Release 1.4 therefore changes the Metal1 to Metal5 and Via1 to Via4 masks, and sign-off's frozen check
holds the base layers, pins, pin order, outline, clock tree and TopVia1 to TopMetal2. No cell was added,
removed, resized or moved. The new paths have at least 2.95 ns of setup and 0.65 ns of hold, and the
block's worst paths are release 1.2's.

CI (`make ci`) builds the legalized placement and holds it to the floorplan targets: utilization after
placement, no cell on a macro or blockage, the spare clusters and their reach. The global placement
database is not read there, because 1,566 of its cells still overlap macro edges (by 0.13 um at the
median) before legalization. Its checks run side by side, beside the flow from synthesis to placement,
which sets its time (see Open items).

Release 1.3 added an interrupt on the weights-valid bits (IRQ_ENABLE[2] and IRQ_STATUS[2]) as the block's
first metal-only ECO: 24 spare cells in four hclk clusters near the register file, on the Metal1 to
Metal4 and Via1 to Via3 masks. `rtl/`, `tb/` and `model/` stay release 1.2's, the sources of the base
layers. Trials on release 1.2's own database (runs eco1-1 and eco1-2) found a patch tap on an inverted
register, which equivalence caught, spare outputs covered by base Metal2, and branches that broke Metal2
spacing and split nets for extraction where they met their base nets; the stage now routes each branch
to a pin made of its base wire and checks the spliced wiring with the router's checker. A clean rebuild
of the base equals release 1.2's database byte for byte (run manifest-1), and the rebuild of run eco2-1
matched the manifest in all 238,424 instances.

**Release 1.2** is commit 198159d, recorded by commit e72a20f (runs signoff-17 and signoff-18). `make
signoff-base` runs its sign-off on the rebuilt base.

Release 1.2 adds 134 clusters of spare cells to the base layers, so that a late fix can be made in the
metal masks alone: 19 spares and 6 ties each (two scan flops, 17 gates), 3,350 cells in all, with the
same outline, pins (the pin table equals release 1.0's), macros, grid, targets and power goal. The 268
spare flops hang on the free clk and hclk trees and sit in the scan chains. Every control register lies
within 145.7 um of a free spare flop of its own clock, and the first planned fix (an interrupt on the
weights-valid bits, with a sequencer change beside it) fits in four named clusters (`doc/plan.rst`). The
spares cost 2.4 mW: the block draws 72.87 mW at the workload against the goal of at most 76 mW.

It also carries the fixes of the findings on release 1.1: the branch buffers of the gated trees stand at
their loads, which clocks the transform's stage-4 out_position registers 0.104 ns earlier (their worst
path went from +0.073 to +0.390 ns, and stage 4's worst is now +0.289 ns from out_data[17]); the bench's
freeze run holds the output FIFO at seven chips through the T slots, and the sign-off mutant check now
catches the feed's tap-capture mutant; ECO rounds route again only the nets they change (10 to 74 nets in
place of about 2,600) and count pin swaps as changed; and the electrical ECO repairs on the extracted
parasitics of the unchanged nets, seen to mend a planted setup miss (run eco-7). The first full run,
signoff-16 at de25684, failed on six spare tie nets with partial parasitics; each spare's inputs now have
their own ties.

**Release 1.1** is commit 2c00ac6, recorded by commit 41ec6c6 (runs signoff-14 and signoff-15), and
**release 1.0** is commit 85ee042, recorded by commit d6168d8 (runs signoff-10 and signoff-11). Their
figures stand beside those of releases 1.3 and 1.2 in the table.

| target | limit | release 1.4 (signoff-21) | release 1.3 (signoff-19) | release 1.2 (signoff-17) | release 1.1 (signoff-14) | release 1.0 (signoff-10) |
|---|---|---|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | 3,736 | 3,736 | 3,736 | 3,736 |
| bench, coverage, mutants, gate simulation | pass | pass (twelve runs with powerup, also at gate level; lines 99.9%, branches 99.7%, mutants 90%, control mutants 95%) | pass (eleven runs with irq, also at gate level; lines 99.9%, branches 99.7%, mutants 90%, control mutants 100%) | pass (ten runs with freeze; lines 99.9%, branches 99.7%, mutants 90%, control mutants 100%) | pass | pass |
| equivalence, RTL match, structure, crossings | pass | pass, against the resynthesized release 1.4 netlist and the patched RTL | pass, against the resynthesized release 1.3 netlist and the patched RTL | pass, with the spares in and no new allowance | pass | pass |
| setup slack, func, slow corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.174 ns | +0.174 ns | +0.174 ns | +0.073 ns | +0.073 ns |
| setup slack, typical and fast corners, and shift mode | at least 0 | +2.08, +2.79, +15.9 ns | +2.08, +2.79, +15.9 ns | +2.08, +2.79, +15.9 ns | +1.96, +2.71, +32.7 ns | +2.06, +2.77, +12.7 ns |
| hold slack, func and shift, every corner | at least 0 | +0.052 ns (fast) | +0.052 ns (fast) | +0.052 ns (fast) | +0.050 ns (fast) | +0.048 ns (fast) |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met | met |
| clock insertion delay, every sink of clk, routed | at most 2.7 ns | 0.969 to 2.429 ns slow, 0.421 to 1.066 ns fast | 0.969 to 2.429 ns slow, 0.421 to 1.066 ns fast | 0.969 to 2.429 ns slow, 0.421 to 1.066 ns fast | 1.013 to 2.443 ns slow, 0.441 to 1.098 ns fast | 1.013 to 2.174 ns slow, 0.438 to 0.986 ns fast |
| clock skew, registers of clk | reported | 0.690 ns (sign-off); spread 0.728 ns slow, 0.322 ns fast | 0.690 ns (sign-off); spread 0.728 ns slow, 0.322 ns fast | 0.690 ns (sign-off); spread 0.728 ns slow, 0.322 ns fast | 0.682 ns; spread 0.719 ns slow, 0.337 ns fast | 0.322 ns; spread 0.332 ns slow, 0.176 ns fast |
| port skew, clk, func, slow corner | at most 0.5 ns | 0.127 ns | 0.127 ns | 0.127 ns | 0.223 ns | .. |
| clock-pin slew at typical, tree stage | at most 150 ps | tree unchanged; 93 ps routed (sign-off) | tree unchanged; 93 ps routed (sign-off) | 0.149 ns (`flow/checks/clock_slew.tcl`); 93 ps routed (sign-off) | 0.148 ns; 88 ps routed | 0.149 ns; 122 ps routed |
| tree-stage clock estimate against extraction | within 5% | tree unchanged; not run on the ECO layout | tree unchanged; not run on the ECO layout | slow: median 2.9%, latest sink +1.3%; fast: median 1.3% | slow: median 1.7%, latest sink +0.6%; fast: median 1.6% | slow: median 1.0%, latest sink +1.8%; fast: median 1.5% |
| static IR drop | at most 3% a rail | 0.130% (1.56 mV) | 0.130% (1.56 mV) | 0.130% (1.56 mV) | 0.078% (0.94 mV) | 0.149% (1.79 mV) |
| grid on Metal5 and TopMetal1, every rail tied | grid check | pass | pass | pass | pass | pass |
| die area | at most 3,600,000 um² | 3,585,777 um² | 3,585,777 um² | 3,585,777 um² (3:2 within a site) | 3,585,777 um² | 3,585,777 um² |
| router, antenna, macros, LVS, parasitics | clean | clean | clean | clean | clean | clean |
| DRC (kit deck, no waiver) | clean | clean | clean | clean | clean | clean |
| power, workload | at most 76 mW | 72.88 mW (clock 13.76 mW) | 72.87 mW (clock 13.76 mW) | 72.87 mW (clock 13.76 mW) | 70.49 mW (clock 12.39 mW) | 91.27 mW (clock 28.64 mW) |
| power, six-user window, flow estimate | reported | 84.53 mW | 84.52 mW | 84.52 mW (`make power-route`) | 82.18 mW | 102.97 mW at the tree stage |
| layer RC against extraction, worst 1,000 paths | median within 3%, 95% within 8% | 2.16%, 96.4% within 8% | 2.17%, 96.4% within 8% | 2.17%, 96.4% within 8% | 2.12%, worst 7.85% | 2.51%, 100% |
| stage margins | cover the loss to sign-off, at most 0.868 ns | base unchanged; not run on the ECO layout | base unchanged; not run on the ECO layout | losses 0.33, 0.37, 0.31, 0.10 ns against 0.75, 0.70, 0.65, 0.30 ns | losses 0.31, 0.40, 0.41, 0.15 ns | losses 0.33, 0.30, 0.34, 0.13 ns |
| flow's final setup against sign-off | within 0.03 ns | 0.000 ns | 0.000 ns | 0.000 ns | 0.000 ns | 0.000 ns |
| hand-off views read back | within 10 ps of flat timing | 1,082 items pass | 1,082 items pass | 1,082 items pass | 1,082 items pass | 1,082 items pass, within 0.5 ps |
| pin table | equal to release 1.0's | equal | equal | equal (`make pins-check`) | equal | .. |
| scan chains (shift simulation) | all eight shift | the base's chains, unchanged (7 x 1,066 or 1,067 on clk, 187 on hclk), all pass | the base's chains, unchanged (7 x 1,066 or 1,067 on clk, 187 on hclk), all pass | 7 x 1,066 or 1,067 on clk, 187 on hclk, all pass | 7 x 1,030 or 1,031, 171 on hclk | the same |
| spare clusters | plan: about 110 to 130 on 160 and 80 um grids | 134; 28 spares in use (u_spare_000, 001, 002, 004, 014, 080, 095), three of them flops | 134; 24 spares in use (u_spare_000, 001, 002, 004), three of them flops | 134 (3,350 cells, 268 spare flops: 252 clk, 16 hclk), all complete and fixed | none | none |
| spare reach, control register to a free spare flop of its clock | at most 160 um | free flops only, reported: 145.7 um on clk, 126.5 um on hclk | free flops only, reported: 145.7 um on clk, 126.5 um on hclk | 145.7 um (u_tap_input.queue[3][5]) | .. | .. |
| first planned ECO (interrupt near the register file, change near the sequencer) | fits | made in release 1.3 | made: the interrupt in 24 spares, 2.2 to 126.6 um from their connections | u_spare_004, 002, 005 (hclk, 33.5 to 116.7 um); u_spare_009 (clk, 100.1 um) | .. | .. |
| four-state check after each reset | no X on control outputs | pass | pass | pass | pass | pass |
| unit benches | pass | pass (release 1.2's RTL) | pass (release 1.2's RTL) | pass | pass | pass |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,194 in the resynthesized netlist; the layout keeps release 1.2's cells | 67,546 in the resynthesized netlist; the layout keeps release 1.2's cells | 67,361 (spares are added after synthesis) | 67,361 | 67,812 |
| base layers against release 1.2's manifest | equal | equal, 238,424 instances | equal, 238,424 instances | .. | .. | .. |
| masks changed by the ECO | metal and via only | Metal1 to Metal5, Via1 to Via4 (frozen: TopVia1 to TopMetal2 unchanged) | Metal1 to Metal4, Via1 to Via3 (frozen: Via4 to TopMetal2 unchanged) | .. | .. | .. |
| cells added, removed, resized, moved; nets rerouted | 0 cells | 0, 0, 0, 0; 86 nets | 0, 0, 0, 0; 69 nets | .. | .. | .. |
| new paths (1.3: flag, IRQ_ENABLE[2], IRQ_STATUS[2], irq, hrdata[2]; 1.4: the three gate enables) | at least 0 | gate enables: setup at least +2.954 ns slow, hold at least +0.650 ns fast; release 1.3's unchanged (`flow/eco/new_paths.tcl`) | setup at least +3.196 ns slow, hold at least +0.229 ns fast (`flow/eco/new_paths.tcl`) | .. | .. | .. |

Figures of release 1.4 come from run signoff-21 at commit 24f82b7 (sign-off's report and the project
checks in `make signoff`, with `flow/eco/new_paths.tcl`); sign-off's figures equal those of the trial run
eco2-1, whose layout DEF is the same byte for byte. Figures of release 1.3 come from run signoff-19 at commit 1c50e56 (sign-off's report, the project
checks in `make signoff` and `flow/eco/new_paths.tcl` on its database); the rows that the ECO cannot
change (the tree stage, the stage margins) are release 1.2's. Figures of release 1.2 come from run signoff-17 at commit 198159d (sign-off's report and the project
checks in `make signoff`), those of release 1.1 from run signoff-14 at commit 2c00ac6, and those of release
1.0 from run signoff-10 at commit 85ee042. Power by kind and unit before and after is in
runs/signoff-17.rst and `doc/plan.rst`; the spare figures are in runs/signoff-17.rst and `doc/plan.rst`.

## RTL freeze and outline

The RTL is frozen at commit a175c8d (the twiddle ROM generator change before it, bc19106, removed only
unreachable entries). After freeze an RTL change needs a reason from a report, a review or a failing
test. The clock gates of commits bf6d4a3 and 2476fe8 have the power report of release 1.0 as theirs
(91.3 mW at the workload, 2,229 registers outside every clock gate); with them synthesis gives 67,361
logic cells. The first synthesis fixed the outline:

| figure | value |
|---|---|---|
| logic cells (buffers and ties aside), LANES = 2 | 67,757 |
| standard-cell area at synthesis | 1,040,171 um² |
| macro area (nine SRAMs) | 786,959 um² |
| core | 2,296.32 x 1,530.90 um (3:2), 3,515,436 um² |
| die | 2,319.36 x 1,546.02 um (3:2 within a site; 2,316.48 x 1,553.58 um until run signoff-5) |
| utilization at the start (cells and macros over the core) | 52.0% |
| utilization of the final layout | 58.5% (88,233 placed cells without fill and decap, run signoff-10) |

LANES stays at 2. The tail unit at LANES = 1 saves about 5,000 cells, which leaves the count far above
32,000 either way, because the kit has no full-adder cell and the transform, the combiner and the tail
lanes need 24 multipliers between them. The size is 2.1 times the plan; the outline grew from the plan's
2,020 x 1,345 um with it.

## Open items

- CI misses the requirements' aim of 20 minutes: `make ci` took 20.2 to 22.0 minutes on eight cores
  (run ci-1 at commits a5bfcd0, 6093fba and 620d145) and 20.3 on fifteen (a5bfcd0), down from 38.8 on
  eight cores at 7bc8734. It must build the legalized placement to check it, and the flow from synthesis
  to that database took 18.5 minutes with nothing beside it and 20.0 to 21.8 with the other checks beside
  it, in the idle scheduling class, where they end first.
- The ECO stage learns which spares are in the way by routing again, about six minutes a pass (two
  passes for releases 1.3 and 1.4). The base router ran Metal2 over spare outputs that had no net, and every o21ai
  spare near the register file is covered that way; a later base should keep spare outputs clear.
- An ECO branch ends on its base net's wire below Metal5. Where it ends on a via enclosure or a router
  patch, the splice adds a short wire inside the existing metal so that extraction joins it (two nets in
  release 1.3); the router's checker and sign-off judge the result, but no separate proof covers it.
- Sign-off pairs registers by name. flow/eco/synth_names.py gives the resynthesized netlist the spare
  names of the patch's flops and pairs the recoded slot register's generated names in netlist order;
  equivalence then proves every register. The RTL check pairs the three new registers through
  `[[retimed]]`, so they rest on its random runs there.
- The unit benches run on release 1.2's RTL only; the patches of releases 1.3 and 1.4 are covered by the
  whole-block bench.
  The model patch notes valid-bit changes at block starts only, since the model has no core reset.
- Setup closes with 0.174 ns to spare at the slow corner (signoff-17). The worst path runs from
  u_feed.capture_stage[4] into the combiner; on signoff-16, whose post-route repair ended elsewhere, the
  same path had +0.074 ns, so the margin depends on the post-route rounds more than on the tree. The
  transform's stage-4 paths are at +0.289 ns (`flow/checks/fft_stage4_probe.tcl`).
- The spares cost 2.8 mW at the tree stage (run spares-1) and 2.4 mW at sign-off, more than the 2 mW
  estimated, because the flops of a cluster on the coarse grid get a leaf buffer of their own.
- Chain 3 holds no spare flop, since its band of the core has no coarse grid row; the chains stay
  balanced by length. Release 1.3 used 24 spares of four hclk clusters; the sequencer change of the
  plan's sizing case has not been made, and its cluster (u_spare_009) is still free.
- `make signoff-base`, release 1.2's own sign-off of the rebuilt base, was not run for release 1.3; its
  final database equals signoff-17's in every instance (runs manifest-1 and signoff-19).
- The global-route stage reads -1.28 ns on the weight unit's divider, from two nets whose global-route
  guides loop over the same gcells. Extraction of the routed layout does not confirm it (+0.074 ns), but
  the stage's repair works against it and the stage margin check counts it.
- Global routing leaves one fanout violator (u_config_sync.holding[41]: five loads and four antenna
  diodes), which the post-route stage repairs.
- After routing, repair_design and repair_timing still time the nets they change with wire loads
  (EST-0027). SRAM inputs over their slew limit and slow loads on paths below the setup margin are
  buffered by name instead. The electrical ECO's setup branch has mended a planted miss by sizing (run
  eco-7); buffering for setup on the routed layout has not been seen to work there.
- Seven gates open in reset as well as on their enable, because a reset held low from power-up has no
  falling edge in simulation and their registers would otherwise take reset values only on a clock edge:
  u_sequencer.u_block_gate, u_status_sync.u_status_gate, u_config_sync.u_config_gate,
  u_regfile.u_register_gate, and, from release 1.4, u_fft.u_clock_gate, u_tail.u_clock_gate and
  u_weight.u_clock_gate. The other seven gates serve registers without a reset.
- Three mutants survive in the sign-off draw (a long block counter, a busy flag that only holds a clock
  gate open, and a repeated capture write). `tb/README.rst` gives the reasons.
- Release 1.4's RTL moves the draw in the weight unit, and a fourth mutant survives there: the lost reset
  of u_weight.fetch (control mutants 19 of 20, against a bar of 70%; run eco2-1). The weight gate now opens
  in reset, so the flop loads `read_grant`, which the reset holds at 0, on the first clock edge of every
  core reset, and a reset of the minimum 8 cycles always has that edge. In simulation no port differed from
  the unmutated design in any of the 12 runs, and with the old gate the reset_core run catches the mutant.
  No legal input was found that shows it; sign-off's proof of equivalence did not finish in its time.
- Release 1.4 changes Metal5 and Via4 as well as Metal1 to Metal4. The flow places each unit clock gate
  near its register tree, 200 to 420 um from the logic that drives its enable, so all three enables run on
  Metal5, and the transform's can be reached only by routing its wire again. A later base should keep
  spare-reachable wiring below Metal5 at gate enables too.
- The power-up fault shows only from random start values with the core reset synchronizer at 0:
  sign-off's bench starts every register at 0, where `powerup` passes on release 1.3's RTL as well, and
  its gate simulation does not set the synchronizer. `tests/powerup/run.sh` covers it at LANES = 2 only,
  since the bench passes no parameter to the design. The powerup run makes the workload case's own
  register writes (NOISE and IRQ_ENABLE) before its traffic, because the case's reference depends on them.
- The transform's delay line keeps both ports enabled on every `advance` cycle; the saving of about
  0.5 mW at six users was not taken, because the read port must cover the drain cycles before idle slots.
- The static IR figure feeds every TopMetal1 strap along its length. It holds only if the chip's
  TopMetal2 lands on every strap at most every 200 um (`doc/integration.rst`); no chip bump map was given.
- The decap density rests on an assumed 10% share of the charge per cycle; no dynamic IR analysis was run.
- The kit deck's density rules were not run by sign-off, and the stricter antenna deck was not run.
- DRC and LVS treat the kit's three SRAM macros as black boxes and do not check inside them.
- The fast Liberty model carries the early clock-to-output at each output, for hold at the chip, and is
  optimistic for setup at the fast corner by up to 1.07 ns (hrdata). The models carry no derate.
- Icarus Verilog cannot elaborate the RTL, so the four-state check runs on the synthesized netlist.

## Using the repository

| command | what it does |
|---|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the bench and the power-up reset run on release 1.4's patched RTL, the unit benches, the flow through legalized placement, the floorplan check on the floorplan and on that placement (build/place/fde.odb), and `signoff run --early` on the global placement |
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing with decap, post-route repair, shift-mode hold ECO, electrical ECO, fill, GDS |
| `make signoff` | release 1.4: `make`, the manifest check of the base, the ECO stage (`make eco2`) and the resynthesis of the patched RTL (`make eco2-synth`), then `signoff run signoff/fde_eco2.toml --record` beside the project's checks on the ECO layout, the new-path timing, the views, the pin-table comparison, the routed power estimate and the power-up run |
| `make signoff-base` | release 1.2 on the rebuilt base: `make`, then `signoff run signoff/fde.toml --record` beside the project's own checks, the views, the pin-table comparison and the routed power estimate, then the stage margins, the worst paths and the breakdown of sign-off's power table; 139 minutes on 15 cores in run signoff-17 |
| `make manifest-check` | compares build/final/fde.odb with the manifest of release 1.2's base layers |
| `make eco2`, `make eco2-src`, `make eco2-synth` | release 1.4's ECO stage on the base's final database (release 1.3's and 1.4's patch netlists), its patched sources, and their resynthesis |
| `make eco1`, `make eco1-src`, `make eco1-synth` | the same for release 1.3, which `signoff run signoff/fde_eco1.toml` judges |
| `make powerup`, `make powerup-1.3` | the power-up run from random start values on release 1.4's sources, and on release 1.3's RTL with release 1.4's bench, where it fails |
| `make views`, `make views-check` | the hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, pin table) and their read-back check |
| `make unit` | the unit benches of the transform, tail, weight, engine, interfaces and feed |
| `make power-cts`, `make power-route` | the flow's power estimate at the tree stage or on the final layout, over the whole workload run and the six-user window (`POWER_DATABASE`, `POWER_OUT` for other databases) |
| `make power-breakdown` | sign-off's per-instance power table by unit and kind |
| `make place`, `make scan`, `make cts`, `make groute`, `make droute`, `make postroute`, `make eco`, `make eco-electrical`, `make final` | one stage and those before it |
| `python3 model/cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

Tools the project needs, as installed on the machine: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD with `sta`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP
SG13G2 PDK in `$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`, whose IHP platform gives the
extraction rules that the routed stages read (`flow/extract.tcl`). `make` stops at the post-route stage if
`FLOW_HOME` is not set. `.ci/run` installs the Debian packages it uses and then runs `make ci`, which
stops before routing and needs no `FLOW_HOME`.

## Documents

- `doc/plan.rst`: the specification, with number formats, job order, memories, clocks, resets,
  floorplan, clock tree and gates, grid, stage margins, decap and power.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/integration.rst`: what the chip needs: views, pins, clocks, supplies, scan, resets and SRAMs.
- `doc/flow.rst`: how to take a block through the flow, and how to make a metal-only ECO.
- `doc/design_review.rst`: the review findings and their fixes.
- `runs/`: the table of runs and a record of each run that decided something.
