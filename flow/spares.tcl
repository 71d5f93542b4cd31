# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# Trace a clock pin back to its port
proc spare_clock_port {net} {
    upvar #0 clock_gate_cells clock_gate_cells
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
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

# Find the control registers and their clocks
set control_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flop_cells} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $spare_control_units} continue
    set domain [spare_clock_port [[$inst findITerm $scan_clock_pin] getNet]]
    if {$domain ni {clk hclk}} { error "control register [$inst getName] is clocked from '$domain'" }
    set box [$inst getBBox]
    lappend control_registers [list $domain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "control registers: [llength $control_registers]"

# Collect the keep-outs
# Macros with their halos, the channel blockages, the core edge and the clock trunk's path from the clk
# pin to the core centre, where the tree stage puts its buf_16 trunk and the macro branches.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu - $macro_halo - 2}] [expr {double([$box yMin]) / $dbu - $macro_halo - 2}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo + 2}] [expr {double([$box yMax]) / $dbu + $macro_halo + 2}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
        [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
}
set centre_x [expr {($core_x1 + $core_x2) / 2}]
set centre_y [expr {($core_y1 + $core_y2) / 2}]
set clk_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
set trunk_clearance 40.0
set edge_clearance 20.0
lappend keepouts [list [expr {$centre_x - 60}] [expr {$centre_y - 60}] [expr {$centre_x + 60}] [expr {$centre_y + 60}]]

# Size a cluster
# Cells go in four rows, the widest first into the shortest row.
set row_height 3.78
set site_width 0.48
set spare_rows 4
set members {}
set index [dict create]
foreach cell $spare_cells {
    set type [lindex [split $cell _] 0]
    if {$type eq "sdfrbpq"} { set type flop }
    set count [expr {[dict exists $index $type] ? [dict get $index $type] : 0}]
    dict set index $type [expr {$count + 1}]
    lappend members [list ${type}_$count sg13g2_$cell]
}
set tie_high 0
set tie_low 0
foreach member $members {
    lassign $member role master
    set cell [string range $master 7 end]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set pin [$mterm getName]
        if {$pin in [list $scan_clock_pin $scan_enable_pin $scan_in_pin]} continue
        if {$pin eq "RESET_B" || $cell in $spare_high_inputs} { incr tie_high } else { incr tie_low }
    }
}
for {set tie 0} {$tie < ($tie_low + $spare_tie_loads - 1) / $spare_tie_loads} {incr tie} {
    lappend members [list tielo_$tie sg13g2_tielo]
}
for {set tie 0} {$tie < ($tie_high + $spare_tie_loads - 1) / $spare_tie_loads} {incr tie} {
    lappend members [list tiehi_$tie sg13g2_tiehi]
}
set widths {}
foreach member $members {
    lappend widths [expr {double([[[ord::get_db] findMaster [lindex $member 1]] getWidth]) / $dbu}]
}
set row_fill [lrepeat $spare_rows 0.0]
set layout {}
foreach position [lsort -real -decreasing -indices $widths] {
    set row 0
    for {set candidate 1} {$candidate < $spare_rows} {incr candidate} {
        if {[lindex $row_fill $candidate] < [lindex $row_fill $row]} { set row $candidate }
    }
    lappend layout [list [lindex $members $position] $row [lindex $row_fill $row]]
    lset row_fill $row [expr {[lindex $row_fill $row] + [lindex $widths $position]}]
}
set cluster_width [expr {ceil([tcl::mathfunc::max {*}$row_fill] / $site_width) * $site_width}]
set cluster_height [expr {$spare_rows * $row_height}]
puts [format "spare cluster: %d cells (%d ties for %d low and %d high inputs), %.2f x %.2f um" [llength $members] \
    [expr {[llength $members] - [llength $spare_cells]}] $tie_low $tie_high $cluster_width $cluster_height]

