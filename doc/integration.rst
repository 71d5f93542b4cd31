FDE integration notes
=====================

The block ``fde`` is one hardened level of @DIE@ µm with nine SRAM macros inside. The chip places six
instances, one for each sector-carrier, and supplies the two clocks, the two resets, the power on
TopMetal2 and the scan controls. This guide gives what you need for that. The figures come from run
@RUN@ (commit @COMMIT@), the full ``make signoff`` from a clean checkout, unless a row says otherwise.

Views
-----

``make views`` writes the hand-off views from the final database into build/views/, and
``make views-check`` reads them back against the block. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - File
     - Corner
     - Use
@VIEWS@

The Liberty models are written one corner to a session and from an SDC without set_driving_cell on the
clock ports, so the chip's own clock driver is not counted twice. They hold the port arcs only, with the
block's clock insertion delay inside. The read-back check compares each model's setup, hold and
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

@CLOCKS@

The port budgets count from the mean clock arrival at the port registers, so the chip must balance its
clock to the block's mean insertion delay, and each budget already includes it. The insertion delay must
stay within the 2.7 ns cap at every corner, which the block meets with the margin shown.

Supplies
--------

The block's supply pins are its TopMetal1 straps. Each net has a 4.0 µm strap every 80 µm, running the
full height of the die, with VDD first at x = @VDDX@ µm and VSS 40 µm to its right. Metal5 straps of
1.0 µm every 75.6 µm a net cross the core and join every TopMetal1 strap of their net, and the SRAMs have
Metal5 straps of their own at a 20 µm pitch.

The static IR drop of @IR@ (limit 3%) is computed with every TopMetal1 strap fed along its whole length. The
chip's TopMetal2 straps must therefore cross the block at a pitch of at most 200 µm for each net and land
on every TopMetal1 strap of their net with TopVia2 cuts. At that pitch a TopMetal1 strap adds less than
0.1 mV between two feeds (2.6 mA a strap, 0.021 Ω/sq). The chip's own drop comes on top, since the drops
of the two levels add. The block draws @POWER@ mW at the workload (six users, tap updates).

Scan
----

Scan shifts at 20 MHz (50 ns) in ``shift`` mode, with scan_mode held at 1 and scan_en at 1 while shifting.
scan_mode opens the clock gates and takes the resets straight from their ports, so hold rst_n and hresetn
high while you shift. Each chain is on one clock.

@CHAINS@

The tester drives every input and strobes every output within 10 ns of the shift clock's edge at the
port, and the block is timed to that budget in ``shift`` mode.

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

@OPEN@
