# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow from RTL to GDS.

![routed layout of run signoff-5, without fill](runs/signoff-5.png)

The picture is the routed layout of run signoff-5 without fill: the nine SRAMs along the outline with
their pin edges facing the core, the Metal5 straps (blue, horizontal) and the TopMetal1 straps (grey,
vertical) of the grid, and the standard cells and decap cells (green). The die is 2,319.36 x 1,546.02 um.

## Status

The block is **not signed off**. The closure run, signoff-5, is one `make signoff` from a clean checkout
at commit e94c6d3 that ran from synthesis to its verdict without a restart (`runs/signoff-5.rst`). It
ended in `SIGNOFF FAIL` on one item, shift-mode hold at the fast corner (-0.027 ns, one endpoint from
scan_en), with every other sign-off check passing, DRC and LVS included. Of the project's own checks
only the tree-stage clock estimate missed, at the fast corner. The table gives signoff-5's figures.

The shift-mode hold ECO then ran on signoff-5's layout at commit 525fedf, timing the fast corner alone
(run eco-2, 59 delay cells), and the whole `signoff run` on that layout (run signoff-6) read the scan_en
path as met but found a new hold miss of 0.0005 ns at the fast corner, from tap_i[2] to the u_taps SRAM's
A_DIN[18], in both modes. The ECO read input-port hold from an SDC read before extraction, 0.025 ns above sign-off; run eco-3
reads it again after extraction and then matches sign-off (`runs/eco-3.rst`). On the eco-3 layout, which
the committed flow builds, the whole `signoff run` (run signoff-7) met every setup and hold item, but the
ECO's delay cells drive the u_taps SRAM's A_DIN[20] at 0.649 ns against its 0.595 ns slew limit at the
slow corner; that miss stands in `signoff/pending`.

Release 1.0 has not been made: it needs a `make signoff` from a clean checkout that ends in
`SIGNOFF PASS` with every project check passing, and `signoff run --release` on that layout. None of
signoff-5, -6 and -7 passed, so `--release` was not run. The commits after e94c6d3 change the ECO
stage (c219355, 525fedf, 39859d7), records and documents.

| target | limit | measured | run |
|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | signoff-5 |
| bench, coverage, mutants, gate simulation | pass | pass (lines 99.9%, branches 99.8%, mutants 90%, control mutants 100%) | signoff-5 |
| equivalence, RTL match, structure, crossings | pass | pass | signoff-5 |
| setup slack, func, slow corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.0008 ns | signoff-5 |
| setup slack, typical and fast corners, and shift mode | at least 0 | +2.07, +2.77, +13.4 ns | signoff-5 |
| hold slack, func, every corner | at least 0 | +0.0065 ns (fast) | signoff-5 |
| hold slack, shift, every corner | at least 0 | -0.027 ns (fast, 1 endpoint, scan_en); -0.0005 ns (fast, tap_i[2]) after eco-2 | signoff-5, signoff-6 |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff-5 |
| clock insertion delay, every sink of clk, routed | at most 2.7 ns | 1.000 to 2.194 ns slow, 0.429 to 0.999 ns fast | signoff-5, `flow/checks/insertion_delay.tcl` |
| clock skew, registers of clk | reported | 0.343 ns (sign-off); spread 0.354 ns slow, 0.191 ns fast | signoff-5, `flow/checks/clock_skew.tcl` |
| tree-stage clock estimate against extraction | within 5% | slow: median 1.0%, latest sink -2.5%; fast: median 5.3% (miss) | signoff-5, `flow/checks/clock_rc.tcl` |
| static IR drop | at most 3% a rail | 0.154% (1.85 mV, fed over the TopMetal1 block pins) | signoff-5 |
| grid on Metal5 and TopMetal1, every rail tied | grid check | pass; Metal5 straps of 1.0 um at 75.6 um over the core | signoff-5 |
| die area | at most 3,600,000 um² | 3,585,777 um² (3:2 within a site) | signoff-5 |
| router, antenna, macros, LVS | clean | clean | signoff-5 |
| DRC (kit deck, no waiver) | clean | clean | signoff-5 |
| power, workload | reported | 91.2 mW (clock 28.7 mW) | signoff-5 |
| layer RC against extraction, worst 1,000 paths | median within 3%, 95% within 8% | 2.20%, 100% | signoff-5, `flow/checks/rc_correlation.tcl` |
| stage margins | cover the loss to sign-off, at most 0.868 ns | losses 0.33, 0.30, 0.40, 0.12 ns against 0.75, 0.70, 0.65, 0.30 ns | signoff-5, `make margins` |
| flow's final setup against sign-off | within 0.03 ns | 0.000 ns | signoff-5 |
| hand-off views read back | within 10 ps of flat timing | 1,082 items pass, within 1 ps | signoff-5, `make views-check` |
| scan chains (shift simulation) | all eight shift | 7 x 1,030 or 1,031 on clk, 171 on hclk, all pass | signoff-5, `make scan-sim` |
| four-state check after each reset | no X on control outputs | pass | signoff-5, `make fourstate` |
| unit benches | pass | pass | signoff-5, `make unit` |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,812 | synthesis of signoff-5 |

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
| utilization of the final layout | 58.4% (88,120 placed cells without fill and decap, run signoff-5) |

