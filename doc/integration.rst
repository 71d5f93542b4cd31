FDE integration notes
=====================

The block ``fde`` is one hardened level of 2,319.36 × 1,546.02 µm with nine SRAM macros inside. The chip places six
instances, one for each sector-carrier, and supplies the two clocks, the two resets, the power on
TopMetal2 and the scan controls. This guide gives what you need for that. The figures come from run
signoff-17 (commit 198159d, release 1.2), the full ``make signoff`` from a clean checkout, which also built
the views. The pin table is release 1.0's unchanged. Releases 1.3 and 1.4 change the block's metal layers only (see
Releases 1.3 and 1.4).

Views
-----

``make views`` writes the hand-off views from the final database into build/views/, and
``make views-check`` reads them back against the block. None of them is committed. For release 1.4 they are
made from its ECO layout (``make views views-check FINAL=build/eco2/final``), which ``make signoff`` does.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - File
     - Corner
     - Use
   * - fde.gds
     - all
     - the final layout with fill, for the chip's stream-out and DRC
   * - fde.lef
     - all
     - abstract for placement and routing: size, pins, supply pins on TopMetal1, obstructions on Metal1 to
       TopMetal1
   * - fde_slow_1p08V_125C.lib, fde_typ_1p20V_25C.lib, fde_fast_1p32V_m40C.lib
     - slow, typical, fast
     - timing models of the functional mode for the chip's STA
   * - fde.v
     - all
     - netlist of the final layout without fill and decap, for the chip's STA with the SPEF
   * - fde.pwr.v
     - all
     - netlist with the supply connections and every cell, for LVS at the chip
   * - fde.slow.spef, fde.typ.spef, fde.fast.spef
     - slow (RC max), typical, fast (RC min)
     - parasitics for flat timing of the chip with fde.v
   * - fde_func.sdc, fde_shift.sdc
     - all
     - stand-alone constraints by mode, with the insertion delay at each corner in the header
   * - pins.rst
     - all
     - the pin table below

The Liberty models are written one corner to a session and from an SDC without set_driving_cell on the
clock ports, so the chip's own clock driver is not counted twice. They hold the port arcs only, with the
block's clock insertion delay inside. They carry no OCV derate, and they are written without output load,
so the chip's STA applies both. A model keeps one arrival for each clocked output, so the fast model's
output tables take the early arrival, for hold at the chip, and are optimistic for setup at the fast corner
by up to 1.07 ns (hrdata). Use the slow model for setup and the fast model for hold. The read-back check compares each model's setup, hold and
clock-to-output at every port with flat timing of the final netlist and its SPEF at the same corner.

Pins
----

The signal pins are on Metal2 (south edge) and Metal3 (west and east edges), at the die boundary. The
table is generated from the final DEF by flow/pin_table.py.

.. include:: pins.rst

Clocks
------

clk runs at 115.2 MHz (8.680 ns) and hclk at 76.8 MHz (13.020 ns). Both enter on the south edge. The
insertion delay below is measured from the port to the clock pin of every register and macro, with
extracted parasitics, one corner to a session.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Corner
     - Minimum
     - Mean
     - Maximum
     - Spread
   * - clk
     - slow
     - 0.858 ns
     - 1.816 ns
     - 2.248 ns
     - 1.390 ns
   * - clk
     - typical
     - 0.548 ns
     - 1.162 ns
     - 1.439 ns
     - 0.891 ns
   * - clk
     - fast
     - 0.378 ns
     - 0.792 ns
     - 0.992 ns
     - 0.614 ns
   * - hclk
     - slow
     - 0.579 ns
     - 0.616 ns
     - 0.684 ns
     - 0.105 ns
   * - hclk
     - typical
     - 0.370 ns
     - 0.392 ns
     - 0.431 ns
     - 0.061 ns
   * - hclk
     - fast
     - 0.250 ns
     - 0.265 ns
     - 0.288 ns
     - 0.038 ns

