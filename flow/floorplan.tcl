# Floorplan, macros, pins and power grid

source flow/settings.tcl
source flow/tech/cells.tcl
set out build/floorplan
file mkdir $out

# Read views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_verilog build/synth/$top.v
link_design $top
read_sdc constraints/fde_func.sdc
source flow/rc/layer_rc_fitted.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set block [ord::get_db_block]

# Remove the mapper's buffers
# With no argument remove_buffers strips every buffer, which is wanted only here, before any tree or repair.
remove_buffers

# Connect scan enables
# Move every scan flop's enable from the synthesis tie to scan_en now, so that the placer sees the real net.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flop_cells} continue
    set enable [$inst findITerm $scan_enable_pin]
    $enable disconnect
    $enable connect $scan_enable_net
    incr scan_flop_count
}
puts "scan enable connected to $scan_flop_count flops"

# Size the core from the synthesized area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 3.78
set site_width 0.48
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" $cell_area $macro_area \
    $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/tech/tracks.tcl

# Find macros by instance
proc find_macro {pattern} {
    upvar macros macros
    set found {}
    foreach inst $macros {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
proc macro_size {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
# The weight unit may build its two macros in a generate loop, so either name form is taken.
set weights0 [find_macro {u_weights0\.|g_memory\\?\[0\\?\]\.u_weights\.}]
set weights1 [find_macro {u_weights1\.|g_memory\\?\[1\\?\]\.u_weights\.}]
set chip_buffer0 [find_macro {u_chip_buffer0\.}]
set chip_buffer1 [find_macro {u_chip_buffer1\.}]
set spectrum0 [find_macro {u_spectrum0\.}]
set spectrum1 [find_macro {u_spectrum1\.}]
set taps [find_macro {u_taps\.}]
set tails [find_macro {u_tails\.}]
set delay_line [find_macro {u_delay_line\.}]

# Stack macros along the outline
# Every macro has its pins on the bottom edge, so north macros stay R0 and south ones are mirrored (MX) to face the core.
# The west and east columns share their free height equally between the three channels.
lassign [macro_size $weights0] weights_width weights_height
lassign [macro_size $chip_buffer0] single_width single_height
lassign [macro_size $spectrum0] dual_width dual_height
set west_gap [expr {($core_height - $weights_height - 3 * $single_height) / 3}]
set east_gap [expr {($core_height - $weights_height - 3 * $dual_height) / 3}]
set east_x [expr {$core_width - $dual_width}]
set south_gap 40.0
set plan [list \
    $weights0     R0 0 [expr {$core_height - $weights_height}] \
    $weights1     R0 [expr {$core_width - $weights_width}] [expr {$core_height - $weights_height}] \
    $chip_buffer0 R0 0 [expr {2 * ($single_height + $west_gap)}] \
    $chip_buffer1 MX 0 [expr {$single_height + $west_gap}] \
    $spectrum0    R0 $east_x [expr {2 * ($dual_height + $east_gap)}] \
    $spectrum1    MX $east_x [expr {$dual_height + $east_gap}] \
    $taps         MX 0 0 \
    $tails        MX [expr {$single_width + $south_gap}] 0 \
    $delay_line   MX $east_x 0]
foreach {inst orientation x y} $plan {
    set x [expr {$core_margin_x + floor($x / $site_width) * $site_width}]
    set y [expr {$core_margin_y + floor($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "%-40s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

# Keep rows clear of macro halos
# Row pieces under 20 um wide lie in blocked channels between macros, where no TopMetal1 strap reaches
# their rails, so they are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Block narrow channels
# A channel wider than the halos but narrower than the router needs, between two macros or between a
# macro and the core edge, gets a hard placement blockage so that no cell lands where it cannot be reached.
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set channels {}
set between [expr {2 * $macro_halo}]
foreach first $boxes {
    lassign $first x1 y1 x2 y2
    foreach second $boxes {
        lassign $second u1 v1 u2 v2
        set overlap_y [expr {min($y2, $v2) - max($y1, $v1)}]
        set overlap_x [expr {min($x2, $u2) - max($x1, $u1)}]
        set gap_x [expr {$u1 - $x2}]
        set gap_y [expr {$v1 - $y2}]
        if {$gap_x > $between && $gap_x < $channel_minimum && $overlap_y > 0} {
            lappend channels [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]]
        }
        if {$gap_y > $between && $gap_y < $channel_minimum && $overlap_x > 0} {
            lappend channels [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1]
        }
    }
    foreach {gap channel} [list \
            [expr {$x1 - $core_left}] [list $core_left $y1 $x1 $y2] \
            [expr {$core_right - $x2}] [list $x2 $y1 $core_right $y2] \
            [expr {$y1 - $core_bottom}] [list $x1 $core_bottom $x2 $y1] \
            [expr {$core_top - $y2}] [list $x1 $y2 $x2 $core_top]] {
        if {$gap > $macro_halo && $gap < $channel_minimum} { lappend channels $channel }
    }
}
foreach channel $channels {
    create_blockage -region $channel
    puts [format "placement blockage %.2f %.2f %.2f %.2f" {*}$channel]
}

# Place pins by interface
# Each interface gets the stretch of its edge that faces the units it talks to.
set chip_buffer1_top [expr {double([[$chip_buffer1 getBBox] yMax]) / $dbu}]
set chip_buffer0_bottom [expr {double([[$chip_buffer0 getBBox] yMin]) / $dbu}]
set taps_top [expr {double([[$taps getBBox] yMax]) / $dbu}]
set spectrum1_top [expr {double([[$spectrum1 getBBox] yMax]) / $dbu}]
set spectrum0_bottom [expr {double([[$spectrum0 getBBox] yMin]) / $dbu}]
set tails_right [expr {double([[$tails getBBox] xMax]) / $dbu}]
set delay_line_left [expr {double([[$delay_line getBBox] xMin]) / $dbu}]
set middle [expr {floor($die_width / 2 / $site_width) * $site_width}]
proc port_names {pattern} {
    upvar block block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} { lappend names [$bterm getName] }
    }
    return $names
}
set antenna_pins [port_names {^(ant_valid|ant[01]_[iq]\[)}]
set tap_pins [port_names {^tap_}]
set chip_pins [port_names {^out_}]
set bus_input_pins [port_names {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)}]
set bus_output_pins [port_names {^(hreadyout|hresp|hrdata|irq)(\[|$)}]
set control_pins [port_names {^(rst_n|hclk|hresetn)$}]
set scan_pins [port_names {^scan_}]
set_io_pin_constraint -pin_names $antenna_pins -region [format "left:%.2f-%.2f" $chip_buffer1_top $chip_buffer0_bottom]
set_io_pin_constraint -pin_names $tap_pins -region [format "left:%.2f-%.2f" $taps_top [expr {$chip_buffer1_top - $single_height}]]
set_io_pin_constraint -pin_names $chip_pins -region [format "right:%.2f-%.2f" $spectrum1_top $spectrum0_bottom]
set_io_pin_constraint -pin_names $bus_input_pins -region [format "bottom:%.2f-%.2f" $tails_right [expr {$middle - 30}]]
set_io_pin_constraint -pin_names $control_pins -region [format "bottom:%.2f-%.2f" [expr {$middle - 25}] [expr {$middle + 25}]]
set_io_pin_constraint -pin_names $bus_output_pins -region [format "bottom:%.2f-%.2f" [expr {$middle + 30}] [expr {$middle + 120}]]
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.2f-%.2f" [expr {$middle + 120}] $delay_line_left]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle 0] -pin_size {0.2 1.0} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The Metal5 straps lie midway between two rails and are narrow enough that the rails' via stacks to
# TopMetal1 pass beside them, so every rail keeps its own stack at each TopMetal1 strap. Straps laid on a
# rail of their own net would be joined to it by a via array along their whole length.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $core_strap_width -pitch $core_strap_pitch \
    -offset [expr {10.5 * $row_height - $core_strap_width / 2}] \
    -spacing [expr {$core_strap_pitch / 2 - $core_strap_width}] -starts_with POWER
add_pdn_stripe -grid core -layer $strap_layer_vertical -width 4.0 -pitch 80.0 -offset 20.0 -spacing 36.0 \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical]

# Build the SRAM grids
# The SRAM supply pins run upright on Metal4 over the lower part (VDD!) and upper part (VDDARRAY!) of
# each macro, so a 20 um strap pitch crosses both with each net.
set strap_width 2.0
foreach master $sram_masters {
    define_pdn_grid -name $master -macro -cells [list $master] -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2}
    add_pdn_stripe -grid $master -layer $strap_layer_horizontal -width $strap_width -pitch $sram_strap_pitch \
        -offset 4.0 -spacing [expr {$sram_strap_pitch / 2 - $strap_width}] -starts_with POWER
    add_pdn_connect -grid $master -layers [list Metal4 $strap_layer_horizontal]
    add_pdn_connect -grid $master -layers [list $strap_layer_horizontal $strap_layer_vertical]
}
pdngen

# Report and save
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
puts "floorplan written to $out/$top.odb"