LANES stays at 2. The tail unit at LANES = 1 saves about 5,000 cells, which leaves the count far above
32,000 either way, because the kit has no full-adder cell and the transform, the combiner and the tail
lanes need 24 multipliers between them. The size is 2.1 times the plan; the outline grew from the plan's
2,020 x 1,345 um with it.

## Open items

- Slew at u_tap_input.u_taps.u_macro/A_DIN[20] is 0.649 ns against 0.595 ns at the slow corner on the
  layout of eco-3 (run signoff-7), behind a delay cell of the shift-mode hold ECO, which repairs no slew
  after its hold repair. It stands in `signoff/pending`. The layout of eco-2 (run signoff-6) missed hold
  by 0.0005 ns at one input-port path instead, and signoff-5's by 0.027 ns at scan_en.
- The ECO stage reroutes every signal net, which moves marginal paths (+0.0065 to -0.0005 ns from
  signoff-5 to signoff-6).
- The tree-stage clock estimate is 5.3% early at the median sink at the fast corner, against the 5%
  limit of `flow/checks/clock_rc.tcl` (run signoff-5). At the slow corner, where the 2.7 ns cap binds and
  the tree check stops the flow, it is within 1.0% at the median and 2.5% at the latest sink. The clock
  wire RC leaves out via resistance; a fit with it has not been tried. It stands in `signoff/pending`.
- Setup closed with 0.0008 ns to spare at sign-off on signoff-5, and func hold at the fast corner with
  0.0065 ns. The post-route stage repairs only when an endpoint is below zero, so it left the routed
  layout as it was; it does not repair to its 0.15 ns margin.
- The static IR figure feeds every TopMetal1 strap along its length. It holds only if the chip's
  TopMetal2 lands on every strap at most every 200 um (`doc/integration.rst`); no chip bump map was given.
- The decap density rests on an assumed 10% share of the charge per cycle; no dynamic IR analysis was run.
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
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing with decap, post-route repair, shift-mode hold ECO, fill, GDS |
| `make signoff` | `make`, then the whole `signoff run --record` beside the project's own checks and the views, then the stage-margin check; about 2.5 hours on 15 cores |
| `make views`, `make views-check` | the hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, pin table) and their read-back check |
| `make unit` | the unit benches of the transform, tail, weight, engine and interfaces |
| `make place`, `make scan`, `make cts`, `make groute`, `make droute`, `make postroute`, `make eco`, `make final` | one stage and those before it |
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
