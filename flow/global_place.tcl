# Global placement

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
set out build/global
file mkdir $out

# Read the floorplan at the slow corner
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
read_db build/floorplan/$top.odb
read_sdc constraints/fde_func.sdc
source flow/rc/layer_rc_fitted.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_thread_count $thread_count
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.3

# Free the scan enable
# Take scan_en out of case analysis in the flow, so that repair buffers its net and times the shift paths.
unset_case_analysis [get_ports scan_en]

# Find the control logic
# A first placement without timing shows where the control units land, so that the spare clusters can be
# set around them. Only the control registers' positions are read from it.
global_placement -density $place_density

# Add the spare clusters
source flow/spares.tcl

# Place globally
global_placement -timing_driven -routability_driven -density $place_density

# Buffer ports and repair electrical rules
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
foreach tie [list $tie_low_cell $tie_high_cell] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -max_fanout 8 $library/$cell/$pin
}
tie_spare_inputs

# Save the globally placed database
global_connect
write_db $out/$top.odb
puts "global placement written to $out/$top.odb"
