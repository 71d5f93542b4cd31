FDE design review
=================

The plan has been reviewed seven times. The first review was made before design work by reviewers who had
no part in the plan and saw only the requirements and the plan. The second came from a reading of the plan
and the requirements during design. The third was made after the design changes listed below, by a reviewer
with no part in the design, against the requirements and the plan. The fourth, made the same way, covers the
layout changes for closure, the fifth the power-recovery plan of release 1.1, the sixth the spare cells of
release 1.2 and the seventh the metal-only ECO of release 1.3. Each review worked concrete cases through the
plan and reported only faults that it could show, and the plan was then fixed. Each table row gives the
failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Case names refer to the testbench cases of the verification section of the specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With single-port spectrum memories, F0(1) in slot 11 writes spectrum 0 in cycles 1,553 to 1,680
       while I2(0) in slot 12 reads it in cycles 1,530 to 1,657. B and I1(0) collide the same way on
       spectrum 1. Any job order that avoids this needs four write-to-read changes of 151 idle cycles,
       3,932 cycles in all, over the 3,840 of a block.
     - serious
     - Both spectra are two-port macros, port A writing and port B reading. The macro area rises to
       786,960 µm² and the outline to about 2,020 × 1,345 µm.
     - workload run with ``block_cycles`` at most 3,840; RTL assertions on macro port conflicts and on a
       spectrum address read in the cycle it is written; floorplan run
   * - 2
     - With a transform latency of 143 cycles, the two-slot spacing is one cycle short, and bin 112 is
       written and read on the same edge (positions 7 and 15).
     - minor
     - L is at most 142 cycles, and the specification states what R and w count.
     - RTL assertion that every bit-reversed read follows the write of its bin; transform unit test that
       measures L
   * - 3
     - A user enabled before its first tap set is processed with weights and taps that nothing has
       written. 128 chips from power-up contents reach the despreader, and their t_prev is subtracted
       from the first block with real weights.
     - serious
     - A valid bit for each user, cleared by reset and by disable, set when its weights take over. No job
       runs for a user without it, and its first block uses t_prev of zero.
     - case users (user 3 silent until block 5, exact from it); four-state simulation of the control
       outputs after reset
   * - 4
     - The configuration toggle handshake depends on parity. After two register writes the toggle is back
       at 0, so rst_n alone leaves the core at reset values while the register file holds the written
       ones. hresetn alone fails the same way, and a reset during capture loads a half-cleared word.
     - serious
     - The configuration is sent again after either reset, the core asks for it after its own reset, and
       a register loads only on a completed handshake. The handshake became four-phase (see below).
     - cases reset_core and reset_fabric; each reset alone after an even and an odd number of writes;
       resets at the minimum length in each cycle of a transfer
   * - 5
     - scan_en held by case analysis in both modes leaves the change from shift to capture untimed, and
       sign-off accepts a port held at 0 in one mode and at 1 in the other.
     - minor
     - In shift mode scan_mode is held at 1 and scan_en is a timed input at 50 ns with a 10 ns budget.
     - sign-off in both modes; scan shift simulation through every chain
   * - 6
     - The plan did not say where H0 waits while T1 produces H1. 128 words of flops would cost about
       260,000 µm².
     - minor
     - T0 and T1 write H0 and H1 with the bit mask into the two halves of the free weight slot, and the
       weight unit rewrites each word in cycles that the combiner leaves free.
     - case workload (tap updates under full load) and case taps, checked bit for bit from the first
       block with new weights
   * - 7
     - The locked size ceiling of 64,000 cells is twice the estimate of 32,000, so a netlist of up to
       96,000 cells would pass.
     - serious (as reported)
     - Not taken. 32,000 is an estimate, and synthesis settings alone move the count by half, so a tighter
       locked ceiling could fail a correct design with no way to mend it. The project's own cell count
       holds the planned size, with LANES set at the first synthesis to come nearest 32,000.
     - cell count at every synthesis, in the run table
   * - 8
     - The 2.7 ns insertion cap is not a goal in the limits, so a 3.0 ns tree would pass sign-off.
     - minor
     - Not taken in the limits, because the sign-off latency figure counts only the level's registers and
       not the nine macro clock pins, which are the sinks most at risk. A project script measures
       insertion at every sink at every corner and fails ``make signoff`` above 2.7 ns.
     - insertion-delay script on the final layout at every corner
   * - 9
     - The plan called every SRAM setup time negative and gave the two-port read as 5.4 ns. The enables
       need 0.3 to 1.0 ns and the two-port read takes up to 5.57 ns, so the weights read path leaves about
       1.1 ns, not 1.2 ns.
     - minor
     - Figures corrected.
     - routed timing at the slow corner on every SRAM read path

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The despreader holds out_ready low for a few hundred cycles while the transform is busy 3,584 of
       3,840 cycles. The 8-entry output FIFO overflows at once, and the plan had no rule for the chips
       that follow, nor any schedule slack to absorb the stall.
     - serious
     - A full output FIFO sets ``advance`` to 0 and freezes the whole job pipeline, so no accepted chip is
       lost. A freeze of up to about 512 cycles a block, less its lateness, is absorbed. Beyond it the
       input drops the next block that finds its half still held, counts it, and restarts after it.
     - case backpressure (brief stalls, same output as without them); case backpressure_drop (block 6
       dropped, DROPS 1, drop interrupt)
   * - 2
     - The plan gave no shift for each transform job and no unit for σ². With one antenna and σ² = 0.01,
       \|H\| = 1 must give a weight of 0.99 and \|H\| = 0.1 a weight of 5.0, but the RTL could not be
       written to give either, and the reciprocal's range was unknown.
     - serious
     - Number formats and exact arithmetic fixed: Y = DFT(r)/8, H = DFT(h)/4 in Q12, W in Q12, σ² in Q24
       units of \|H\|², scale mask per job type. The two weights come out as 4055 (0.990) and 20480
       (5.00).
     - model self-check (both weights, scaling against a floating-point transform); transform unit test;
       every case checked bit for bit
   * - 3
     - After a dropped block or an ALIGN change, the next block's cur job subtracts a t_prev computed from
       a block that does not precede it, so a spill that is not in the received chips is removed.
     - serious
     - Every block carries a restart flag, set after a drop, an ALIGN change and a core reset, and
       prev_ok is 0 for every user in a restart block.
     - case backpressure_drop (block 7), case align (block at beat 522), case reset_fabric
   * - 4
     - A master writes in the first cycle after hresetn rises. The address-phase registers are still in
       the synchronized reset, so the write completes with OKAY and is lost.
     - serious
     - The address-phase registers have no reset and sample every cycle with hready = 1. hreadyout is held
       low while the register file is still in reset, then the recorded transfer completes.
     - testbench access in the first cycle after each reset, among them the ID read after the hresetn pulse
       of case reset_fabric
   * - 5
     - The port budgets were set against an ideal clock at the ports, so the 2.7 ns clock insertion at the
       port registers was not accounted for, and an input path with a 3.9 ns budget was timed with 2.7 ns
       that it does not have.
     - minor
     - Every port budget counts from the mean clock arrival at the registers (``at_mean_arrival`` in the
       SDC), so the balanced insertion is part of the budget.
     - sign-off port budgets and skew at the port registers, at the slow and fast corners
   * - 6
     - hresetn asserted while the configuration word is being captured clears part of it, and the core
       loads ENABLE from the new value with NOISE and ALIGN at 0.
     - serious
     - The 45-bit holding register has no reset and is loaded only while no transfer is in flight, and
       the handshake is four-phase, so it returns to idle from any reset of either side.
     - resets at the minimum length, alone and together, in each cycle of a configuration transfer; case
       reset_fabric

