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

# Take the bank gates off the tree builder
# The tree builder hangs every clock gate on its macro tree and balances the gated trees against the
# register tree by delaying the register tree. With the eleven gates of banks of up to a few hundred
# registers, that added 34 delay buffers and clocked registers at up to 3.16 ns at the slow corner
# (run cts-3), over the 2.7 ns cap. Gates with more sinks than this (the transform, the tail unit and the
# weight unit) keep their trees from the builder. The others are taken off at both pins here, and their
# trees and their places on the register tree are set once the tree is built.
set bank_gate_limit 512
set bank_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $bank_gate_limit} continue
    set clock_input [$inst findITerm CLK]
    lappend bank_gates [list $inst $net $loads [[$clock_input getNet] getName]]
    $output disconnect
    $clock_input disconnect
}
puts "bank gates taken off the tree builder: [llength $bank_gates]"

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

# Move branch buffers to their loads
# The tree builder puts each branch buffer at the centre of its H-tree sub-region, wherever the loads of
# that region lie. One level-3 buffer of the transform's tree stood 180 um south of its loads, with twice
# the wire they need, so its eight subtrees were clocked up to 0.03 ns apart and, once routed, about
# 0.05 ns after the other branches (run cts-4). In the trees behind the clock gates, a buffer is moved
# to the median point of its driver and loads where that takes at least 300 um off its wiring and does
# not fall on a macro or its halo. The register tree is left as built, since the bank gates are hung
# from its nets by distance further down.
proc median_of {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
proc star_length {x y points} {
    set total 0
    foreach point $points {
        lassign $point point_x point_y
        set total [expr {$total + abs($x - $point_x) + abs($y - $point_y)}]
    }
    return $total
}
set move_saving 300
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set gated_buffers {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ni $clock_gate_cells} continue
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffer_cells} continue
            lappend gated_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
set moved_buffers 0
foreach inst $gated_buffers {
    set input_net [[$inst findITerm A] getNet]
    set points {}
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        }
    }
    if {[llength $points] != 1} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        }
    }
    set target_x [median_of [lmap point $points {lindex $point 0}]]
    set target_y [median_of [lmap point $points {lindex $point 1}]]
    lassign [[$inst findITerm X] getAvgXY] found x y
    set saving [expr {[star_length $x $y $points] - [star_length $target_x $target_y $points]}]
    if {$saving < $move_saving * $dbu} continue
    set on_macro 0
    set halo [expr {round($macro_halo * $dbu)}]
    foreach box $macro_boxes {
        if {$target_x > [$box xMin] - $halo && $target_x < [$box xMax] + $halo &&
            $target_y > [$box yMin] - $halo && $target_y < [$box yMax] + $halo} { set on_macro 1 }
    }
    if {$on_macro} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
    puts [format "branch buffer %s moved %.0f um to (%.1f, %.1f), %.0f um less wire" [$inst getName] \
        [expr {double(abs($target_x - $x) + abs($target_y - $y)) / $dbu}] [expr {double($target_x) / $dbu}] \
        [expr {double($target_y) / $dbu}] [expr {double($saving) / $dbu}]]
    incr moved_buffers
}
puts "branch buffers moved to their loads: $moved_buffers"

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

# Find the free registers of each clock
# These are the registers reached from the clock port through buffers and inverters alone, with the nets
# that drive them.
proc free_registers {port} {
    upvar block block clock_buffer_cells clock_buffer_cells clock_inverter_cells clock_inverter_cells
    set found {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set fanout 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in [concat $clock_buffer_cells $clock_inverter_cells]} {
                lappend pending [[$inst findITerm [expr {[$master getName] in $clock_buffer_cells ? "X" : "Y"}]] getNet]
            } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [string match *sdfrbp* [$master getName]]} {
                lappend registers $iterm
            }
        }
        foreach iterm $registers {
            lassign [$iterm getAvgXY] ok x y
            lappend found [list $net $fanout $x $y "[[$iterm getInst] getName]/CLK"]
        }
    }
    return $found
}
dict set free_registers clk [free_registers clk]
dict set free_registers hclk [free_registers hclk]
set added_loads [dict create]

