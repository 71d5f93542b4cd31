# Electrical ECO after the shift-mode hold ECO
#
# The hold ECO times the fast corner alone (flow/eco.tcl), so it cannot see the slew that its delay
# cells give at the slow corner. On the eco-3 layout one of them drove an SRAM data input at 0.649 ns
# against the macro's 0.595 ns (u_tap_input.u_taps.u_macro/A_DIN[20], run signoff-7). This stage reads
# the ECO's layout at both corners, extracts it the way sign-off times it, and repairs slew,
# capacitance and fanout. Routing every signal net again, as the hold ECO and this stage did, moved
# functional setup by 0.038 ns on the layout of run eco-4; both now route again only the nets that
# changed (flow/reroute.tcl), and the stage still repairs functional setup and hold when either is
# below zero after the hold ECO, to the margins below. Shift-mode hold is repaired only by the hold ECO.
# When nothing misses, the layout passes through unchanged.

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/extract.tcl
source flow/reroute.tcl
source flow/macro_buffers.tcl
set out build/eco_electrical
file mkdir $out

# Read the ECO's layout at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/eco/$top.odb
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $dont_use_cells]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15
set block [ord::get_db_block]

# Report the electrical violators, and timing for the record
proc report_electrical {name} {
    upvar out out
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$name.rpt
    set electrical [regexp -all {VIOLATED} [exec cat $out/electrical_$name.rpt]]
    puts [format "%s: electrical violators %d, functional setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints)" \
        $name $electrical [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
    return $electrical
}

extract_beside $out eco
set violators [report_electrical eco]
set timing_misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
if {$violators == 0 && $timing_misses == 0} {
    # Extraction drops the router's patches from the database in memory, so the routed files are copied.
    file copy -force build/eco/$top.odb $out/$top.odb
    file copy -force build/eco/$top.def $out/$top.def
    file mtime $out/$top.odb [clock seconds]
    puts "no electrical violator and no functional timing miss; route kept"
    exit 0
}
puts "electrical violators $violators, functional timing misses $timing_misses: repairing"

# Repair slew, capacitance and fanout, and timing where it misses
# Nets that repair changes are estimated with the fitted layer RC until the next extraction, and the
# rest keep their extracted parasitics. The margins are those of the post-route stage.
# Without an estimate the repair timed the nets it changed with wire loads (EST-0027), and one of its
# buffers drove an SRAM input at 0.81 ns (run eco-5). With the estimate alone it timed every net on
# placement and saw +0.039 ns where extraction read -0.114 ns, so it stopped short (run eco-6). The
# extracted SPEFs are therefore read again over the estimate.
source flow/rc/layer_rc_fitted.tcl
set snapshot [eco_snapshot]
estimate_parasitics -placement
foreach corner $corner_names {
    read_spef -corner $corner $out/$top.eco.$corner.spef
}
report_electrical before_repair
global_route -start_incremental
# After the incremental global route starts, so that the new nets get guides (postroute-7)
set slew_pins [macro_slew_violators $out/electrical_eco.rpt $sram_masters]
if {[llength $slew_pins]} {
    buffer_macro_inputs $sram_masters sg13g2_buf_4 0.0 $slew_pins
}
repair_design -slew_margin 10 -cap_margin 15
if {$timing_misses > 0} {
    # The setup margin covers the new wires of the repaired paths
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
    set_dont_use [get_lib_cells $hold_cells]
}

# Legalize what repair changed and route the changed nets again
eco_legalize $snapshot
eco_reroute $snapshot $out electrical
# Save ahead of extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def
puts "electrical ECO written to $out/$top.odb"

# Time the result
extract_beside $out repaired
set violators [report_electrical repaired]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 > $out/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 > $out/hold_after.rpt

# Fail on a miss that repair left
# The layout is moved aside, so that make stops here and the next stage never reads it.
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
if {$violators > 0 || $setup_misses > 0 || $hold_misses > 0} {
    file rename -force $out/$top.odb $out/$top.missed.odb
    file rename -force $out/$top.def $out/$top.missed.def
    puts "ERROR: after repair $violators electrical violators, $setup_misses functional setup and $hold_misses hold endpoints still miss; layout moved to $out/$top.missed.odb"
    exit 1
}
puts "electrical ECO: no electrical violator and no functional timing miss after repair"