# Test a cluster site
proc spare_site_free {x y} {
    upvar #0 keepouts keepouts cluster_width cluster_width cluster_height cluster_height core_x1 core_x1 core_y1 core_y1 \
        core_x2 core_x2 core_y2 core_y2 edge_clearance edge_clearance trunk_x trunk_x centre_x centre_x centre_y centre_y \
        trunk_clearance trunk_clearance
    set x2 [expr {$x + $cluster_width}]
    set y2 [expr {$y + $cluster_height}]
    if {$x < $core_x1 + $edge_clearance || $y < $core_y1 + $edge_clearance ||
        $x2 > $core_x2 - $edge_clearance || $y2 > $core_y2 - $edge_clearance} { return 0 }
    foreach box $keepouts {
        lassign $box u1 v1 u2 v2
        if {$x2 > $u1 && $x < $u2 && $y2 > $v1 && $y < $v2} { return 0 }
    }

    # Keep off the trunk's straight run
    set mid_x [expr {$x + $cluster_width / 2}]
    set mid_y [expr {$y + $cluster_height / 2}]
    if {$mid_y < $centre_y + $trunk_clearance} {
        set fraction [expr {max(0.0, min(1.0, ($mid_y - $core_y1) / ($centre_y - $core_y1)))}]
        set line_x [expr {$trunk_x + ($centre_x - $trunk_x) * $fraction}]
        if {abs($mid_x - $line_x) < $trunk_clearance + $cluster_width / 2} { return 0 }
    }
    return 1
}

