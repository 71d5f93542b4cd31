# Post-route repair, as an ECO on the routed database
#
# Each round extracts the routed layout the way sign-off times it (flow/extract.tcl), repairs the
# electrical rules, setup and hold on those parasitics, and routes the signal nets again. Rounds stop
# once the extracted layout meets setup, hold and the electrical rules, or after postroute_rounds.

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/extract.tcl
source flow/macro_buffers.tcl
source flow/reroute.tcl
source flow/repair.tcl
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
set_dont_use [get_lib_cells -quiet $dont_use_cells]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15
set block [ord::get_db_block]

# Report what the extracted layout misses
# Returns the number of misses: setup and hold endpoints below zero, and slew, capacitance and fanout
# violators.
proc report_misses {name} {
    upvar out out
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set setup_count [sta::endpoint_violation_count max]
    set hold_count [sta::endpoint_violation_count min]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$name.rpt
    set electrical [regexp -all {VIOLATED} [exec cat $out/electrical_$name.rpt]]
    puts [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), electrical violators %d" \
        $name [expr {$setup * 1e9}] $setup_count [expr {$hold * 1e9}] $hold_count $electrical]
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup_$name.rpt
    return [expr {$setup_count + $hold_count + $electrical}]
}

# Nets of SRAM pins over their capacitance limit
# repair_design cannot size a macro's driver, so these get a buffer beside the pin.
proc macro_capacitance_violators {report} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set macros [string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]] $inst
        }
    }
    set nets {}
    foreach line [split [exec cat $report] \n] {
        if {[regexp {^(\S+)/([AB]_DOUT\[\d+\])\s.*VIOLATED} $line -> inst_name term_name]} {
            lappend nets [[[[dict get $macros $inst_name] findITerm $term_name] getNet] getName]
        }
    }
    puts "SRAM pins over their capacitance limit: [llength $nets]"
    return $nets
}

# Repair rounds
# Nets that repair changes are estimated with the fitted layer RC until the next extraction; the rest
# keep their extracted parasitics. repair_design does not see the extracted slews (it estimates with
# wire loads, EST-0027, and left five SRAM data inputs at 0.62 to 0.66 ns through two rounds of run
# signoff-12b), so SRAM inputs and outputs over their limits get their buffers by name. Buffer removal is left out after routing, since it crashed repair_timing
# on extracted parasitics (UnbufferMove in a second round). Only the first round buffers for setup: a
# second round's rebuffering stopped the stage with RSZ-0074 (no tree from global routes for a net
# that the first round had rerouted, run signoff-12). Only changed nets are routed again
# (flow/reroute.tcl), so the setup margin covers the new wires of repaired paths, not a new route of
# every net.
set postroute_rounds 2
set postroute_setup_margin 0.05
# A load pin slower than this on a path below the setup margin gets a buffer beside its driver
# (flow/repair.tcl, slow_load_pins)
set slow_load_slew 0.8
set hold_margin 0.03
set name routed
extract_beside $out $name
set misses [report_misses $name]
if {$misses == 0} {
    # Extraction drops the router's patches from the database in memory, so the routed files are copied.
    file copy -force build/droute/$top.odb $out/$top.odb
    file copy -force build/droute/$top.def $out/$top.def
    # Date the copy now, since make would otherwise find it older than its inputs and run the stage again
    file mtime $out/$top.odb [clock seconds]
}
for {set round 1} {$round <= $postroute_rounds && $misses > 0} {incr round} {
    source flow/rc/layer_rc_fitted.tcl
    set snapshot [eco_snapshot]
    # The buffers go in after the incremental global route starts: inserted before it, four of eight
    # new nets got no guide and stayed unrouted, which only sign-off's routing check saw (postroute-7).
    global_route -start_incremental
    set violators [macro_capacitance_violators $out/electrical_$name.rpt]
    if {[llength $violators]} {
        buffer_macro_outputs $sram_masters sg13g2_buf_4 0.0 $violators
    }
    set slew_pins [macro_slew_violators $out/electrical_$name.rpt $sram_masters]
    if {[llength $slew_pins]} {
        buffer_macro_inputs $sram_masters sg13g2_buf_4 0.0 $slew_pins
    }
    set slow_loads [slow_load_pins $slow_load_slew $postroute_setup_margin]
    repair_design -slew_margin 10 -cap_margin 15
    if {$round == 1} {
        repair_timing -setup -setup_margin $postroute_setup_margin -skip_buffer_removal
    } else {
        repair_timing -setup -setup_margin $postroute_setup_margin -skip_buffer_removal -skip_buffering -skip_gate_cloning
    }
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
    set_dont_use [get_lib_cells $hold_cells]
    buffer_loads $slow_loads sg13g2_buf_4
    eco_legalize $snapshot
    eco_reroute $snapshot $out $round

    # Save the repaired database ahead of extraction, which drops the router's patches
    write_db $out/$top.odb
    write_def $out/$top.def
    puts "round $round written to $out/$top.odb"
    set name round$round
    extract_beside $out $name
    set misses [report_misses $name]
}
puts "post-route repair ends with $misses misses"
report_worst_slack -max
report_worst_slack -min
report_tns