Third review
------------

This review covers four changes made during design: the freeze in two stages with the chip buffer half
released at the issue of slot 26, the transform registers on a clock gated by ``advance``, the tail queue in
the tails memory, and the core grid without Metal5 straps over the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tap set is pending and the output stalls for more than about 257 cycles, less the block's
       lateness, before the end of slot 27. The next block is then already complete at the T decision, so
       the set's T jobs and takeover move one block later, and that user's output of one block differs from
       an unstalled run. The interface claimed that up to about 512 cycles of freeze leave the output
       unchanged.
     - serious
     - The documents give both limits. Nothing is lost below about 542 − d cycles of freeze less the
       lateness (d the input delay of chip 127), and a freeze beyond about 257 cycles less the lateness
       before the end of slot 27 moves a pending set one block later. No RTL change.
     - none yet (case backpressure keeps its freeze below the limit)
   * - 2
     - Under a freeze, the half release decoded from the slot count could come before the chip buffer read
       of slot 25 position 127, and the input could overwrite that chip before it is read.
     - serious (as reported)
     - None needed. The release and that read fall in the same ``issue_advance`` cycle, so the first write
       to the freed half comes at least one cycle after the read.
     - case backpressure_drop, checked bit for bit through the freeze
   * - 3
     - The plan gave no service time for a tail job and no bound on the queued jobs, so the tail deadline
       could not be checked at one MAC lane.
     - minor
     - The busy cycles a job, the worst margin to the F0 read and the most jobs held are stated from the
       unit test at LANES 1, 2 and 4. The worst margin is 129 cycles at LANES 1.
     - tail unit test at LANES 1, 2 and 4, with its queue assertion
   * - 4
     - If the MAC engine were served ahead of the queue of capture words that feed reads displaced, it could
       read a queued chip before that word is written.
     - minor
     - None needed. The port priority drains the queue before any access of the MAC engine.
     - random conflict runs of the tail unit test
   * - 5
     - After rst_n alone the counts return to 0, and the register file could take this as a new drop and
       raise the interrupt.
     - minor
     - None needed. The first status word after rst_n carries a mark, and no count change is taken from it.
     - run reset_core
   * - 6
     - The plan said that the four-phase handshakes need no minimum reset length. An hresetn pulse of a few
       ns while the core holds the acknowledge lets the register file drop its request before the core sees
       the drop.
     - minor
     - The claim is replaced by a derivation of the stated minimums. 4 hclk cycles and the release give at
       least 65 to 78 ns before a new request, while the core drops its acknowledge within about 35 ns. 8
       clk cycles and the release give at least 78 ns, while hclk drops the status acknowledge within about
       52 ns. No RTL change.
     - run reset_min
   * - 7
     - No sustained back-pressure limit was stated. With six users and out_ready low in 3 of every 8 cycles,
       the freeze is about 384 cycles a block and about one block in five is dropped. At 2 of 8, each block
       with T jobs leaves about 222 cycles of lateness, which falls by only 34 cycles a block.
     - minor
     - The interface states the sustained limits. No drops needs a freeze below 256 cycles a block, and the
       full tap-update rate needs it below about 85 cycles a block (out_ready high in at least about 85% of
       the I2 bursts).
     - none yet
   * - 8
     - A block of 29-cycle gaps after a block with T jobs is legal input, but its lateness can add about 256
       cycles between chip 127 and the last output. ``block_cycles`` measured at the ports can then exceed
       3,840 although the work of the block from its start stays under 3,740.
     - minor
     - The specification states that the 3,840-cycle limit applies to the work of a block from its start,
       and that the port figure includes lateness of up to about 257 cycles after a block with T jobs. The
       workload measures 3,736 with regular spacing.
     - run workload
   * - 9
     - The plan did not describe the four changes of this review.
     - minor
     - The specification now describes them.
     - cases backpressure and backpressure_drop; tail unit test; run floorplan-1