# Put the bank gates back with a root buffer each
# A gate drives one buffer beside it, buf_8 for up to 64 sinks and buf_16 above, since sg13g2_slgcp_1
# alone is as weak as a buf_1. Its clock pin goes first onto the net of the nearest free register of its
# clock that has room for one more load, and is lifted up the tree below.
foreach entry $bank_gates {
    lassign $entry inst net loads clock_port
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e30
    foreach register [dict get $free_registers $clock_port] {
        lassign $register register_net fanout register_x register_y register_pin
        if {[dict exists $added_loads $register_net]} { incr fanout [dict get $added_loads $register_net] }
        if {$fanout >= 8} continue
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $register_net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} { error "no free register net of $clock_port with room for [$inst getName]" }
    [$inst findITerm CLK] connect $nearest
    dict incr added_loads $nearest
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    set root_net [odb::dbNet_create $block [$net getName]_root]
    $root_net setSigType CLOCK
    [$inst findITerm GCLK] connect $root_net
    set root_master [expr {$loads > 64 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set root_name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_root
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] $root_name]
    [$root findITerm A] connect $root_net
    [$root findITerm X] connect $net
    $root setLocation [expr {round($x)}] [expr {round($y)}]
    $root setPlacementStatus PLACED
    $net setSigType CLOCK
    puts [format "bank gate %s: %d sinks behind %s %s, clock from %s (%.1f um away)" [$inst getName] $loads \
        $root_master $root_name [$nearest getName] [expr {$nearest_distance / $dbu}]]
}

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
# Group sinks into clusters of at most 8
# Sinks are cut into horizontal strips by y and each strip into runs of 8 by x, so that clusters come out
# near square.
proc cluster_sinks {loads} {
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {int(ceil(double($groups) / $strips)) * 8}]
    set clusters {}
    set loads [lsort -integer -index 2 $loads]
    for {set start 0} {$start < [llength $loads]} {incr start $per_strip} {
        set strip [lsort -integer -index 1 [lrange $loads $start [expr {$start + $per_strip - 1}]]]
        for {set first 0} {$first < [llength $strip]} {incr first 8} {
            lappend clusters [lrange $strip $first [expr {$first + 7}]]
        }
    }
    return $clusters
}

# Split in passes until every clock net drives at most 8 loads
# A bank of a few hundred registers takes two passes: leaves first, then buf_8 over the leaves.
set split_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set pass_count 0
    foreach net [clock_nets] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= 8 && ![drives_registers $net]} continue
        set split_buffer $leaf_buffer
        foreach load $loads {
            if {[[[[lindex $load 0] getInst] getMaster] getName] in $clock_buffer_cells} { set split_buffer sg13g2_buf_8 }
        }
        set clusters [cluster_sinks $loads]
        set group 0
        foreach members $clusters {
            set sum_x 0
            set sum_y 0
            foreach member $members {
                incr sum_x [lindex $member 1]
                incr sum_y [lindex $member 2]
            }
            set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _][expr {$pass ? "_split${pass}_" : "_split_"}]$group
            set output [clock_buffer $name $split_buffer $net [expr {double($sum_x) / [llength $members] / $dbu}] \
                [expr {double($sum_y) / [llength $members] / $dbu}]]
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr group
            incr pass_count
        }
        puts "clock net [$net getName]: [llength $loads] sinks split over $group buffers"
    }
    incr split_count $pass_count
    if {$pass_count == 0} break
}
puts "clock nets: [llength [clock_nets]], split buffers added: $split_count"
detailed_placement

# Time the built tree with the routed clock wire
# The tree builder and its wire repair above keep the signal-fitted clock values, so that the tree is built
# as before. The clock values of the routed layer mix replace them for timing and repair from here on.
source flow/rc/clock_rc.tcl

