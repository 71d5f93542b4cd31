# Flow settings

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters { lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef }

# Corners
# The kit characterizes its SRAMs at -55 C and its cells at -40 C, so the fast corner pairs the two.
set corner_names {slow fast}
dict set corner_libs slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
dict set corner_libs fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    dict lappend corner_libs slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Synthesis
set top fde
set core_period_ps 8680

# Floorplan
set utilization 0.52
set aspect_ratio 1.5
# Outline fixed at RTL freeze
# The core is 3:2 at 52% starting utilization. The margins keep the core on the site and track grid
# and make the die 3:2 within a site (2,319.36 x 1,546.02 um).
set core_width 2296.32
set core_height 1530.90
set core_margin_x 11.52
set core_margin_y 7.56
set macro_halo 15.0
set channel_minimum 100.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set strap_layer_horizontal Metal5
set strap_layer_vertical TopMetal1
set core_strap_width 1.0
set core_strap_pitch 75.6
set sram_strap_pitch 20.0

# Placement
set thread_count 8
set place_density 0.60

# Spare cells
# Each cluster holds these spares in this order, with their tied inputs on ties of at most 8 loads and
# no two inputs of one cell on one tie. The inputs of the cells named in spare_high_inputs and every
# reset are tied high, all others low.
set spare_cells {
    sdfrbpq_1 sdfrbpq_1 inv_2 inv_2 nand2_1 nand2_1 nor2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1
    mux2_1 a21oi_1 o21ai_1 a22oi_1 nand3_1 nor3_1 buf_4
}
set spare_high_inputs {inv_2 buf_4}
set spare_tie_loads 8
set spare_pitch 160.0
set spare_control_pitch 80.0
set spare_control_group 8
set spare_control_units {u_regfile u_config_sync u_status_sync u_sequencer u_tap_input u_output}
# Longest Manhattan distance from a control register to a free spare flop of its clock, the farthest
# that a point can lie from the coarse grid
set spare_reach 160.0
# The grid gives about 100 coarse and 35 control clusters on this floorplan
set spare_cluster_range_min 110
set spare_cluster_range_max 140
# Setup margins of place, scan, cts and groute, from the loss of each stage to sign-off
source flow/rc/stage_margins.tcl