The figures above are those of the hand-off SDC of run signoff-17, timed without a driving cell on the clock
port. Minimum and maximum are late arrivals, and the mean is the midpoint of early and late arrival that
the port budgets count from. Timed with the SDC's driving cell, as sign-off does, clk reaches its
registers 0.969 to 2.429 ns at the slow corner and 0.421 to 1.066 ns at the fast one, with a mean arrival
of 1.880 ns (slow), 1.200 ns (typical) and 0.815 ns (fast) at the port registers; hclk's mean is 0.705,
0.442 and 0.294 ns. Sign-off gives a register-to-register skew of 0.690 ns for clk. The spread is wider
than at release 1.0 (0.322 ns) because the weight unit's product registers are clocked about 0.3 ns late
on purpose and the bank gates' registers hang from the register tree; the port registers stay within
0.127 ns of the mean in func mode at the slow corner.

The port budgets count from the mean clock arrival at the port registers, so the chip must balance its
clock to the block's mean insertion delay, and each budget already includes it. The insertion delay must
stay within the 2.7 ns cap at every corner, which the block meets with the margin shown.

Supplies
--------

The block's supply pins are its TopMetal1 straps. Each net has a 4.0 µm strap every 80 µm, running the
full height of the die, centred at x = 31.52 + 80·k µm for VDD (29 straps) and x = 71.52 + 80·k µm for VSS (28 straps). Metal5 straps of
1.0 µm every 75.6 µm a net cross the core and join every TopMetal1 strap of their net, and the SRAMs have
Metal5 straps of their own at a 20 µm pitch.

