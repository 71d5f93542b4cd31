# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow from RTL to GDS.

![routed layout of run signoff-10, without fill](runs/signoff-10.png)

The picture is the routed layout of run signoff-10 without fill: the nine SRAMs along the outline with
their pin edges facing the core, the Metal5 straps (blue, horizontal) and the TopMetal1 straps (grey,
vertical) of the grid, and the standard cells and decap cells (green). The die is 2,319.36 x 1,546.02 um.

## Status

The block is **signed off**. The closure run, signoff-10, is one `make signoff` from a clean checkout
at commit 85ee042 with an empty `HOME` and `build/`, which ran from synthesis to its verdict without a
restart in 161 minutes and ended in `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels and
faults have nothing to judge, and record wrote `runs/signoff.csv` instead of comparing with it), with every project check passing: floorplan and scan check, scan shift
simulation, four-state check, unit benches, insertion delay, the tree-stage clock estimate, layer RC
correlation, the views' read-back and the stage margins (`runs/signoff-10.rst`). The table gives
signoff-10's figures.

This is **release 1.0**: the layout, RTL, constraints and flow of commit 85ee042, whose clean
`make signoff` (signoff-10) was followed by `signoff run signoff/fde.toml --release` on that layout (run
signoff-11, `runs/signoff-11.rst`), which ended in `SIGNOFF PASS` with the run's figures within 2% of
`runs/signoff.csv` (record 16 of 16). Release 1.0 is commit 85ee042 (its layout and flow), recorded by commit d6168d8; the commits
after 85ee042 change only `runs/`, `doc/` and this README. At a release the tool leaves out the kit's
extra DRC rules, which signoff-10 ran and passed on the same GDS.

Closed: the core grid on Metal5 and TopMetal1, decap cells, the 3:2 outline within the area goal, the
clock wire RC at the tree stage (within 1.5% of extraction at the median sink at both corners), the flow's
final setup equal to sign-off's, the measured stage margins, the hand-off views and their read-back,
the integration notes and the flow guide. signoff/pending is empty. Open: the items under Open items
below, none of which fails a check.

| target | limit | measured | run |
|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | signoff-10 |
| bench, coverage, mutants, gate simulation | pass | pass (lines 99.9%, branches 99.8%, mutants 90%, control mutants 100%) | signoff-10 |
| equivalence, RTL match, structure, crossings | pass | pass | signoff-10 |
| setup slack, func, slow corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.073 ns | signoff-10 |
| setup slack, typical and fast corners, and shift mode | at least 0 | +2.06, +2.77, +12.7 ns | signoff-10 |
| hold slack, func and shift, every corner | at least 0 | +0.048 ns (fast) | signoff-10 |
| slew, capacitance, fanout | Liberty and SDC limits | met; worst SRAM input slew 0.580 ns of 0.595 ns (slow) | signoff-10 |
| clock insertion delay, every sink of clk, routed | at most 2.7 ns | 1.013 to 2.174 ns slow, 0.438 to 0.986 ns fast | signoff-10, `flow/checks/insertion_delay.tcl` |
| clock skew, registers of clk | reported | 0.322 ns (sign-off); spread 0.332 ns slow, 0.176 ns fast | signoff-10, `flow/checks/clock_skew.tcl` |
| tree-stage clock estimate against extraction | within 5% | slow: median 1.0%, latest sink +1.8%; fast: median 1.5% | signoff-10, `flow/checks/clock_rc.tcl` |
| static IR drop | at most 3% a rail | 0.149% (1.79 mV, fed over the TopMetal1 block pins) | signoff-10 |
| grid on Metal5 and TopMetal1, every rail tied | grid check | pass; Metal5 straps of 1.0 um at 75.6 um over the core | signoff-10 |
| die area | at most 3,600,000 um² | 3,585,777 um² (3:2 within a site) | signoff-10 |
| router, antenna, macros, LVS | clean | clean | signoff-10 |
| DRC (kit deck, no waiver) | clean | clean | signoff-10 |
| power, workload | reported | 91.3 mW (clock 28.6 mW) | signoff-10 |
| layer RC against extraction, worst 1,000 paths | median within 3%, 95% within 8% | 2.51%, 100% | signoff-10, `flow/checks/rc_correlation.tcl` |
| stage margins | cover the loss to sign-off, at most 0.868 ns | losses 0.33, 0.30, 0.34, 0.13 ns against 0.75, 0.70, 0.65, 0.30 ns | signoff-10, `make margins` |
| flow's final setup against sign-off | within 0.03 ns | 0.000 ns | signoff-10 |
| hand-off views read back | within 10 ps of flat timing | 1,082 items pass, within 0.5 ps | signoff-10, `make views-check` |
| scan chains (shift simulation) | all eight shift | 7 x 1,030 or 1,031 on clk, 171 on hclk, all pass | signoff-10, `make scan-sim` |
| four-state check after each reset | no X on control outputs | pass | signoff-10, `make fourstate` |
| unit benches | pass | pass | signoff-10, `make unit` |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,812 | synthesis of signoff-10 |

## RTL freeze and outline

The RTL is frozen at commit a175c8d (the twiddle ROM generator change before it, bc19106, removed only
unreachable entries). After freeze an RTL change needs a reason from a report, a review or a failing
test. The first synthesis fixed the outline:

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

- The worst SRAM data-input slew is 0.580 ns against the macro's 0.595 ns limit at the slow corner
  (u_tap_input.u_taps.u_macro/A_DIN[17], run signoff-10), the least margin of any electrical figure.
- The hold ECO and the electrical ECO route every signal net again, which moves marginal paths by a few
  tens of picoseconds (+0.007 to +0.045 ns of setup in run eco-4). The electrical ECO repairs functional
  setup and hold when the hold ECO leaves a miss. On planted misses (run eco-5) it repaired the hold miss,
  but its slew repair is timed with wire load models and left a 0.81 ns SRAM input slew, and it never saw
  the planted setup miss before its reroute. It now fails when a miss is left after repair. A setup
  repair by this stage has not been shown yet.
- The tree builder keeps the old clock wire value, so the clock estimate's via share (fitted on the tree
  of signoff-5) was checked on signoff-10's routing of that same tree, not on a new tree.
- The post-route stage repairs only when an endpoint is below zero; on signoff-10 the routed layout had
  +0.120 ns and was kept.
- The static IR figure feeds every TopMetal1 strap along its length. It holds only if the chip's
  TopMetal2 lands on every strap at most every 200 um (`doc/integration.rst`); no chip bump map was given.
- The decap density rests on an assumed 10% share of the charge per cycle; no dynamic IR analysis was run.
- The kit deck's density rules were not run by sign-off, and the stricter antenna deck was not run.
- DRC and LVS treat the kit's three SRAM macros as black boxes and do not check inside them (the tool's
  note on signoff-10 and signoff-11).
- The fast Liberty model carries the early clock-to-output at each output, for hold at the chip, and is
  optimistic for setup at the fast corner by up to 1.07 ns (hrdata). The models carry no derate.
- Three mutants survive in the sign-off draw (a long block counter, a busy flag that only holds a clock
  gate open, and a repeated capture write). `tb/README.rst` gives the reasons; the block counter is
  caught by a unit bench, which the sign-off check does not run.
- The weight unit's product path has about 58 cell levels in one cycle. It passes after extraction
  but leaves the least room of the weight unit's paths.
- Icarus Verilog cannot elaborate the RTL, so the four-state check runs on the synthesized netlist.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the unit benches, the flow through global placement, the floorplan check, and `signoff run --early` on the placed database |
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing with decap, post-route repair, shift-mode hold ECO, electrical ECO, fill, GDS |
| `make signoff` | `make`, then the whole `signoff run --record` beside the project's own checks and the views, then the stage-margin check; about 2.7 hours on 15 cores |
| `make views`, `make views-check` | the hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, pin table) and their read-back check |
| `make unit` | the unit benches of the transform, tail, weight, engine and interfaces |
| `make place`, `make scan`, `make cts`, `make groute`, `make droute`, `make postroute`, `make eco`, `make eco-electrical`, `make final` | one stage and those before it |
| `python3 model/cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

Tools the project needs, as installed on the machine: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD with `sta`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP
SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs the Debian packages it uses and then runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with number formats, job order, memories, clocks, resets,
  floorplan, clock tree, grid, decap and stage margins.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/integration.rst`: what the chip needs: views, pins, clocks, supplies, scan, resets and SRAMs.
- `doc/flow.rst`: how to take a block through the flow.
- `doc/design_review.rst`: the review findings and their fixes.
- `runs/`: the table of runs and a record of each run that decided something.
