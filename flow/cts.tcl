# Clock tree

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/repair.tcl
set out build/cts
file mkdir $out

# Read the stitched database at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/scan/$top.odb
read_sdc constraints/fde_func.sdc
source flow/rc/layer_rc_fitted.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the scan enable
# Take scan_en out of case analysis in the flow, so that repair buffers its net and times the shift paths.
unset_case_analysis [get_ports scan_en]

# Take the macros off the clock
# The macro clock pins are left out of the register tree and get their own branches from the trunk
# once it is built, so that the SRAMs are clocked ahead of the registers that capture their reads.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off clk: [llength $macro_clock_pins]"

# Build the register trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are 8 sinks at most. Buffers
# 400 um apart, against the usual 100 to 200, take the register tree from 13 levels to 6 and keep the
# insertion delay under its 2.7 ns cap.
# Leaf buffers are buf_4, which drive clusters of 8 sinks (about 40 fF) at a median of 54 ps and at most
# 102 ps at the typical corner, inside sign-off's 150 ps clock-pin slew with room for the slow corner.
# Left to itself the tree builder took the root buffer, buf_16, for every leaf. Dummy loads are left out:
# the builder added 323 of them to balance branch loads, for skew that the timing repair below does not
# need. Tree buffers stay buf_16: with buf_8 inside the tree the longest
# branches of the tail unit's tree reached 166 ps at the typical corner (run cts-2).
set buffer_distance 400
set cluster_diameter 60
set leaf_buffer sg13g2_buf_4
clock_tree_synthesis \
    -buf_list $clock_buffer_cells \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_buffer $leaf_buffer \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none \
    -repair_clock_nets

# Build the trunk
# The tree builder roots its macro and register trees near the sinks' centre and drives them straight
# from the port. Put a buffered trunk from the clk pin at the south edge to the core centre in between,
# so that the long run to the centre is made of strong buffers that every sink shares.
proc clock_buffer {name master net x y} {
    upvar block block dbu dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}
set core [$block getCoreArea]
set core_centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set core_centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set clk_pin_x [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $dbu}]
set tree_roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend tree_roots $iterm }
}
set trunk_step 380.0
set trunk_start [expr {$core_bottom + 10.0}]
set trunk_count [expr {int(ceil(($core_centre_y - $trunk_start) / $trunk_step)) + 1}]
set trunk_net $clock_net
for {set stage 0} {$stage < $trunk_count} {incr stage} {
    set fraction [expr {double($stage) / ($trunk_count - 1)}]
    set x [expr {$clk_pin_x + ($core_centre_x - $clk_pin_x) * $fraction}]
    set y [expr {$trunk_start + ($core_centre_y - $trunk_start) * $fraction}]
    set trunk_net [clock_buffer clock_trunk_$stage sg13g2_buf_16 $trunk_net $x $y]
    puts [format "trunk buffer %d at %.2f %.2f" $stage $x $y]
}
foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $trunk_net
}
set centre_tap $trunk_net
puts "trunk: $trunk_count buffers, [llength $tree_roots] tree roots moved to [$trunk_net getName]"

