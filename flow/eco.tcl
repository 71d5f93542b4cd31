# Shift-mode hold ECO

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/extract.tcl
source flow/reroute.tcl
set out build/eco
file mkdir $out

# Read the repaired route in shift mode
# Every earlier stage times the functional SDC, where scan_in has no hold check. In shift mode the
# tester drives scan_in against the mean clock arrival, so a chain whose first register sits on a late
# leaf misses hold (scan_in[0] by 0.071 ns at the fast corner on the first full run).
# Time the fast corner alone. With both corners in one session the port delays, which count from the mean
# clock arrival, take the slow corner's arrival, and the flow read +0.007 ns where sign-off read -0.027 ns
# (scan_en to u_status_sync.holding[14], run signoff-5).
set corner_names {fast}
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/postroute/$top.odb
set ::clock_tree_built 1
read_sdc constraints/fde_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15
set block [ord::get_db_block]

# Time shift-mode hold on extracted parasitics
# The port delays count from a register that the SDC picks when it is read, nearest the mean clock
# arrival, so the SDC is read again once the extracted parasitics are in, as sign-off reads it.
extract_beside $out shift
read_sdc constraints/fde_shift.sdc
set_propagated_clock [all_clocks]
set hold_misses [sta::endpoint_violation_count min]
puts [format "shift hold before the ECO: %.3f ns, %d endpoints" [expr {[sta::worst_slack_cmd min] * 1e9}] $hold_misses]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 > $out/hold_before.rpt

# Keep the repaired route when nothing misses
# Extraction drops the router's patches from the database in memory, so the routed files are copied.
if {$hold_misses == 0} {
    file copy -force build/postroute/$top.odb $out/$top.odb
    file copy -force build/postroute/$top.def $out/$top.def
    file mtime $out/$top.odb [clock seconds]
    puts "no shift hold miss; route kept"
    exit 0
}

# Repair hold with delay cells
set eco_hold_margin 0.05

# Load the fast corner's layer RC
# The fitted file sets the slow corner too, which this session does not define, so its slow lines are left out.
set channel [open flow/rc/layer_rc_fitted.tcl]
set fitted [lsearch -all -inline -not [split [read $channel] \n] {*-corner slow *}]
close $channel
eval [join $fitted \n]
set snapshot [eco_snapshot]
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
set_dont_use [get_lib_cells $hold_cells]

# Legalize the delay cells and route the changed nets again
# Routing every signal net again moved functional setup by 0.047 ns on release 1.0 (signoff-10), so
# only the nets whose pins changed or moved are routed again (flow/reroute.tcl).
eco_legalize $snapshot
eco_reroute $snapshot $out eco

# Save ahead of extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def
puts "ECO written to $out/$top.odb"

# Time the result in shift mode
extract_beside $out eco
read_sdc constraints/fde_shift.sdc
set_propagated_clock [all_clocks]
puts [format "shift hold after the ECO: %.3f ns, %d endpoints" [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 > $out/hold_after.rpt
