# Scan stitching

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/repair.tcl
set out build/scan
file mkdir $out

# Read the placement at the slow corner
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
read_db build/place/$top.odb
read_sdc constraints/fde_func.sdc
source flow/rc/layer_rc_fitted.tcl

# Free the scan enable
# Take scan_en out of case analysis in the flow, so that repair buffers its net and times the shift paths.
unset_case_analysis [get_ports scan_en]

set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_thread_count $thread_count
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Clock gates and buffers are passed, so each register is put in the domain of the port that clocks it.
proc clock_port {net} {
    upvar clock_gate_cells clock_gate_cells
    for {set step 0} {$step < 50} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $clock_gate_cells} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort registers into clock domains
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flop_cells} continue
    set port [clock_port [[$inst findITerm $scan_clock_pin] getNet]]
    if {![dict exists $domains $port]} {
        error "register [$inst getName] is clocked from '$port', not from clk or hclk"
    }
    dict lappend domains $port $inst
}
puts "registers: [llength [dict get $domains clk]] on clk, [llength [dict get $domains hclk]] on hclk"

# Order registers along a serpentine path
# Each chain covers one horizontal band of the core, walked in 40 um stripes of alternating direction.
proc serpentine {insts chain_count} {
    upvar dbu dbu
    set by_height {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend by_height [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set by_height [lsort -real -index 2 $by_height]
    set chains {}
    set total [llength $by_height]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set keyed {}
        foreach item [lrange $by_height $first $last] {
            lassign $item inst x y
            set stripe [expr {int($y / 40.0)}]
            set along [expr {$stripe % 2 ? -$x : $x}]
            lappend keyed [list $inst $stripe $along]
        }
        set ordered {}
        foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            lappend ordered [lindex $item 0]
        }
        lappend chains $ordered
    }
    return $chains
}
set chains [concat [serpentine [dict get $domains clk] 7] [serpentine [dict get $domains hclk] 1]]

# Keep synchronizers whole
# A first stage is always followed by its own second stage, so no chain ends on it and its output
# feeds nothing but that stage.
proc output_loads {inst} {
    upvar scan_output_pin scan_output_pin
    set loads {}
    set net [[$inst findITerm $scan_output_pin] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}
set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
    foreach inst [lindex $chains $chain] {
        if {![string match *.stage1 [$inst getName]]} continue
        set second [lindex [output_loads $inst] 0]
        for {set other 0} {$other < 8} {incr other} {
            set index [lsearch -exact [lindex $chains $other] $second]
            if {$index >= 0} { lset chains $other [lreplace [lindex $chains $other] $index $index] }
        }
        set list [lindex $chains $chain]
        set index [lsearch -exact $list $inst]
        lset chains $chain [linsert $list [expr {$index + 1}] $second]
        incr moved
    }
}
puts "synchronizers kept whole: $moved"

# Make a buffer beside a port
proc port_buffer {name port_name input_net output_net} {
    upvar block block
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    set box [[$block findBTerm $port_name] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffer long hops
# A hop longer than the limit gets a buffer beside its source register, so that the register's
# functional net never carries the long scan wire.
set scan_hop_limit 100.0
proc distance {first second} {
    upvar dbu dbu
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
}
set hop_count 0
proc hop_buffer {source net} {
    upvar block block hop_count hop_count
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set inst [odb::dbInst_create $block $master scan_hop_buffer_$hop_count]
    set output [odb::dbNet_create $block scan_hop_$hop_count]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus PLACED
    incr hop_count
    return $output
}

# Stitch the chains
for {set chain 0} {$chain < 8} {incr chain} {
    set insts [lindex $chains $chain]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $input_net
    }
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" $input_net $previous
    set source ""
    foreach inst $insts {
        if {$source ne "" && [distance $source $inst] > $scan_hop_limit} {
            set previous [hop_buffer $source $previous]
        }
        [$inst findITerm $scan_in_pin] connect $previous
        set previous [[$inst findITerm $scan_output_pin] getNet]

        # Give a spare flop's open output a net for the chain
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm $scan_output_pin] connect $previous
        }
        set source $inst
    }
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    $output_port disconnect
    set output_net [odb::dbNet_create $block scan_out_buffered_$chain]
    $output_port connect $output_net
    port_buffer scan_out_buffer_$chain "scan_out\[$chain\]" $previous $output_net
    puts [format "chain %d: %5d registers, %s to %s" $chain [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
puts "long hops buffered: $hop_count"

# Remove ties and buffers left without loads
# The spare clusters keep their unloaded buffers.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
        if {[string match u_spare_* [$inst getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
        }
        if {$loaded} continue
        puts "removing unloaded [$inst getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set removed 1
    }
}

# Write the chain list
set channel [open $out/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    foreach inst [lindex $chains $chain] {
        puts $channel "$chain [$inst getName]"
    }
}
close $channel

# Repair and legalize
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $scan_setup_margin
if {[remove_rebuffer_chains]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $scan_setup_margin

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
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Save the stitched database
global_connect
write_db $out/$top.odb
write_def $out/$top.def
puts "stitched database written to $out/$top.odb"
