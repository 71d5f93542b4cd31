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

**Release 1.0 is the signed-off release**: the layout, RTL, constraints and flow of commit 85ee042,
recorded by commit d6168d8. Its closure run signoff-10, one `make signoff` from a clean checkout with an
empty `HOME` and `build/`, ended in `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels and faults
have nothing to judge, and record wrote `runs/signoff.csv`) with every project check passing, and
`signoff run signoff/fde.toml --release` on that layout (run signoff-11) ended in `SIGNOFF PASS` with
record 16 of 16. At a release the tool leaves out the kit's extra DRC rules, which signoff-10 ran and
passed on the same GDS. The table gives signoff-10's figures.

**Release 1.1, power at most 76 mW at the workload, is not made yet.** Main now carries its changes:
clock gates on eleven register banks (1,203 registers), a clock tree sized to its loads (buf_4 leaves,
no dummy loads, a root buffer after every bank gate), the flow's own power estimate, a clock-pin slew
check after the tree stage, and a pin table compared with release 1.0's. The flow's estimate at the tree
stage falls from 90.31 mW (release 1.0's tree stage) to 69.07 mW over the whole workload run, and from
102.97 to 80.94 mW over the six-user window (runs power-2 and signoff-12); on release 1.0 that estimate
lay 1.1% below sign-off. Sign-off's own power check, run alone on the detailed-routed layout of
signoff-12 (before the post-route repair, the hold ECO and fill), gives 70.14 mW with 12.35 mW in the
clock tree and passes the 76 mW goal item (run power-3); that is a partial check of a layout that is
not final, not a sign-off of it. The release run signoff-12, one
`make signoff` at commit f3d51b1 from a clean checkout, stopped in the post-route stage's second repair
round (RSZ-0074) after the tree stage and global routing had passed their checks; commit ba909df repairs
setup after routing by sizing and pin swaps only; with it the post-route stage ran through but left the
weight unit's product path at -0.012 ns and five SRAM input slews over their limit (signoff-12b, see
Open items). No full sign-off run has judged main's final layout, so its timing and layout figures are not
signed off. signoff/pending lists the two misses above, with figures from the flow's own extraction,
since no sign-off run of main's final layout has measured them yet.

Closed in this work: the README names releases by commit; the run records carry the worst paths (`make
paths`, added to signoff-10 and signoff-11); the electrical ECO's timing branch has run on planted misses
(eco-5, eco-6) and now fails loudly on a miss it leaves; the power breakdown script and the flow's power
estimate (`make power-cts`, `make power-route`); the review of the power plan in `doc/design_review.rst`;
the power section and the clock gates in `doc/plan.rst`. Open: release 1.1 itself, and the items under
Open items below.

| target | limit | release 1.0, measured | run |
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

- Release 1.1: no sign-off run has judged main's final layout. The release run signoff-12 stopped in the
  post-route stage (RSZ-0074 in the second repair round). Taken on from that stage at commit ba909df
  (signoff-12b, a restart), the post-route stage ran through but ended with 6 misses: the weight unit's
  product path at -0.012 ns and five SRAM data inputs at 0.62 to 0.66 ns against their 0.595 ns slew
  limit. The post-route repair times the nets that it changes with wire loads (EST-0027) and so does not
  see those slews, and each round reroutes every signal net (round 1 moved setup from +0.016 to
  -0.033 ns). These must be fixed before a new `make signoff` from a clean checkout and `--release`.
- The weight unit's product path (about 58 cell levels in one cycle) is the worst path of the gated RTL:
  -0.23 ns at placement, +0.016 ns after routing and extraction, -0.033 ns after the post-route stage
  rerouted every net (signoff-12). Its product bits are clocked about 0.3 ns late behind three buf_4
  (`flow/cts.tcl`), which the insertion-delay cap allows (latest sink 2.457 ns at the tree stage).
- The bank gates' registers are clocked near their clocks' free registers by lifting each gate up the
  register tree (run cts-3). At the tree stage the output FIFO's bank came 0.24 ns after the clk mean, the
  closest of the port banks to sign-off's 300 ps port window; that window has not been judged by sign-off.
- Four gates open in reset as well as on their load enable, because a reset held low from power-up has
  no falling edge in simulation and their registers would otherwise take reset values only on a clock edge.
- The post-route stage and the electrical ECO repair on the fitted layer RC, not on extraction, and each
  reroutes every signal net, which moves marginal paths by a few tens of picoseconds. The electrical ECO's
  timing branch repaired the slew miss of eco-5 but left one planted setup endpoint at -0.084 ns, which its
  estimate did not see, and failed loudly (eco-6). The post-route repair still reads EST-0027 for the nets
  that it changes.
- Four mutants survive in the sign-off draw (a long block counter, a busy flag that only holds a clock
  gate open, a repeated capture write, and the feed's tap capture loaded in every cycle). `tb/README.rst`
  gives the reasons. The block counter and the tap capture are caught by unit benches, which the sign-off
  check does not run.
- The transform's delay line keeps both ports enabled on every `advance` cycle; the saving of about
  0.5 mW at six users was not taken, because the read port must cover the drain cycles before idle slots.
- The static IR figure feeds every TopMetal1 strap along its length. It holds only if the chip's
  TopMetal2 lands on every strap at most every 200 um (`doc/integration.rst`); no chip bump map was given.
- The decap density rests on an assumed 10% share of the charge per cycle; no dynamic IR analysis was run.
- The kit deck's density rules were not run by sign-off, and the stricter antenna deck was not run.
- DRC and LVS treat the kit's three SRAM macros as black boxes and do not check inside them (the tool's
  note on signoff-10 and signoff-11).
- The fast Liberty model carries the early clock-to-output at each output, for hold at the chip, and is
  optimistic for setup at the fast corner by up to 1.07 ns (hrdata). The models carry no derate.
- Icarus Verilog cannot elaborate the RTL, so the four-state check runs on the synthesized netlist.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the unit benches, the flow through global placement, the floorplan check, and `signoff run --early` on the placed database |
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing with decap, post-route repair, shift-mode hold ECO, electrical ECO, fill, GDS |
| `make signoff` | `make`, then the whole `signoff run --record` beside the project's own checks, the views, the pin-table comparison and the routed power estimate, then the stage margins, the worst paths and the breakdown of sign-off's power table; about 3 hours on 15 cores |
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