# Find the nearest free site to a grid point
# The search walks outwards in rings of one row height, up to the given reach, and snaps to sites and rows.
proc spare_site {x y reach} {
    upvar #0 cluster_width cluster_width cluster_height cluster_height core_x1 core_x1 core_y1 core_y1 \
        row_height row_height site_width site_width
    set step $row_height
    for {set ring 0} {$ring * $step <= $reach} {incr ring} {
        set best ""
        set best_distance 1e30
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set left [expr {$x + $i * $step - $cluster_width / 2}]
                set bottom [expr {$y + $j * $step - $cluster_height / 2}]
                set left [expr {$core_x1 + round(($left - $core_x1) / $site_width) * $site_width}]
                set bottom [expr {$core_y1 + round(($bottom - $core_y1) / (2 * $row_height)) * 2 * $row_height}]
                if {![spare_site_free $left $bottom]} continue
                set distance [expr {abs($i) + abs($j)}]
                if {$distance < $best_distance} {
                    set best [list $left $bottom]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    return ""
}

# Choose the grid points
# A coarse clk grid covers the core. Around the control logic each clock gets a grid at half the pitch,
# with a point wherever a square of that pitch around it holds at least spare_control_group of the clock's
# control registers. The hclk grid is offset from the clk grid by half its pitch, so that the two never
# coincide. Grid points are searched for a free site within a quarter of their pitch, so that a point on
# a macro is dropped rather than crowded onto the macro's edge.
set points {}
set half [expr {$spare_control_pitch / 2}]
foreach domain {hclk clk} offset [list $half 0.0] {
    set wanted [dict create]
    foreach register $control_registers {
        lassign $register register_domain x y
        if {$register_domain ne $domain} continue
        set i [expr {int(round(($x - $core_x1 - $offset) / $spare_control_pitch))}]
        set j [expr {int(round(($y - $core_y1 - $offset) / $spare_control_pitch))}]
        dict incr wanted "$i $j"
    }
    foreach key [lsort [dict keys $wanted]] {
        if {[dict get $wanted $key] < $spare_control_group} continue
        lassign $key i j
        lappend points [list $domain [expr {$core_x1 + $offset + $i * $spare_control_pitch}] \
            [expr {$core_y1 + $offset + $j * $spare_control_pitch}] [expr {$spare_control_pitch / 4}]]
    }
}
set control_points [llength $points]
set coarse_ratio [expr {int(round($spare_pitch / $spare_control_pitch))}]
for {set i 1} {$core_x1 + $i * $spare_control_pitch < $core_x2} {incr i $coarse_ratio} {
    for {set j 1} {$core_y1 + $j * $spare_control_pitch < $core_y2} {incr j $coarse_ratio} {
        set x [expr {$core_x1 + $i * $spare_control_pitch}]
        set y [expr {$core_y1 + $j * $spare_control_pitch}]
        if {[lsearch -exact $points [list clk $x $y [expr {$spare_control_pitch / 4}]]] >= 0} continue
        lappend points [list clk $x $y [expr {$spare_pitch / 4}]]
    }
}
puts "spare grid: $control_points points around the control logic, [expr {[llength $points] - $control_points}] on the coarse grid"

# Create the clusters
# Each one is fixed where it stands. Its flops are clocked from the port net of their clock, which the
# tree stage builds into the free tree, and their scan enable is on scan_en. Their scan inputs stay open
# for the scan stage, as every other flop's does. The other inputs are tied
# once the tie repair after placement has run, since that repair would give each input its own tie.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_ties {}
set placed_by_domain [dict create clk 0 hclk 0]
set cluster 0
set dropped 0
foreach point $points {
    lassign $point domain x y reach
    set site [spare_site $x $y $reach]
    if {$site eq ""} {
        incr dropped
        continue
    }
    lassign $site left bottom
    dict incr placed_by_domain $domain
    lappend keepouts [list [expr {$left - 4}] [expr {$bottom - 4}] [expr {$left + $cluster_width + 4}] \
        [expr {$bottom + $cluster_height + 4}]]
    set prefix [format "u_spare_%03d" $cluster]
    set created [dict create]
    foreach item $layout {
        lassign $item member row offset
        lassign $member role master
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
        set row_y [expr {round(($bottom + $row * $row_height) * $dbu)}]
        set row_orient R0
        foreach db_row [$block getRows] {
            set origin [$db_row getOrigin]
            if {[lindex $origin 1] == $row_y} {
                set row_orient [$db_row getOrient]
                break
            }
        }
        $inst setOrient $row_orient
        $inst setLocation [expr {round(($left + $offset) * $dbu)}] $row_y
        $inst setPlacementStatus FIRM
        dict set created $role $inst
    }

    # Connect clocks and scan enables
    set low {}
    set high {}
    dict for {role inst} $created {
        set master [[$inst getMaster] getName]
        if {[string match tie* $role]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            if {$pin eq $scan_clock_pin} {
                $iterm connect [dict get $clock_nets $domain]
            } elseif {$pin eq $scan_enable_pin} {
                $iterm connect $scan_enable_net
            } elseif {$pin eq $scan_in_pin} {
                continue
            } elseif {$pin eq "RESET_B" || [string range $master 7 end] in $spare_high_inputs} {
                lappend high $iterm
            } else {
                lappend low $iterm
            }
        }
    }

    # Deal the inputs out over the ties
    # A cell's inputs go to different ties. With both xor2_1 inputs on one tie, the router joined one
    # to the net through the other's pin, and extraction left that input without parasitics (6 of 134
    # clusters in run signoff-16).
    foreach {kind loads} [list tielo $low tiehi $high] {
        set ties [expr {([llength $loads] + $spare_tie_loads - 1) / $spare_tie_loads}]
        set groups [lrepeat $ties {}]
        set position 0
        foreach iterm $loads {
            set tie [expr {$position % $ties}]
            foreach other [lindex $groups $tie] {
                if {[$other getInst] eq [$iterm getInst]} { error "[[$iterm getInst] getName] has two inputs on ${kind}_$tie" }
            }
            lset groups $tie [concat [lindex $groups $tie] [list $iterm]]
            incr position
        }
        for {set tie 0} {$tie < $ties} {incr tie} {
            lappend spare_ties [list [dict get $created ${kind}_$tie] [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}] [lindex $groups $tie]]
        }
    }
    incr cluster
}
puts "spare clusters: $cluster placed ([dict get $placed_by_domain hclk] on hclk), $dropped grid points without a free site"

# Tie the spare inputs
# Every spare but the flops is then kept from repair and resizing, once its supply pins are connected,
# since global_connect skips such cells. A flop set so would stop the tree builder, which must connect
# its clock pin.
proc tie_spare_inputs {} {
    upvar #0 spare_ties spare_ties block block
    set count 0
    foreach entry $spare_ties {
        lassign $entry inst pin loads
        set net [odb::dbNet_create $block [$inst getName]_net]
        [$inst findITerm $pin] connect $net
        foreach iterm $loads {
            $iterm connect $net
            incr count
        }
    }
    global_connect
    foreach inst [$block getInsts] {
        if {[string match u_spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    puts "spare inputs tied: $count on [llength $spare_ties] ties"
}
