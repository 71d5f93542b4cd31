# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow from RTL to GDS.

![routed layout of run signoff-14, without fill](runs/signoff-14.png)

The picture is the routed layout of run signoff-14 (release 1.1) without fill: the nine SRAMs along the outline with
their pin edges facing the core, the Metal5 straps (blue, horizontal) and the TopMetal1 straps (grey,
vertical) of the grid, and the standard cells and decap cells (green). The die is 2,319.36 x 1,546.02 um.

## Status

**Release 1.1 is the signed-off release**: the layout, RTL, constraints and flow of commit 2c00ac6,
recorded by commit 41ec6c6 (runs signoff-14 and signoff-15). Its closure run signoff-14, one
`make signoff` from a clean checkout with an empty `HOME` and `build/`, ended in `SIGNOFF PASS` with every
project check passing, and `signoff run signoff/fde.toml --release` on that layout (run signoff-15) ended
in `SIGNOFF PASS`. It draws 70.49 mW at the workload against the goal of at most 76 mW.

**Release 1.2 is not signed off yet.** It adds 134 clusters of spare cells to the base layers (19 spares
and 6 ties each, 268 spare flops on the free clk and hclk trees, stitched into the chains), so that a late
fix can be made in the metal masks alone, with the same outline, pins, macros, grid, targets and power
goal. Its first full run, signoff-16 at commit de25684, ended in `SIGNOFF FAIL` on one check: six spare tie
nets had partial parasitics, because the router joined the two inputs of an xor2_1 on one tie through a
pin. Every other sign-off check and every project check passed there, at 72.88 mW, +0.074 ns setup and
+0.051 ns hold. Commit 198159d gives each spare's inputs their own ties; its full run had not finished when
this README was written, so `signoff/pending` lists the parasitics check.

**Release 1.0** is commit 85ee042, recorded by commit d6168d8 (runs signoff-10 and signoff-11).

Work of release 1.2 on main: the spare clusters, made and fixed in the global stage around a first
placement that finds the control logic (`flow/spares.tcl`, `doc/flow.rst`), with the floorplan check
counting them by type, their spare flops in each chain and the reach from every control register to a
free spare flop of its clock (runs spares-1 and signoff-16); the sizing case of the first planned ECO in
`doc/plan.rst`; the clusters for the chip team in `doc/integration.rst`; and the sixth design review.
It also carries the fixes of the findings on release 1.1: the branch buffers of the gated trees moved to
their loads, which clocks the transform's stage-4 registers 0.086 ns earlier (run cts-4, signoff-16); a
bench run, freeze, that holds the output FIFO at seven chips through the T slots and makes the sign-off
mutant check catch the feed's tap-capture mutant (`tb/README.rst`); ECO rounds that route again only the
nets they change, 19 and 28 nets in place of about 2,600 (run postroute-10), with pin swaps counted as
changed; and an electrical ECO that repairs on the extracted parasitics of the unchanged nets, seen to
mend a planted setup miss (run eco-7).

| target | limit | release 1.1 (signoff-14) | release 1.0 (signoff-10) |
|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | 3,736 |
| bench, coverage, mutants, gate simulation | pass | pass | pass (lines 99.9%, branches 99.8%, mutants 90%, control mutants 100%) |
| equivalence, RTL match, structure, crossings | pass | pass | pass |
| setup slack, func, slow corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.073 ns | +0.073 ns |
| setup slack, typical and fast corners, and shift mode | at least 0 | +1.96, +2.71, +32.7 ns | +2.06, +2.77, +12.7 ns |
| hold slack, func and shift, every corner | at least 0 | +0.050 ns (fast) | +0.048 ns (fast) |
| slew, capacitance, fanout | Liberty and SDC limits | met | met; worst SRAM input slew 0.580 ns of 0.595 ns (slow) |
| clock insertion delay, every sink of clk, routed | at most 2.7 ns | 1.013 to 2.443 ns slow, 0.441 to 1.098 ns fast | 1.013 to 2.174 ns slow, 0.438 to 0.986 ns fast |
| clock skew, registers of clk | reported | 0.682 ns (sign-off); spread 0.719 ns slow, 0.337 ns fast | 0.322 ns (sign-off); spread 0.332 ns slow, 0.176 ns fast |
| clock-pin slew at typical, tree stage | at most 150 ps | 0.148 ns (`flow/checks/clock_slew.tcl`); 88 ps routed (sign-off) | 0.149 ns; 122 ps routed |
| tree-stage clock estimate against extraction | within 5% | slow: median 1.7%, latest sink +0.6%; fast: median 1.6% | slow: median 1.0%, latest sink +1.8%; fast: median 1.5% |
| static IR drop | at most 3% a rail | 0.078% (0.94 mV) | 0.149% (1.79 mV) |
| grid on Metal5 and TopMetal1, every rail tied | grid check | pass | pass |
| die area | at most 3,600,000 um² | 3,585,777 um² (3:2 within a site) | 3,585,777 um² |
| router, antenna, macros, LVS | clean | clean | clean |
| DRC (kit deck, no waiver) | clean | clean | clean |
| power, workload | at most 76 mW (goal of release 1.1) | 70.49 mW (clock 12.39 mW) | 91.27 mW (clock 28.64 mW) |
| power, six-user window, flow estimate | reported | 82.18 mW (`make power-route`) | 102.97 mW at the tree stage (`make power-cts`) |
| layer RC against extraction, worst 1,000 paths | median within 3%, 95% within 8% | 2.12%, worst 7.85% | 2.51%, 100% |
| stage margins | cover the loss to sign-off, at most 0.868 ns | losses 0.31, 0.40, 0.41, 0.15 ns against 0.75, 0.70, 0.65, 0.30 ns | losses 0.33, 0.30, 0.34, 0.13 ns |
| flow's final setup against sign-off | within 0.03 ns | 0.000 ns | 0.000 ns |
| hand-off views read back | within 10 ps of flat timing | 1,082 items pass | 1,082 items pass, within 0.5 ps |
| pin table | equal to release 1.0's | equal (`make pins-check`) | .. |
| scan chains (shift simulation) | all eight shift | 7 x 1,030 or 1,031 on clk, 171 on hclk, all pass | the same |
| four-state check after each reset | no X on control outputs | pass | pass |
| unit benches | pass | pass | pass |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,361 | 67,812 |

