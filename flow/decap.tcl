# Decap placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the decap
# The target capacitance and the capacitance of each cell are derived in the plan (Decoupling capacitance).
set decap_target_cap 1.09e-9
set decap_cell_cap {sg13g2_decap_8 48.0e-15 sg13g2_decap_4 24.0e-15}
set decap_gap_share 0.5
set decap_reach 10.0
set multiplier_pattern {^u_fft\.g_stage.*\.u_multiplier\.|^u_tail\.g_lane.*\.u_lane\.|^u_feed\.u_combiner\.}

# Find the clock leaf buffers and the multiplier registers
set targets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $multiplier_pattern [$inst getName]]} {
        lappend targets $inst
        continue
    }
    if {$master ni $clock_buffer_cells && $master ni $clock_inverter_cells} continue
    set output [$inst findITerm [expr {$master in $clock_buffer_cells ? "X" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
        if {[[[$sink getInst] getMaster] getName] in $scan_flop_cells && [[$sink getMTerm] getName] eq $scan_clock_pin} {
            lappend targets $inst
            break
        }
    }
}
puts "decap targets: [llength $targets] instances"

# Mark the bins around the targets
# A bin is decap_reach wide and one row high, and a target marks its own row and the rows above and below.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_width [expr {round($decap_reach * $dbu)}]
set near_bins {}
foreach inst $targets {
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - $row_height}]} {$y <= [$box yMin] + $row_height} {incr y $row_height} {
        for {set bin [expr {([$box xMin] - $bin_width) / $bin_width}]} {$bin <= ([$box xMax] + $bin_width) / $bin_width} {incr bin} {
            dict set near_bins $y,$bin 1
        }
    }
}

# Collect the cells of each row height
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }

# Find the free gaps of every row
# A gap that touches a placement blockage is left to fill, since the blockage keeps a channel open.
set gaps {near {} far {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cursor [$box xMin]
    set spans {}
    if {[dict exists $row_cells $y]} {
        foreach span [dict get $row_cells $y] {
            if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} { lappend spans $span }
        }
    }
    lappend spans [list [$box xMax] [$box xMax]]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left - $cursor >= 4 * $site_width} {
            set blocked 0
            foreach blockage $blockages {
                if {$left > [$blockage xMin] && $cursor < [$blockage xMax] && $y < [$blockage yMax] && $y + $row_height > [$blockage yMin]} { set blocked 1 }
            }
            set kind far
            for {set bin [expr {$cursor / $bin_width}]} {$bin <= $left / $bin_width} {incr bin} {
                if {[dict exists $near_bins $y,$bin]} { set kind near }
            }
            if {!$blocked} { dict lappend gaps $kind [list $cursor $left $y [$row getOrient]] }
        }
        set cursor [expr {max($cursor, $right)}]
    }
}
set free_sites {near 0 far 0}
foreach kind {near far} {
    foreach gap [dict get $gaps $kind] { dict incr free_sites $kind [expr {([lindex $gap 1] - [lindex $gap 0]) / $site_width}] }
    puts "decap gaps $kind: [llength [dict get $gaps $kind]], [dict get $free_sites $kind] sites"
}

# Place decap cells in a share of every gap
# The share is carried from gap to gap, so short gaps pass their part on to the next long one. No gap
# is filled beyond decap_gap_share, which keeps sites free for the hold ECO and for the plain fill.
set decap_count 0
set decap_area 0.0
set decap_cap 0.0
proc place_decaps {gaps share} {
    global block site_width decap_cell_cap decap_gap_share decap_target_cap decap_count decap_area decap_cap
    set credit 0.0
    foreach gap $gaps {
        lassign $gap left right y orient
        set sites [expr {($right - $left) / $site_width}]
        set credit [expr {$credit + $share * $sites}]
        set room [expr {int($decap_gap_share * $sites)}]
        set x $left
        foreach {name cap} $decap_cell_cap {
            set master [[ord::get_db] findMaster $name]
            set width [expr {[$master getWidth] / $site_width}]
            while {$credit >= $width && $room >= $width && $decap_cap < $decap_target_cap} {
                set inst [odb::dbInst_create $block $master decap_$decap_count]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]
                set credit [expr {$credit - $width}]
                incr room -$width
                incr decap_count
                set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
                set decap_cap [expr {$decap_cap + $cap}]
            }
        }
    }
}

# Place near the targets first, then spread the rest
place_decaps [dict get $gaps near] $decap_gap_share
puts [format "decap near targets: %d cells, %.1f pF" $decap_count [expr {$decap_cap * 1e12}]]
set far_cap_per_site [expr {[lindex $decap_cell_cap 1] * $site_width / [[[ord::get_db] findMaster [lindex $decap_cell_cap 0]] getWidth]}]
set far_share [expr {min($decap_gap_share, max(0.0, $decap_target_cap - $decap_cap) / $far_cap_per_site / max(1, [dict get $free_sites far]))}]
place_decaps [dict get $gaps far] $far_share
puts [format "decap placed: %d cells, %.0f um2, %.1f pF" $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {$decap_cap * 1e12}]]
