# Rerouting after an ECO on a routed database
#
# The post-route stage, the hold ECO and the electrical ECO change a few hundred cells of a routed
# layout. Routing every signal net again from the guides moved unchanged paths by up to 0.2 ns on the
# long combiner nets (run signoff-12: +0.016 ns routed, -0.033 ns after one round). These procedures
# keep the unchanged cells where they are and reroute only the nets whose pins changed or moved, and
# the nets into the SRAMs and ports, on whose routed wires the router stops.
#
# Use: ahead of the edits, set a snapshot with eco_snapshot; after them, eco_legalize and
# eco_reroute, between global_route -start_incremental and the detailed route.

# Record each cell's master and placement and each net's pins
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Legalize new and resized cells only
# Every cell whose master and place are those of the snapshot is locked while the detailed placer runs,
# and placed again after, so only new and resized cells move.
proc eco_legalize {snapshot} {
    set block [ord::get_db_block]
    set cells [dict get $snapshot cells]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $cells $name] master location orient
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco legalization: [llength $locked] unchanged cells locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets with a pin on a macro or a port
# The router stops when it reads back a routed net into an SRAM pin (DRT-1010, an unsupported
# non-orthogonal wire): its stored wire is orthogonal, but starts at the pin's off-grid centre (0.465 um
# off the track at u_tap_input.u_taps A_DIN on the signoff-12 layout), and the router joins that point
# to the next track diagonally as it reads it. All 39 such nets on that layout, and all 40 in run
# route-1, end at SRAM pins; with those routed again it stopped on a port (hrdata[27], run
# postroute-5). So every net with a macro pin or a port is routed again with the changed ones.
proc eco_edge_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            dict set found [$net getName] $net
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set found [$net getName] $net
    }
    return [dict values $found]
}

# Remove the wires of the nets that changed, and route them again
# A net changed when its pins differ from the snapshot or one of its cells has another master or
# place. New nets have no wire and are routed anyway.
proc eco_reroute {snapshot out tag} {
    set block [ord::get_db_block]
    set cells [dict get $snapshot cells]
    set nets [dict get $snapshot nets]
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {!$moved} {
                if {![dict exists $cells [$inst getName]]} {
                    set moved 1
                } else {
                    lassign [dict get $cells [$inst getName]] master location orient
                    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
                        || [$inst getOrient] ne $orient} {
                        set moved 1
                    }
                }
            }
        }
        if {$moved || ![dict exists $nets $name] || [lsort $pins] ne [dict get $nets $name]} {
            lappend changed $net
        }
    }
    set changed_count [llength $changed]
    set names {}
    foreach net $changed { dict set names [$net getName] 1 }
    set edge_nets [eco_edge_nets]
    foreach net $edge_nets {
        if {![dict exists $names [$net getName]]} { lappend changed $net }
    }
    puts "eco reroute $tag: [llength $changed] nets to route again, $changed_count changed and the rest of [llength $edge_nets] with a macro pin or a port"
    foreach net $changed {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -congestion_report_file $out/congestion_$tag.rpt
    set route_arguments [list -output_drc $out/drc_$tag.rpt -drc_report_iter_step 5 -verbose 1]
    # Should the router still stop on a routed wire that it reads back, every signal net is routed
    # again from the guides, as before this script, and the log says so.
    if {[catch {detailed_route {*}$route_arguments} message]} {
        puts "WARNING: eco reroute $tag: detailed route stopped ($message); every signal net is routed again"
        set all 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr all
        }
        puts "eco reroute $tag: $all nets to route again"
        detailed_route {*}$route_arguments
    }
    for {set pass 0} {$pass < 3 && [check_antennas -report_file $out/antennas_${tag}_$pass.rpt] > 0} {incr pass} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
        detailed_route {*}$route_arguments
    }
    check_antennas -report_file $out/antennas.rpt
    global_connect
    set unrouted [eco_unrouted_nets]
    if {[llength $unrouted]} {
        error "eco reroute $tag: [llength $unrouted] signal nets with two or more pins have no wire: [lrange $unrouted 0 9]"
    }
    return [llength $changed]
}

# Signal nets with two or more pins and no wire
# A net that the incremental global route never saw gets no guide, and the router leaves it without a
# wire and without a violation (four SRAM input buffers in postroute-7). The stages stop on one.
proc eco_unrouted_nets {} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}