# Lift each bank gate up the register tree
# A bank gate sits at the leaf level of the register tree, so its registers come a gate and two or three
# buffers later than the registers around them. Each gate is moved up the buffers that drive it to the
# net whose arrival best takes that back, so that its bank is clocked near the mean of its free registers, as the
# port budgets and the skew of paths into and out of the bank need. The gate stays on the register
# tree within 800 um of the driver it hangs from and never goes onto the trunk or a clock port's net,
# which keeps the common-path credit of its paths.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival_ns {pin} {
    set time [get_property [get_pins [string map {\\ {}} $pin]] arrival_max_rise]
    if {$time eq "" || ![string is double $time]} { error "no clock arrival at $pin" }
    return $time
}
proc mean_ns {times} {
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc bank_sinks {net} {
    upvar clock_buffer_cells clock_buffer_cells
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $clock_buffer_cells} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}
proc free_mean {clock} {
    upvar free_registers free_registers
    return [mean_ns [lmap register [dict get $free_registers $clock] {arrival_ns [lindex $register 4]}]]
}
foreach clock {clk hclk} {
    dict set clock_mean $clock [free_mean $clock]
}
set lift_reach 800
foreach entry $bank_gates {
    lassign $entry inst net loads clock_port
    set gate_pin [$inst findITerm CLK]
    set gate_name [$inst getName]/CLK
    set sinks [bank_sinks [[$inst findITerm GCLK] getNet]]
    set bank_mean [mean_ns [lmap pin $sinks {arrival_ns $pin}]]
    set clock [get_full_name [lindex [get_property [get_pins [string map {\\ {}} $gate_name]] clocks] 0]]
    set excess [expr {$bank_mean - [dict get $clock_mean $clock]}]
    set target [expr {[arrival_ns $gate_name] - $excess}]

    # Collect the nets up the tree, with the arrival at each
    set candidates [list [list [$gate_pin getNet] [arrival_ns $gate_name]]]
    set current [$gate_pin getNet]
    while {1} {
        set driver NULL
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] ni $clock_buffer_cells} break
        set upper [[$driver_inst findITerm A] getNet]
        if {[string match clock_trunk_* [$upper getName]] || [string match clock_trunk_* [$driver_inst getName]]} break
        if {[llength [$upper getBTerms]] > 0} break
        set current $upper

        # Keep the gate within reach of the net's driver
        # A gate hung from the register tree's root, 1 mm from its bank, had 152 ps of slew at typical, and
        # 187 ps at slow against 173 ps from the next level down, 683 um away (run cts-3).
        set upper_driver NULL
        foreach iterm [$upper getITerms] {
            if {[$iterm isOutputSignal]} { set upper_driver $iterm }
        }
        if {$upper_driver eq "NULL"} break
        lassign [$upper_driver getAvgXY] found driver_x driver_y
        lassign [$gate_pin getAvgXY] found gate_x gate_y
        if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $lift_reach * $dbu} break
        lappend candidates [list $upper [arrival_ns [$driver_inst getName]/A]]
    }

    # Take the closest net with room for one more load
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        lassign $candidate candidate_net time
        set fanout 0
        foreach iterm [$candidate_net getITerms] {
            if {[$iterm isInputSignal]} { incr fanout }
        }
        if {$candidate_net ne [$gate_pin getNet] && $fanout >= 8} continue
        if {abs($time - $target) < abs([lindex $best 1] - $target)} { set best $candidate }
    }
    lassign $best chosen chosen_time
    set levels [lsearch -index 0 $candidates $chosen]
    if {$levels > 0} {
        $gate_pin disconnect
        $gate_pin connect $chosen
    }
    puts [format "bank gate %s on %s: bank %.3f ns against the %s free mean %.3f ns, lifted %d levels to %s (%.3f ns, target %.3f)" \
        [$inst getName] $clock $bank_mean $clock [dict get $clock_mean $clock] $levels [$chosen getName] $chosen_time $target]
}
estimate_parasitics -placement
proc bank_mean {clock} {
    upvar bank_gates bank_gates clock_buffer_cells clock_buffer_cells
    set times {}
    foreach entry $bank_gates {
        lassign $entry inst net loads clock_port
        if {$clock_port ne $clock} continue
        foreach pin [bank_sinks [[$inst findITerm GCLK] getNet]] { lappend times [arrival_ns $pin] }
    }
    return [mean_ns $times]
}
foreach entry $bank_gates {
    lassign $entry inst net loads clock_port
    set sinks [bank_sinks [[$inst findITerm GCLK] getNet]]
    puts [format "bank gate %s: registers at %.3f ns after the lift" [$inst getName] [mean_ns [lmap pin $sinks {arrival_ns $pin}]]]
}