Fourth review
-------------

This review covers the layout changes made for closure: the 3:2 die, Metal5 straps over the core, decap
cells before detailed routing, the clock wire RC of the tree stage and the stage setup margins. It recomputed
the macro and core areas, the die, the grid's current and drop, the Metal5 track cost, the margins and the
decap charge and capacitance, which agree with the plan except as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The margins of run margins-1 were set without its worst-slack drop, which the check counts. Counted,
       its tree and global-route losses (0.68 and 0.57 ns) exceed the new margins of 0.65 and 0.30 ns.
     - moderate
     - The plan defines the worst-slack drop and states the rule that a run whose final layout misses setup
       sets no margin. Each full run's check judges both terms on that run.
     - ``make margins`` in the final full run
   * - 2
     - The IR estimate left out the TopMetal1 straps and the feed points. A strap of 8.0 Ω at 2.6 mA, fed
       from one end, drops 10.5 mV, and 31 mV in a column at three times the mean density.
     - minor
     - The plan and the integration notes state that the figure feeds every strap along its length, and
       that the chip's TopMetal2 must land on every strap at most every 200 µm.
     - sign-off ir in the final full run
   * - 3
     - The Metal5 straps connect only to TopMetal1, so the band current given for them flows in no strap.
     - minor
     - The plan says that they tie the TopMetal1 straps together and carry no rail current.
     - none needed
   * - 4
     - The tree estimate is 0.10 ns early at the latest fast-corner sinks (0.915 for 1.015 ns), twice the
       hold uncertainty, so hold on those registers is under-repaired before routing.
     - minor
     - The plan states that hold is closed on extracted parasitics at the fast corner after routing.
     - post-route repair and shift-mode hold ECO; sign-off slack in the final full run

