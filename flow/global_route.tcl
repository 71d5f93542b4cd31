# Global route

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/repair.tcl
source flow/macro_buffers.tcl
set out build/groute
file mkdir $out

# Read the clocked database at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/cts/$top.odb
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
source flow/rc/layer_rc_fitted.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
unset_case_analysis [get_ports scan_en]

# Set routing layers and capacity
# Crowding Metal2 slows detailed routing on this kit, so Metal2 and Metal3 keep most of their tracks in reserve.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15

# Buffer the SRAM read data beside the pins
# The routed read-data nets ran about 40% above their estimate (91 fF against 64 on run final-1). The
# buffers go in ahead of routing, since insert_buffer crashed (SIGFPE in the legalizer) once the
# global route was loaded.
set read_buffer_cell sg13g2_buf_4
set read_buffer_distance 100.0
buffer_macro_outputs $sram_masters $read_buffer_cell $read_buffer_distance

# Buffer the SRAM inputs whose slew the placement estimate puts above 0.35 ns
# Routed, these nets came out up to 1.55 times their placement estimate (signoff-12 layout, where eight
# SRAM data inputs were over their 0.595 ns after routing), so an input estimated below 0.35 ns stays
# below 0.55 ns.
estimate_parasitics -placement
set input_buffer_cell sg13g2_buf_4
set input_slew_limit 0.35
buffer_macro_inputs $sram_masters $input_buffer_cell $input_slew_limit
detailed_placement

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on routed parasitics
# A wire limit of 500 um makes repair_design buffer the long single-load nets that placement left, one
# of which (a nand3_1 driving 0.15 pF) took 1.6 ns of the worst path in the first global route.
set hold_margin 0.03
repair_design -max_wire_length 500 -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $groute_setup_margin
if {[remove_rebuffer_chains]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $groute_setup_margin

    # Strip the chains of the second round too, without a third round (run place-6)
    if {[remove_rebuffer_chains]} {
        estimate_parasitics -global_routing
    }
}
# Repair the electrical rules again
# Removing the chains hands their loads back to their drivers, so slew, capacitance and fanout are
# repaired once more. The fanout of 9 at u_config_sync.holding[41] on the signoff-12 and signoff-14
# layouts is not one of these: it is five loads and four antenna diodes, which the antenna repair below
# adds later, and the post-route stage repairs it.
repair_design -max_wire_length 500 -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells $hold_cells]

# Reroute what repair touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# Repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $out/antennas.rpt

# Save the routed guides
global_connect
write_db $out/$top.odb
write_def $out/$top.def
write_guides $out/$top.guide
puts "global route written to $out/$top.odb"

# Report timing
estimate_parasitics -global_routing
report_worst_slack -max > $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
puts [exec head -4 $out/timing.rpt]
