# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow from RTL to GDS.

![global route of run groute-3](runs/groute-3.png)

The picture is the globally routed design of run groute-3: the nine SRAMs stand along the outline with
their pin edges facing the core. Its congestion map is `runs/groute-3-congestion.png`, and the filled
layout of run final-2 is `runs/final-2.png`.

## Status

The layout that the committed flow builds is **signed off**: the whole `signoff run` on the layout of
commit d6a1196 (run signoff-4) ends in `SIGNOFF PASS` with an empty pending list (`runs/eco-1.rst`).
Later commits change only records and documents. The RTL is frozen at commit a175c8d.

The first `make signoff` from a clean checkout, run signoff-3 at commit bf3cc0e, rebuilt every stage
from synthesis to GDS and ran the whole `signoff run` and the project's own checks
(`runs/signoff-3.rst`). It passed every check but one item, shift-mode hold at scan_in[0] (-0.071 ns at
the fast corner). The shift-mode hold ECO stage (`flow/eco.tcl`) then repaired that endpoint on the
same route with 21 delay cells, and signoff-4 read the result. The table gives signoff-3's figures,
with signoff-4's where the ECO moved them.

| target | limit | measured | run |
|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | signoff-3 |
| bench, coverage, mutants, gate simulation | pass | pass (lines 99.9%, branches 99.8%, mutants 27 of 30 and 20 of 20) | signoff-3 |
| equivalence, RTL match, structure, crossings | pass | pass | signoff-3 |
| setup slack, func, slow corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.437 ns; +0.448 ns after the ECO | signoff-3, signoff-4 |
| setup slack, typical and fast corners, and shift mode | at least 0 | +2.16, +2.86, +33.5 ns | signoff-3 |
| hold slack, func, every corner | at least 0 | +0.056 ns (fast); +0.080 ns after the ECO | signoff-3, signoff-4 |
| hold slack, shift | at least 0 | -0.071 ns fast (1 endpoint) before the ECO; +0.080 ns after it | signoff-3, signoff-4 |
| slew, capacitance, fanout | Liberty and SDC limits | met; worst SRAM read-data load 29.8 fF of 64 | signoff-3 |
| clock insertion delay, every sink of clk, routed | at most 2.7 ns | 0.99 to 2.18 ns slow, 0.44 to 1.02 ns fast | signoff-3, `flow/checks/insertion_delay.tcl` |
| static IR drop | at most 3% a rail | 0.16% (fed over the TopMetal1 block pins) | signoff-3 |
| router, antenna, grid, macros, LVS | clean | clean | signoff-3 |
| DRC (kit deck, no waiver) | clean | clean | signoff-3 |
| power, workload | reported | 90.3 mW | signoff-3 |
| layer RC against extraction, worst 1,000 paths | median within 3%, 95% within 8% | 2.45%, 99.7% | signoff-3, `flow/checks/rc_correlation.tcl` |
| stage margins | cover the loss to sign-off, at most 0.868 ns | losses 0.25, 0.31, 0.24, 0.12 ns (place, scan, cts, groute) | signoff-3, `flow/checks/stage_margins.py` |
| scan chains (shift simulation) | all eight shift | 7 x 1,030 or 1,031 on clk, 171 on hclk, all pass | signoff-3, `make scan-sim` |
| four-state check after each reset | no X on control outputs | pass | signoff-3, `make fourstate` |
| unit benches | pass | pass | signoff-3, `make unit` |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,757 | synthesis of signoff-3 |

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
| die | 2,316.48 x 1,553.58 um |
| utilization at the start (cells and macros over the core) | 52.0% |
| utilization of the final layout | 58.9% (89,416 placed cells, run signoff-4) |

LANES stays at 2. The tail unit at LANES = 1 saves about 5,000 cells, which leaves the count far above
32,000 either way, because the kit has no full-adder cell and the transform, the combiner and the tail
lanes need 24 multipliers between them. The size is 2.1 times the plan; the outline grew from the plan's
2,020 x 1,345 um with it.

## Open items

- Only signoff-4 has read the ECO layout. `make signoff` has not been run end to end since the ECO
  stage was added, and the project's own checks ran on that layout only in part (routed insertion
  delay 0.99 to 2.18 ns and the floorplan and scan check, both passed, started by hand).
- The core grid has Metal5 straps only over the SRAMs, with the Metal1 rails tied to TopMetal1 by via
  stacks elsewhere, because the grid generator stopped on core Metal5 straps (run floorplan-1).
- The IR drop figure feeds every TopMetal1 block pin as a source; no chip-level bump map was given.
- At the clock-tree stage the insertion-delay check reads the placement estimate, which gave up to
  2.90 ns at the slow corner for 2.18 ns once routed and extracted. There it reports without stopping
  the flow, and `make signoff` judges the routed layout.
- The margins re-measured on signoff-3 (0.25, 0.31, 0.24 and 0.12 ns) are smaller than the committed
  ones (0.60, 0.65, 0.68 and 0.57 ns), which closed setup with 0.44 ns to spare. The smaller values
  have not been tried. The flow's own final timing now reads 0.25 ns below sign-off.
- Three mutants survive in the sign-off draw (a long block counter, a busy flag that only holds a clock
  gate open, and a repeated capture write). `tb/README.rst` gives the reasons; the block counter is
  caught by a unit bench, which the sign-off check does not run.
- The weight unit's product path has about 58 cell levels in one cycle. It passes after extraction
  but leaves the least room of the weight unit's paths.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the unit benches, the flow through global placement, the floorplan check, and `signoff run --early` on the placed database |
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing, post-route repair, shift-mode hold ECO, fill, GDS |
| `make signoff` | `make`, then the whole `signoff run --record` and the project's own checks (floorplan and scan check, scan shift simulation, four-state check, unit benches, insertion delay, layer RC refit and correlation, stage margins, cell count); about 3 hours on 8 threads |
| `make unit` | the unit benches of the transform, tail, weight, engine and interfaces |
| `make place`, `make scan`, `make cts`, `make groute`, `make droute`, `make postroute`, `make eco`, `make final` | one stage and those before it |
| `python3 model/cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

Tools the project needs, as installed on the machine: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK in `$PDK_ROOT`. `.ci/run` installs the Debian packages it uses and then runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with number formats, job order, memories, clocks, resets,
  floorplan, clock tree and grid.
- `doc/interface.rst`: ports, registers, protocols and integration notes.
- `doc/design_review.rst`: the review findings and their fixes.
- `runs/`: the table of runs and a record of each run that decided something.