The static IR drop of 0.130% (1.56 mV, limit 3%; 0.078% at release 1.1) is computed with every TopMetal1 strap fed along its whole length. The
chip's TopMetal2 straps must therefore cross the block at a pitch of at most 200 µm for each net and land
on every TopMetal1 strap of their net with TopVia2 cuts. At that pitch a TopMetal1 strap adds less than
0.1 mV between two feeds (2.6 mA a strap at release 1.0's 91.3 mW, less now; 0.021 Ω/sq). The chip's own drop comes on top, since the drops
of the two levels add. The block draws 72.9 mW at the workload (sign-off's power check on the bench's
workload run, typical corner; release 1.1 drew 70.5 mW and release 1.0 91.3 mW), and the flow's estimate
over a window in which all six users are active in every block is 84.5 mW.

Scan
----

Scan shifts at 20 MHz (50 ns) in ``shift`` mode, with scan_mode held at 1 and scan_en at 1 while shifting.
scan_mode opens the clock gates and takes the resets straight from their ports, so hold rst_n and hresetn
high while you shift. Each chain is on one clock.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Chain
     - Clock
     - Registers
     - Ports
   * - 0 to 6
     - clk
     - 1,066 or 1,067
     - scan_in[0] to scan_in[6], scan_out[0] to scan_out[6]
   * - 7
     - hclk
     - 187
     - scan_in[7], scan_out[7]

Chains 3 and 6 hold 1,067 registers and the other clk chains 1,066, the spare flops included (252 on
clk, 16 on hclk). The scan ports are on the south edge
(Metal2).

The tester drives every input and strobes every output within 10 ns of the shift clock's edge at the
port, and the block is timed to that budget in ``shift`` mode.

Spare cells
-----------

The base layers hold 134 clusters of spare cells for metal-only fixes. Each cluster is 24.00 × 15.12 µm
and holds two sg13g2_sdfrbpq_1 flops, two each of inv_2, nand2_1 and nor2_1, one each of and2_1, or2_1,
xor2_1, xnor2_1, mux2_1, a21oi_1, o21ai_1, a22oi_1, nand3_1, nor3_1 and buf_4, and six ties. Their
instance names begin with ``u_spare_`` followed by the cluster's number (``u_spare_017_nand2_1``), and
the cells are FIRM. Inputs are tied: D low and RESET_B high on the flops, the inv_2 and buf_4 inputs
high, every other input low, at most 8 to a tie and never two inputs of one cell on one tie. Outputs are open, apart from the flops' outputs, which
carry the scan chain.

Clusters stand on a grid of 160 µm over the standard-cell area and at 80 µm around the register file,
both sides of the synchronizers, the sequencer, the tap input and the output FIFO. The flops of the
clusters near the register file and the hclk sides of the synchronizers are clocked by hclk and all
others by clk, from the free (ungated) tree in leaves of at most 8. A spare flop can take a register
that loads on any cycle. On release 1.2's layout every control register lies within 160 µm of a free spare
flop of its own clock.

A fix that uses spare flops keeps the chains as they are: the spare flops stay in their chains, so a fix
that gives one a function must leave its scan input and the next register's scan input as they are, and
the chain order and lengths in the Scan section still hold. ``build/final/spare_sizing.rpt`` lists the
clusters nearest the register file and the sequencer, and ``build/final/fde.def`` gives every spare's
place. Release 1.3 uses 24 spares of the hclk clusters, three flops among them, and release 1.4 four more
gates, of the clk clusters u_spare_014, u_spare_080 and u_spare_095.

Releases 1.3 and 1.4
--------------------

Release 1.3 adds an interrupt on the weights-valid bits and changes Metal1 to Metal4 and Via1 to Via3.
Release 1.4 keeps it and opens the transform, tail and weight units' clock gates while the core reset is
asserted, so that their registers take their reset values on the first clock edge of a reset held from
power-up. Its ports, registers and timing targets are those of release 1.3. It changes Metal1 to Metal5
and Via1 to Via4, and uses 28 spares, whose flops are release 1.3's three. Each is a metal-only ECO on
release 1.2's base layers: spare cells take the change, and the masks below Metal1 are release 1.2's, and
so are those above the ones that the release changes (Via4 and up in release 1.3, TopVia1 and up in
release 1.4). For the chip nothing changes but the new register bits and the new interrupt source of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3 and release 1.4
   * - IRQ_ENABLE[2]
     - read and write, reset to 0 by hresetn, enables the valid-change interrupt
   * - IRQ_STATUS[2]
     - read, write 1 to clear, reset to 0 by hresetn, set when a received status word shows STATUS[5:0]
       changed
   * - irq
     - the OR over bits 0 to 2 of IRQ_STATUS AND IRQ_ENABLE, on the same pin
   * - pins, pin order, outline, macros, supply pins and grid
     - unchanged
   * - clock tree, scan chains, timing targets, power goal of at most 76 mW
     - unchanged, and the three spare flops that release 1.3 uses keep their places in chain 7
   * - abstract, pin table, Liberty models, netlists and SPEF
     - remade from the ECO layout of the release, to be used in place of the earlier release's

A core reset (rst_n) that clears valid weights sets IRQ_STATUS[2], unlike the drop and tap-error bits,
whose first word after a core reset is not compared. Software that leaves IRQ_ENABLE[2] at 0 sees irq as on
release 1.2. On release 1.2 bit 2 of both registers reads 0 and ignores writes. The interface specification
(doc/interface.rst, AHB-Lite register file) gives the rules in full.

The arcs of irq and hrdata[2] in the timing models can change, because the new term enters the base gates
that drive them. Chain 7 keeps its length and order, but three of its flops now hold the new registers, and
release 1.4's patch changes the logic of the three unit gates' enables, so test patterns for the block must
come from the netlist of release 1.4.

Resets
------

rst_n resets the clk domain and hresetn the hclk domain. Each is asserted asynchronously and released
through a 2-flop synchronizer, and each can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - Alone
   * - rst_n
     - 8 clk cycles
     - clears the core, keeps the register file, and the core loads the current configuration after release
   * - hresetn
     - 4 hclk cycles
     - returns the register file to its reset values, and the core receives the reset configuration

The interface specification (doc/interface.rst, Resets) gives the full behaviour.

SRAMs
-----

The block holds nine kit SRAMs: four RM_IHPSG13_1P_256x32, two RM_IHPSG13_1P_512x64 and three
RM_IHPSG13_2P_256x32. Their BIST ports are tied off, and A_DLY (and B_DLY on the two-port ones) are tied
to 1, as the kit's datasheet asks. Setup and hold at the SRAM pins, their read delay, their power and
their share of the IR drop rest on the kit's Liberty and LEF views, since no transistor-level timing of
the macros was run.

Not checked
-----------

These have not been checked, and rest on the kit's views or on assumptions:

- the SRAMs inside, whose timing, power and layout are the kit's Liberty, LEF and GDS (DRC and LVS treat
  them as black boxes)
- dynamic IR drop, and the chip's own share of the static drop
- the LEF abstract in a chip router, in particular vias dropped onto the TopMetal1 supply pins under the
  full-die obstruction
- the Liberty models in shift mode, which have none, and on the ports that only set_max_delay bounds (rst_n,
  hresetn, scan_in, scan_out), whose arcs the read-back check does not compare
- the density rules of the kit's DRC deck, and the stricter antenna deck
