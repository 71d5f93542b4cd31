# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow from RTL to GDS.

![placed block, run place-5](runs/place-5.png)

The picture is the placed design of run place-5: the nine SRAMs stand along the outline with their pin
edges facing the core. The routed and filled layout of run final-1 is in `runs/route-1.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit a175c8d. The block has been taken through
every stage to GDS, and the whole `signoff run` (run signoff-2, on the database of run final-1 and the
flow of commit 958694f) passes every check but two: setup slack at the slow corner (-0.147 ns at 4
endpoints) and the capacitance on 11 SRAM read-data pins. Both are listed in `signoff/pending`, with
two targets of the project's own scripts (stage margins and layer RC). DRC and LVS of that run are clean
(`runs/signoff-2.rst`).

| target | limit | measured | run |
|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | signoff-2 |
| bench, coverage, mutants, gate simulation | pass | pass (lines 99.9%, mutants 27 of 30 and 20 of 20) | signoff-2 |
| equivalence, RTL match, structure, crossings | pass | pass | signoff-2 |
| setup slack, func, slow corner, 5% OCV, 0.26 ns uncertainty | at least 0 | **-0.147 ns** (4 of 15,371 endpoints) | signoff-2 |
| setup slack, typical and fast corners, and shift mode | at least 0 | met | signoff-2 |
| hold slack, every mode and corner | at least 0 | met | signoff-2 |
| slew, capacitance, fanout | Liberty and SDC limits | **11 SRAM read-data pins over 64 fF**, worst 91.4 fF | signoff-2 |
| clock insertion delay, every sink of clk | at most 2.7 ns | 0.84 to 2.16 ns slow, 0.42 to 1.09 ns fast | final-1, `flow/checks/insertion_delay.tcl` |
| static IR drop | at most 3% a rail | 0.12% (fed over the TopMetal1 block pins) | signoff-1 |
| router, antenna, grid, macros, LVS | clean | clean | signoff-2 |
| DRC (kit deck, no waiver) | clean | clean | signoff-2 |
| layer RC against extraction, worst 1,000 paths | median within 3%, 95% within 8% | fitted file: 1.84%, 100%; the flow's present file: 7.58%, 61.3% | rc-1 |
| stage margins | cover the loss to sign-off, at most 0.868 ns | **cts loss 0.960 ns** with the present RC | margins-1 |
| scan chains (shift simulation) | all eight shift | 7 x 1,030 or 1,031 on clk, 171 on hclk, all pass | `make scan-sim` on scan-5 |
| four-state check after each reset | no X on control outputs | pass | `make fourstate` on the synthesized netlist |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,757 | synthesis of place-5 |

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
| utilization of the final layout | 58.3% (88,292 placed cells) |

LANES stays at 2. The tail unit at LANES = 1 saves about 5,000 cells, which leaves the count far above
32,000 either way, because the kit has no full-adder cell and the transform, the combiner and the tail
lanes need 24 multipliers between them. The size is 2.1 times the plan; the outline grew from the plan's
2,020 x 1,345 um with it.

## Open items

- Setup at the slow corner (-0.147 ns, run signoff-2): the combiner's first product stage behind a long
  net from the spectrum read registers. The next step is an ECO on the routed database, or a split of
  that stage. The weight unit's product path also has about 58 cell levels in one cycle, which passes
  after extraction but needs another pipeline stage.
- Capacitance on SRAM read-data pins: the capture registers of the weights and spectrum reads sit up to
  1 mm from the macros. They should be placed next to the macro pins.
- The flow estimates with the platform's layer RC and extracts with 2 ohm a via, so its own timing reads
  about 0.4 ns better than sign-off. `flow/rc/layer_rc_fitted.tcl` meets the correlation target but no
  flow run has used it yet, and the stage margins in `flow/rc/stage_margins.tcl` are predictions until a
  full run uses them.
- The core grid has Metal5 straps only over the SRAMs, with the Metal1 rails tied to TopMetal1 by via
  stacks elsewhere, because the grid generator stopped on core Metal5 straps (run floorplan-1).
- The IR drop figure feeds every TopMetal1 block pin as a source; no chip-level bump map was given.
- `make signoff` from a clean checkout has not been run end to end. Synthesis to scan stitching ran
  through `make`; the back-end stages from the clock tree on ran from copies identical to the committed
  stage scripts, started by hand, so `make` has not yet rebuilt those databases itself.
- Three mutants survive (a long block counter, a busy flag that only gates a clock, and a redundant
  capture load); `tb/README.rst` says why each is out of reach of a short bench.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, the floorplan check, and `signoff run --early` on the placed database |
| `make` | every result from the committed files: synthesis, floorplan, placement, scan, clock tree, routing, post-route repair, fill, GDS |
| `make signoff` | `make`, then the whole `signoff run` and the project's own scripts (floorplan and scan check, scan shift simulation, four-state check, insertion delay, layer RC correlation, stage margins, cell count); it takes hours |
| `make place`, `make scan`, `make cts`, `make groute`, `make droute`, `make final` | one stage and those before it |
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
