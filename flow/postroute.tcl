# Post-route repair

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
set out build/postroute
file mkdir $out

# Read the routed database at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/droute/$top.odb
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
source flow/tech/layer_rc.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15
set block [ord::get_db_block]

# Time the extracted wires
# Extraction fills the timer only through a SPEF, so it is written and read back at each corner.
proc extract_and_read {name} {
    upvar out out top top corner_names corner_names
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $out/$top.$name.spef
    foreach corner $corner_names {
        read_spef -corner $corner $out/$top.$name.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
extract_and_read routed

# Repair setup and hold on extracted parasitics
set postroute_setup_margin 0.05
set hold_margin 0.03
global_route -start_incremental
repair_timing -setup -setup_margin $postroute_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# Unroute every signal net
# The router stops on its own off-grid patches at the macro pins when it reads routed nets back
# (DRT-1010, non-orthogonal wire), so every signal net is routed again from its guides.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "nets to reroute: $unrouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Route again
set route_arguments [list -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas -report_file $out/antennas_0.rpt] > 0} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route {*}$route_arguments
}
check_antennas -report_file $out/antennas.rpt

# Save the repaired database
global_connect
write_db $out/$top.odb
write_def $out/$top.def
puts "repaired route written to $out/$top.odb"

# Time the result
extract_and_read repaired