Fifth review
------------

This review covers the power-recovery plan of release 1.1: a clock tree sized to its loads, clock gates
on the register banks that load on few cycles, and the enables of the transform's two-port delay line. It
read the flow's clock tree script, the constraints and the power and timing reports of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Leaf buffers sized only to the Liberty's slew limit of 2.5 ns allow buf_1, which gives about 167 ps
       at 39 fF, and a clock gate driving its bank directly gives about the same. Sign-off allows at most
       150 ps at every clock pin at the typical corner, and no flow stage reported it.
     - serious
     - Leaves are buf_4, inside the limit at typical with room for the slow corner. A leaf buffer follows
       every clock gate, and tree buffers keep buf_16 where the wires are long.
     - ``flow/checks/clock_slew.tcl`` after the tree stage (it failed on trials cts-2a and cts-2b); sign-off
       clocks in the release run
   * - 2
     - Enabling both ports of the delay line only when stage 6 has valid input stops the reads in the 64
       drain cycles after a job that precedes an idle slot, so spectrum bins and output chips are lost.
       The saving is about 0.5 mW at six users.
     - serious
     - Not taken. The saving is small against the risk, so both ports stay enabled on every ``advance``
       cycle as in release 1.0.
     - runs workload and users; transform unit test
   * - 3
     - Banks chosen by toggle activity put the back-pressure control (``issue_advance``, ``advance``, the
       FIFO count) behind the output FIFO's push-or-pop enable, because ``out_ready`` never falls at the
       workload. After a stall ``issue_advance`` stays set, and the transform freezes while the sequencer
       runs on.
     - serious
     - Banks are chosen from their load conditions in the RTL. The back-pressure control stays on the free
       clock, and the FIFO's entries are gated on their push.
     - runs backpressure and backpressure_drop against every new gate
   * - 4
     - Registers that load on ``advance`` toggle rarely but load on every cycle, so activity selects them
       for gating though that saves nothing. ``u_feed.capture_stage[4]`` launches the worst path
       (+0.073 ns at slow), and a gate hung from the trunk costs about 0.12 ns of common-path credit.
     - serious
     - Registers that load on ``advance`` or ``issue_advance`` stay ungated. Each gate is a sink of the
       register tree near its bank, and a gated critical cone has its launch and capture registers under
       one gate.
     - placed and routed timing at the slow corner; stage margins measured on the release run
   * - 5
     - The power figure's run and window came from the project's own configuration, so a lighter run or a
       start-up window would meet the goal with no design change. The whole workload run has the
       transform's input valid in about 54% of its cycles, so savings in idle time read about four times
       larger than at six users.
     - serious
     - The run, mode, corner and start of the window are fixed in the specification's limits (the whole
       workload run). The flow's estimate also reports a window in which all six users are active, and
       each saving is judged at that load too.
     - sign-off power in the release run; the flow's power estimate over the six-user window

Sixth review
------------

