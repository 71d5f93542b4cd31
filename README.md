# fde: HSUPA uplink chip equalizer

`fde` is the frequency-domain chip equalizer of one HSUPA NodeB sector-carrier. It takes two antennas of
12-bit I/Q chips at 3.84 Msps, makes each 128-chip block circular by tail subtraction and regeneration,
equalizes up to six users with per-bin MMSE weights, and sends 16-bit I/Q chips with a user index to the
despreader. The core runs at 115.2 MHz (30 cycles a chip), the AHB-Lite register file at 76.8 MHz. The block
is one flat level in IHP SG13G2 with nine kit SRAM macros, built with the block's own Yosys and OpenROAD
Tcl flow.

![placed block, run place-5](runs/place-5.png)

The picture is the placed design of run place-5: the nine SRAMs stand along the outline with their pin
edges facing the core.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through placement and scan
stitching are complete; the clock tree, routing, GDS and the full sign-off run are in progress.

| target | limit | measured | run and commit |
|---|---|---|---|
| bench block cycles (six users, tap updates) | at most 3,840 | 3,736 | `signoff --only bench`, a175c8d |
| bench, coverage, mutants | pass | pass (lines 99.9%, mutants 27 of 30 and 20 of 20) | `signoff --only lock,design,bench,coverage,mutants`, a175c8d |
| setup WNS at placement, slow corner, 5% OCV, 0.26 ns uncertainty | within 5% of 8.68 ns (-0.43 ns) | -0.02 ns | place-5, ab5dd9f |
| global-route overflow at placement | 0 | 0 | place-5, ab5dd9f |
| logic cells (buffers and ties aside) | planned about 32,000, ceiling 96,000 | 67,757 | synthesis of place-5, ab5dd9f |
| core outline at 52% starting utilization | 3:2 | 2,296.3 x 1,530.9 um, 52.0% | floorplan of place-5, ab5dd9f |
| core clock 115.2 MHz at slow and fast corners with extracted parasitics | met | not yet measured | |
| clock insertion delay | at most 2.7 ns | not yet measured on the final layout | |
| static IR drop | at most 3% a rail | not yet measured | |
| layer RC against extraction | median within 3%, 95% within 8% | not yet measured | |
| stage margins | each at most 10% of the period | not yet derived | |

## Open items

- Clock tree, routing, fill and GDS, and the complete `signoff run` in both modes.
- Layer RC from extraction of this block and the stage margins derived from the final run.
- The size is 2.1 times the planned 32,000 cells, mostly the multipliers of the transform, the
  combiner and the tail lanes (the kit has no full-adder cell).
- The core grid has Metal5 straps only over the SRAMs, with Metal1 rails tied to TopMetal1 by via
  stacks elsewhere (run floorplan-1). IR drop has not been analysed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with macros, pins and grid, placement |
| `make scan` | scan stitching of eight chains after placement |
| `make check` | floorplan and scan check on the floorplan and stitched databases |
| `python3 model/cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

Tools the project needs, as installed on the machine: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK in `$PDK_ROOT`. `.ci/run` installs the Debian packages it uses and then runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with number formats, job order, memories, clocks, resets,
  floorplan, clock tree and grid.
- `doc/interface.rst`: ports, registers and protocols.
- `doc/design_review.rst`: the review findings and their fixes.
- `runs/`: the table of runs and a record of each run that decided something.
