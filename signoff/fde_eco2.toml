include = "signoff/fde.limits.toml"
design = "eco/eco2/design.json"
patience = 4

# Release 1.4 is release 1.2's base layers with release 1.3's metal-only ECO and the clock-gate reset fix: the
# patched RTL and bench in build/eco2/src, their resynthesized netlist with the layout's register names, and the
# ECO stage's layout.
[files]
synth = "build/eco2/synth/fde.v"
odb = "build/eco2/final/fde.odb"
gds = "build/eco2/final/fde.gds"

[frozen]
start = "build/final/fde.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 1.2's masks: spare cells take the patch, and only Metal1 to Metal5 and Via1 to Via4 change, because the transform gate's enable ran on Metal5 and is routed again on Metal1 to Metal4"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_mode opens the clock gates and bypasses the reset synchronizers only in test"

# The tester drives functional inputs and strobes functional outputs on the shift clock of their domain,
# with the same 10 ns budget as the scan ports
[[timing.port]]
name = ["ant_valid", "ant0_*", "ant1_*", "tap_*", "out_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# Crossings in functional mode

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "hresetn is asserted asynchronously and released through the bus reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge", "u_config_sync.need_config"]
reason = "four-phase request and acknowledge levels of the configuration and status handshakes, and the core's need-configuration level"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.holding"]
reason = "the configuration holding register is steady while its request is high, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.holding"]
reason = "the status holding register is steady while its request is high, and the fabric side loads it only after the synchronized request"

# Crossings in shift mode

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan mode takes both resets straight from their ports, and the tester holds them still while it shifts"

[[retimed]]
registers = ["u_fft.g_stage[3].u_stage.u_delay.g_flops.line*", "u_fft.g_stage[4].u_stage.u_delay.g_flops.line*", "u_tap_input.current_slot"]
reason = "synthesis maps the 8- and 16-word flop delay lines into wide shift vectors under other bit names, and recodes the tap input's slot register; gatesim and the bench on the final netlist pass, and equivalence with the synthesized netlist is proved"

[[retimed]]
registers = ["u_regfile.irq_enable_valid", "u_regfile.irq_status[2]", "u_status_sync.valid_change_event"]
reason = "the ECO puts release 1.3's three new registers, which release 1.4 keeps, on spare flops, which keep their spare names (build/eco2/final/spares.map); equivalence with the resynthesized netlist, whose registers take the same names, proves their next states, and the bench's irq run checks them at gate level"

# Corners
# The flow times the cells with the kit's Liberty in $PDK_ROOT (sg13g2_stdcell 0.1.4), whose cells are
# about 3.5% slower than those of the ORFS platform's copy, so sign-off reads the same views.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
