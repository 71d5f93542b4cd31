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
# Setup margins of place, scan, cts and groute, from the loss of each stage to sign-off
source flow/rc/stage_margins.tcl
