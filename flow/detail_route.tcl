# Detailed route

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
set out build/droute
file mkdir $out

# Read the globally routed database at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/groute/$top.odb
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
source flow/rc/layer_rc_fitted.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

# Place decap ahead of routing
# Decap cells placed after routing break M1.b beside routed Metal1, so they go in while the rows are open.
source flow/decap.tcl
check_placement -verbose
global_connect

# Route in detail
set route_arguments [list \
    -output_drc $out/drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas left by the router
# Each round of diodes reroutes only the nets it touched, but the router repeats its first passes on them.
for {set round 0} {$round < 3 && [check_antennas -report_file $out/antennas_$round.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route {*}$route_arguments
}
check_antennas -report_file $out/antennas.rpt

# Save the routed database
global_connect
write_db $out/$top.odb
write_def $out/$top.def
puts "detailed route written to $out/$top.odb"