This review covers the spare cells of release 1.2: clusters of spare gates and flops in the base layers,
so that a late fix costs metal masks only. It read the plan, the flow's floorplan, placement, scan and
clock tree scripts and the sign-off documentation.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Spare flops hung from the nearest leaf at the tree stage have no clock when the scan stage traces
       each flop's clock, so that stage stops or the chains come out short of the floorplan check. A ninth
       sink breaks the fanout limit of 8 on a full leaf, and the nearest leaf near the sequencer or the
       register file is often a gated one (``u_sequencer.u_block_gate`` is open 2 cycles in 3,840), so a
       spare there cannot stand in for ``IRQ_STATUS[2]``, which loads on a status load and on a bus clear.
     - serious
     - Each spare flop's clock pin is joined at creation to the port net of its clock, before the scan
       stage. The tree builder then puts it in leaves of at most 8 on the free tree.
     - scan shift simulation through every chain with the spares in; sign-off electrical and clocks; the
       floorplan check's count of spare flops in each chain
   * - 2
     - Spares in the synthesized netlist raise the floorplan database's starting utilization from 51.97%
       to about 53.1%, outside the floorplan check's 52 ± 0.5%, so every landing fails. Placed in the
       floorplan database instead, the check reads it as a placed database with most cells unplaced.
     - serious
     - Clusters are created and fixed in the global placement stage, ahead of global placement. The
       outline and the 52% start of the synthesized logic stand.
     - the floorplan check on the floorplan database in CI; its spare count and reach on the placed,
       stitched and final databases
   * - 3
     - The scan stage removes every unloaded ``sg13g2_buf_*``, and the tie repair gives each tied input
       its own tie, so a cluster would lose its buf_4 and grow to about 580 µm² with 41 ties. The plan's
       20 cells and 330 µm² also miscounted its own list.
     - minor
     - The scan stage leaves ``u_spare*`` alone, and the spare inputs are tied after the tie repair, at
       most 8 to a tie and each cell's inputs on different ties. A cluster is 19 spares and 6 ties,
       341 µm².
     - the floorplan check's cluster count by cell type and tie loads on the final database
   * - 4
     - The power cost of about 1 mW counted a register's clock pin alone. With its share of a leaf a clk
       flop costs about 6 µW, and 220 to 260 spare flops cost 1.4 to 2.5 mW.
     - minor
     - The cost is stated as about 2 mW and taken from the tree-stage power estimate. The 76 mW goal still
       holds.
     - ``make power-cts`` on the trial tree; sign-off power in the release run

Seventh review
--------------

