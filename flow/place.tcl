# Placement

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/repair.tcl
set out build/place
file mkdir $out

# Read the global placement at the slow corner
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
read_db build/global/$top.odb
read_sdc constraints/fde_func.sdc
source flow/rc/layer_rc_fitted.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_thread_count $thread_count
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.3

# Free the scan enable
# Take scan_en out of case analysis in the flow, so that repair buffers its net and times the shift paths.
unset_case_analysis [get_ports scan_en]

# Legalize
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup
repair_timing -setup -setup_margin $place_setup_margin
if {[remove_rebuffer_chains]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin

    # Strip the chains of the second round too, without a third round
    # A second round at placement of run place-6 left 23 rebuffer cells in series on a weight unit path,
    # 2.5 ns of delay. Further rounds string new chains each time and cost minutes apiece (run place-6b).
    if {[remove_rebuffer_chains]} {
        detailed_placement
        estimate_parasitics -placement
    }
}
detailed_placement
check_placement -verbose

# Save the placed database
global_connect
write_db $out/$top.odb
write_def $out/$top.def
puts "placement written to $out/$top.odb"
