# Planted timing misses for the electrical ECO
#
# The edits are timed with the extraction of the unplanted layout, the fde.eco.CORNER.spef files that the
# stage wrote on it, copied into build/eco. A cell sized in place moves its output pin off its wire, and
# the stage's first extraction then leaves that net without parasitics and sees no setup miss there
# (run eco-5), so the nets of the planted cells are routed again before the layout is written.

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/reroute.tcl
set database build/eco/$top.odb
set parasitics build/eco/$top.eco

# Read the layout at both corners, as the stage does
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15
foreach corner $corner_names {
    if {![file exists $parasitics.$corner.spef]} {
        puts "PLANT FAIL: $parasitics.$corner.spef is missing"
        exit 1
    }
    read_spef -corner $corner $parasitics.$corner.spef
}
proc report_slack {name} {
    puts [format "%s: functional setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints)" $name \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
}
report_slack unplanted
set planted [expr {[info exists ::env(PLANT_MISSES)] ? $::env(PLANT_MISSES) : {setup hold}}]
set snapshot [eco_snapshot]
global_route -start_incremental

# Size down a gate on the worst setup paths
# Registers, clock cells and buffers added by repair are skipped, so the miss sits in the logic itself.
proc plant_setup {} {
    foreach path_end [find_timing_paths -path_delay max -corner slow -path_group clk -group_path_count 20 \
                          -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[sta::pin_direction $pin] ne "output"} continue
            set view [[$pin instance] liberty_cell]
            if {$view eq "NULL"} continue
            set master [$view name]
            if {![regexp {^(sg13g2_[a-z0-9]+)_([2-9]|1[0-9])$} $master -> base drive]} continue
            if {[regexp {^sg13g2_(buf|inv|sdf|dly)} $master] || [get_lib_cells -quiet */${base}_1] eq ""} continue
            set name [get_full_name [$pin instance]]
            replace_cell $name ${base}_1
            set slack [expr {[sta::worst_slack_cmd max] * 1e9}]
            puts [format "  tried %s from %s to %s_1: setup %.3f ns" $name $master $base $slack]
            if {$slack < -0.02} {
                puts "sized $name from $master to ${base}_1"
                return
            }
            replace_cell $name $master
        }
    }
    puts "PLANT FAIL: no gate on the 20 worst setup paths misses when sized to _1"
    exit 1
}

# Remove the hold delay cell with the least fast-corner hold slack on a functional path
# A path from scan_en or into a scan enable pin is left alone, since only the hold ECO repairs the shift
# mode. The cell's loads move to its input net.
proc plant_hold {} {
    set block [ord::get_db_block]
    set chosen ""
    set least 1.0
    foreach instance [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate4sd*" *] {
        set name [get_full_name $instance]
        if {[llength [[[$block findITerm $name/X] getNet] getBTerms]] > 0} continue
        set path_end [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name/X]] 0]
        if {$path_end eq ""} continue
        set start [get_full_name [[$path_end path] pin]]
        set end [get_full_name [$path_end pin]]
        if {[string match */SCE $end] || [string match *scan_en* $start]} continue
        set slack [expr {[$path_end slack] * 1e9}]
        if {$slack < $least} {
            set least $slack
            set chosen $name
            set chosen_end $end
        }
    }
    if {$chosen eq ""} {
        puts "PLANT FAIL: no hold delay cell on a functional path"
        exit 1
    }
    puts [format "removing %s (hold %.3f ns through it, endpoint %s)" $chosen $least $chosen_end]
    set instance [$block findInst $chosen]
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $instance} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output_net
}

foreach miss $planted {
    plant_$miss
    report_slack "$miss planted"
}

# Check both misses before writing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 0 || $hold >= 0} {
    puts "PLANT FAIL: the planted layout does not miss both setup and hold"
    exit 1
}
report_checks -path_delay max -corner slow -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end -group_path_count 3

# Route the planted nets again
set out build/eco/plant
file mkdir $out
eco_legalize $snapshot
eco_reroute $snapshot $out plant
write_db $database
write_def build/eco/$top.def
puts "planted layout written to $database"