# Delay the free registers of hclk to its banks
# Most of hclk's registers are behind its three bank gates, which cannot be lifted above the root buffer,
# so the few free registers came about 0.5 ns earlier (run cts-3). They are moved behind buffers after the
# root until the two means are within 0.15 ns.
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root_buffer [$iterm getInst] }
}

# Put the hclk bank gates on the root buffer's net
# With the spare flops among its sinks the builder gives hclk a clustered tree with no room near its root,
# so the lift above leaves the gates on leaves, and a delay after the root would delay them with the free
# registers (0.57 ns left after three stages on the spare trial). They go onto the root buffer's output
# first, ahead of every delay.
set hclk_root_net [[$root_buffer findITerm X] getNet]
foreach entry $bank_gates {
    lassign $entry inst net loads clock_port
    if {$clock_port ne "hclk"} continue
    set gate_pin [$inst findITerm CLK]
    if {[$gate_pin getNet] eq $hclk_root_net} continue
    $gate_pin disconnect
    $gate_pin connect $hclk_root_net
}
estimate_parasitics -placement
for {set stage 0} {$stage < 4} {incr stage} {
    set late [expr {[bank_mean hclk] - [free_mean hclk]}]
    puts [format "hclk: banks %.3f ns after the free registers" $late]
    if {$late <= 0.15} break
    set root_net [[$root_buffer findITerm X] getNet]
    set moved {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] in $clock_gate_cells} continue
        lappend moved $iterm
    }
    lassign [[$root_buffer findITerm X] getAvgXY] found x y
    set output [clock_buffer hclk_free_delay_$stage sg13g2_buf_8 $root_net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    set root_buffer [$block findInst hclk_free_delay_$stage]
    detailed_placement
    estimate_parasitics -placement
}
set root_fanout [llength [lsearch -all -inline [lmap iterm [$hclk_root_net getITerms] {$iterm isInputSignal}] 1]]
if {$root_fanout > 8} { error "hclk root net [$hclk_root_net getName] drives $root_fanout clock pins" }

# Clock the weight unit's product register late
# Its multiply of about 58 cell levels into u_weight.product is the block's longest path in one cycle, and
# missed by up to 0.31 ns after the tree in run cts-3, while its only load, the shift into u_weight.shifted,
# has nanoseconds to spare. Each leaf net that clocks product bits gets three buf_4 in series in front of
# them, so that those bits are clocked about 0.3 ns late at the slow corner. Two left the path 0.06 ns
# short after the stage's repair, since 5% OCV takes part of the skew back (run cts-3).
set skewed {}
foreach inst [$block getInsts] {
    if {![regexp {^u_weight\.product\[[0-9]+\]$} [string map {\\ {}} [$inst getName]]]} continue
    dict lappend skewed [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
}
set skew_count 0
dict for {leaf_net pins} $skewed {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set name [regsub -all {[^A-Za-z0-9]+} [$leaf_net getName] _]_skew
    set first [clock_buffer ${name}_0 $leaf_buffer $leaf_net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set second [clock_buffer ${name}_1 $leaf_buffer $first [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set third [clock_buffer ${name}_2 $leaf_buffer $second [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach pin $pins {
        $pin disconnect
        $pin connect $third
    }
    incr skew_count [llength $pins]
}
detailed_placement
estimate_parasitics -placement
set late {}
dict for {leaf_net pins} $skewed {
    foreach pin $pins { lappend late [arrival_ns "[[$pin getInst] getName]/CLK"] }
}
puts [format "weight product: %d registers on %d leaf nets clocked late, now at %.3f to %.3f ns" $skew_count \
    [dict size $skewed] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]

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
if {[remove_rebuffer_chains]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin

    # Strip the chains of the second round too, without a third round
    # A second round at placement of run place-6 left 23 rebuffer cells in series on a weight unit path,
    # 2.5 ns of delay. Further rounds string new chains each time and cost minutes apiece (run place-6b).
    if {[remove_rebuffer_chains]} {
        detailed_placement
        estimate_parasitics -placement
    }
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
