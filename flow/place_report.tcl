# Placement reports

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
set out build/place

# Read the placed database at the slow corner
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
read_db $out/$top.odb
read_sdc constraints/fde_func.sdc
source flow/rc/layer_rc_fitted.tcl
set_thread_count $thread_count
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.3

# Free the scan enable
# Take scan_en out of case analysis, as flow/place.tcl does, so that the reports time the same paths.
unset_case_analysis [get_ports scan_en]

# Report timing
estimate_parasitics -placement
report_worst_slack -max > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end > $out/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
puts [exec head -4 $out/timing.rpt]

# Estimate congestion
global_route -allow_congestion -verbose