Figures of release 1.1 come from run signoff-14 at commit 2c00ac6 (sign-off's report and the project
checks in `make signoff`), those of release 1.0 from run signoff-10 at commit 85ee042. Power by kind and
unit before and after is in runs/signoff-14.rst and `doc/plan.rst`.

## RTL freeze and outline

The RTL is frozen at commit a175c8d (the twiddle ROM generator change before it, bc19106, removed only
unreachable entries). After freeze an RTL change needs a reason from a report, a review or a failing
test. The clock gates of commits bf6d4a3 and 2476fe8 have the power report of release 1.0 as theirs
(91.3 mW at the workload, 2,229 registers outside every clock gate); with them synthesis gives 67,361
logic cells. The first synthesis fixed the outline:

| figure | value |
|---|---|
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

- Release 1.2 is not signed off: the full run of 198159d, whose spare ties fix the parasitics check of
  signoff-16, has not finished (`signoff/pending`).
- Setup closes with about 0.074 ns to spare at the slow corner. On signoff-16 the worst path runs from
  u_feed.capture_stage[4] into the combiner (+0.0738 ns), the transform's stage-4 output paths follow at
  +0.0758 ns, and the weight unit's product path at about +0.11 ns. Moving the transform tree's branch
  buffers took 0.086 ns off the stage-4 launch clock, but the feed path, which was as close in release
  1.1, now sets the margin.
- The spares cost 2.8 mW at the tree stage (run spares-1), more than the 2 mW estimated, because the
  flops of a cluster on the coarse grid get a leaf buffer of their own. Sign-off read 72.88 mW on
  signoff-16.
- The global-route stage reads -1.28 ns on the weight unit's divider, from two nets whose global-route
  guides loop over the same gcells. Extraction of the routed layout does not confirm it (+0.074 ns), but
  the stage's repair works against it and the stage margin check counts it.
- Global routing leaves one fanout violator (u_config_sync.holding[41]: five loads and four antenna
  diodes), which the post-route stage repairs.
- After routing, repair_design and repair_timing still time the nets they change with wire loads
  (EST-0027). SRAM inputs over their slew limit and slow loads on paths below the setup margin are
  buffered by name instead. The electrical ECO's setup branch has mended a planted miss by sizing (run
  eco-7); buffering for setup on the routed layout has not been seen to work there.
- Four gates open in reset as well as on their load enable, because a reset held low from power-up has
  no falling edge in simulation and their registers would otherwise take reset values only on a clock edge.
- Three mutants survive in the sign-off draw (a long block counter, a busy flag that only holds a clock
  gate open, and a repeated capture write). `tb/README.rst` gives the reasons.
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
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the unit benches, the flow through global placement, the floorplan check, and `signoff run --early` on the placed database |
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing with decap, post-route repair, shift-mode hold ECO, electrical ECO, fill, GDS |
| `make signoff` | `make`, then the whole `signoff run --record` beside the project's own checks, the views, the pin-table comparison and the routed power estimate, then the stage margins, the worst paths and the breakdown of sign-off's power table; 152 minutes on 15 cores in run signoff-14 |
| `make views`, `make views-check` | the hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, pin table) and their read-back check |
| `make unit` | the unit benches of the transform, tail, weight, engine, interfaces and feed |
| `make power-cts`, `make power-route` | the flow's power estimate at the tree stage or on the final layout, over the whole workload run and the six-user window (`POWER_DATABASE`, `POWER_OUT` for other databases) |
| `make power-breakdown` | sign-off's per-instance power table by unit and kind |
| `make place`, `make scan`, `make cts`, `make groute`, `make droute`, `make postroute`, `make eco`, `make eco-electrical`, `make final` | one stage and those before it |
| `python3 model/cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

Tools the project needs, as installed on the machine: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD with `sta`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP
SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs the Debian packages it uses and then runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with number formats, job order, memories, clocks, resets,
  floorplan, clock tree and gates, grid, stage margins, decap and power.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/integration.rst`: what the chip needs: views, pins, clocks, supplies, scan, resets and SRAMs.
- `doc/flow.rst`: how to take a block through the flow.
- `doc/design_review.rst`: the review findings and their fixes.
- `runs/`: the table of runs and a record of each run that decided something.