# Hang the macros on early branches
# The macro branches leave the trunk at the core centre, ahead of the register tree's balancing buffers,
# so that the SRAMs are clocked about 0.8 ns before the registers at the slow corner. A south branch
# taken beside the clk pin clocked them 1.4 ns early, which cost the enable setup at the macros.
proc macro_branch {name tap_net pattern x y} {
    upvar block block dbu dbu macro_clock_pins macro_clock_pins
    set branch [clock_buffer ${name}_branch sg13g2_buf_16 $tap_net $x $y]
    set count 0
    foreach entry $macro_clock_pins {
        lassign $entry inst pin
        if {![regexp $pattern [$inst getName]]} continue
        lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
        set leaf_name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
        set leaf_net [$block findNet ${leaf_name}_macro_clock]
        if {$leaf_net eq "NULL"} {
            set leaf_net [clock_buffer ${leaf_name}_macro sg13g2_buf_8 $branch \
                [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
        }
        [$inst findITerm $pin] connect $leaf_net
        incr count
    }
    puts "macro branch $name: $count clock pins"
}
macro_branch south $centre_tap {u_taps|u_tails|u_delay_line} $core_centre_x [expr {$core_centre_y - 20}]
macro_branch west $centre_tap {u_chip_buffer|g_memory\\?\[0} [expr {$core_centre_x - 20}] $core_centre_y
macro_branch east $centre_tap {u_spectrum|g_memory\\?\[1} [expr {$core_centre_x + 20}] $core_centre_y

# Buffer the long branch wires
estimate_parasitics -placement
repair_clock_nets

# Walk the clock networks
# Clock nets are followed from the clock ports through the kit's clock buffers, inverters and gates only.
set clock_cells [concat $clock_buffer_cells $clock_inverter_cells $clock_gate_cells]
proc clock_nets {} {
    upvar block block clock_cells clock_cells clock_gate_cells clock_gate_cells
    set found {}
    set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne [expr {$master in $clock_gate_cells ? "CLK" : "A"}]} continue
            if {$master ni $clock_cells} {
                puts "clock net [$net getName] reaches [$inst getName] ($master) as data"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

# Split clock nets above fanout 8, and buffer every clock gate
# The tree builder leaves small trees such as hclk's unclustered, with up to 32 sinks on the root buffer,
# and builds no tree behind a gate with only a few registers. A gate that drives its bank itself gives
# about 170 ps of slew at the typical corner, over sign-off's 150 ps. Each such net gets a leaf buffer
# for every 8 sinks, placed at their centre, in the order of a sweep across the die. A group that holds
# tree buffers gets buf_8, since eight buf_16 inputs are about 150 fF.
proc drives_registers {net} {
    upvar clock_gate_cells clock_gate_cells clock_buffer_cells clock_buffer_cells
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_gate_cells} { set gated 1 }
    }
    if {!$gated} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_buffer_cells} { return 1 }
    }
    return 0
}
set split_count 0
foreach net [clock_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8 && ![drives_registers $net]} continue
    set loads [lsort -integer -index 1 $loads]
    set split_buffer $leaf_buffer
    foreach load $loads {
        if {[[[[lindex $load 0] getInst] getMaster] getName] in $clock_buffer_cells} { set split_buffer sg13g2_buf_8 }
    }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lsort -integer -index 2 [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]_split_$group
        set output [clock_buffer $name $split_buffer $net [expr {double($sum_x) / [llength $members] / $dbu}] \
            [expr {double($sum_y) / [llength $members] / $dbu}]]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr split_count
    }
    puts "clock net [$net getName]: [llength $loads] sinks split over $groups buffers"
}
puts "clock nets: [llength [clock_nets]], split buffers added: $split_count"
detailed_placement

# Time the built tree with the routed clock wire
# The tree builder and its wire repair above keep the signal-fitted clock values, so that the tree is built
# as before. The clock values of the routed layer mix replace them for timing and repair from here on.
source flow/rc/clock_rc.tcl

# Re-read the constraints on the built tree
# Port budgets count from the mean clock arrival, which the SDC can measure only once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at the slow corner

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $cts_setup_margin
# Strip the chains again after each later round, which can string new ones: at placement of run place-6
# a second round left 23 rebuffer cells in series on a weight unit path, 2.5 ns of delay.
for {set round 0} {$round < 3 && [remove_rebuffer_chains]} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin
}

# Repair hold at the fast corner
# Delay cells are free only here, so that setup repair never picks them.
set hold_margin 0.03
detailed_placement
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use [get_lib_cells $hold_cells]

# Legalize
detailed_placement
check_placement -verbose

# Save the clocked database
global_connect
write_db $out/$top.odb
write_def $out/$top.def
write_sdc $out/$top.sdc
puts "clock tree written to $out/$top.odb"

# Report timing
estimate_parasitics -placement
report_worst_slack -max > $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_tns >> $out/timing.rpt
report_clock_skew -setup -digits 3 >> $out/timing.rpt
report_clock_skew -hold -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
puts [exec head -4 $out/timing.rpt]