This review covers the metal-only ECO of release 1.3: the valid-change interrupt made with spare cells on
release 1.2's base layers, the manifest of the base, the ECO stage's routing and the checks on the ECO
layout. It was made by a reviewer with no part in the plan, who read the requirements, the plan, the RTL of
the register file and the status synchronizer, the interface specification, the sign-off configuration, the
spare-cell sections, the flow's spare, ECO and reroute scripts, the floorplan check and the sign-off
documentation.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - New drivers of irq and hrdata[2] would sit in the register file's spare clusters (x 1,014 to
       1,094 µm), while the pins are at x 1,190 and 1,213 µm across the clk trunk. The router moves
       neighbouring wires and net trunks whatever their wire type, and lowering the top routing layer
       on a routed database stops at the old guides. The flow's ECO reroute removes each changed net's whole
       wire and can fall back to every signal net. Metal5 and Via4 would therefore not hold.
     - serious
     - The base drivers of irq and hrdata[2] stay the drivers and take the new term at an input. The
       changed nets are routed on Metal1 to Metal4 in a scratch session from the base DEF, with every other
       net made special, and their wiring is spliced in. A tapped base net gets a new branch. The stage
       stops rather than route every net again.
     - [frozen] layers in signoff/fde_eco1.toml, naming Via4, Metal5, TopVia1 and TopMetal1 (and TopVia2
       and TopMetal2); ``nets_rerouted`` in the release run
   * - 2
     - The flow's ECO reroute runs repair_antennas with a diode cell, so any flagged patch net adds a
       cell, which breaks base_layers, ``cells_added`` and the manifest.
     - serious
     - The ECO stage has its own reroute with no diode insertion. An antenna violation is mended by a
       Metal4 run near the gate or by a spare buf_4, and anything else stops the stage.
     - sign-off antenna and [frozen] base_layers in the release run; the ECO stage's own antenna check,
       which stops the stage on a violation
   * - 3
     - A rebuild that places one hold buffer or filler a site away still gives run signoff-17's figures,
       which are printed to four or five digits, so a manifest taken from it could record a base that is
       not release 1.2's.
     - serious
     - The first manifest comes from release 1.2's own final database if it survives, else from two
       rebuilds of 198159d that agree exactly, and the README says which.
     - the manifest check in make (``make manifest-check``); tests/eco/move_filler.tcl, a filler moved by
       one site, which the check must fail
   * - 4
     - On an ECO layout the floorplan check fails because used spares drive logic, and its reach check
       skips used flops, so registers near the register file measure to farther clusters and can exceed
       160 µm.
     - serious
     - On an ECO layout the check reads the patch netlist and requires exactly its spares to drive logic,
       with their flops' clock and chain places kept. It reports the reach of the free flops without
       failing on it.
     - the floorplan check on the ECO layout in the release run; case outside of
       tests/eco/drive_spare.tcl, a spare driven outside the patch, which the check must fail

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Change
     - Reason
     - Covered by
   * - Four-phase request and acknowledge handshakes for the configuration and the status, in place of
       toggle handshakes
     - A toggle's parity after a reset of one side is what first review finding 4 showed. A level
       handshake returns to idle from any reset.
     - cases reset_core and reset_fabric; resets in each cycle of a transfer
   * - Output back-pressure freezes the job pipeline, and the input drops whole blocks beyond the
       tolerated stall
     - second review case 1
     - cases backpressure and backpressure_drop
   * - Transform scaling, number formats and σ² units fixed
     - second review case 2
     - model self-check; every case bit for bit
   * - t_prev is zero in the first block after a drop, an ALIGN change or a core reset
     - second review case 3
     - cases backpressure_drop, align and reset_core
   * - AHB-Lite address phase sampled by unreset flops, hreadyout held low until the register file is out
       of reset
     - second review case 4
     - access in the first cycle after each reset
   * - Configuration holding register without reset
     - second review case 6
     - resets in each cycle of a configuration transfer
   * - Freeze in two stages, ``issue_advance`` for the sequencer and every read request and ``advance`` one
       cycle later for the capture registers on, and the chip buffer half released at the issue of slot 26
     - A macro read returns one cycle after its request, so a freeze in one stage could overwrite read data
       before it is captured
     - cases backpressure and backpressure_drop; output FIFO overflow assertion
   * - Transform registers on a clock gated by ``advance``, the delay-line macro on clk with gated enables
     - The freeze no longer needs an enable on each of the 2,016 delay-line flops
     - transform unit test; every case
   * - Queue of captured tail chips in words 192 to 255 of the tails memory, with only the job in the lanes
       held in flops
     - Four jobs of 15 chips in flops would take 1,920 flops
     - tail unit test at LANES 1, 2 and 4
   * - Core grid of Metal1 rails, 1.0 µm Metal5 straps between the rails at 75.6 µm and TopMetal1 straps,
       with Metal5 straps over the SRAMs
     - Wider straps left rails without a stack (PDN-0179), and straps on a rail were joined to it by
       core-long via arrays
     - runs floorplan-2 and groute-4; sign-off grid and ir
   * - Die of 2,319.36 × 1,546.02 µm (3:2 within a site), decap cells before detailed routing, clock wire
       RC for the tree stage, stage margins from two runs' losses
     - fourth review cases 1 to 4
     - runs decap-1, clock-1, margins-2 and the final full run
   * - Freeze limits, sustained back-pressure limits, tail unit figures, reset length derivation and the
       scope of the 3,840-cycle limit stated
     - third review cases 1, 3, 6, 7 and 8
     - runs workload and reset_min; tail unit test
