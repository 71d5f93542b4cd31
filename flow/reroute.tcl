# Rerouting after an ECO on a routed database
#
# The post-route stage, the hold ECO and the electrical ECO change a few hundred cells of a routed
# layout. Routing every signal net again from the guides moved unchanged paths by up to 0.2 ns on the
# long combiner nets (run signoff-12: +0.016 ns routed, -0.033 ns after one round). These procedures
# keep the unchanged cells where they are and reroute only the nets whose pins changed or moved.
# Every net with an SRAM pin or a port used to be routed again as well, since the router had stopped
# on such wires (DRT-1010) while the stages still extracted in their own session. With extraction in
# a second session the changed nets alone routed clean (run postroute-10: 19 nets in place of 2,629),
# so the stop is put down to the wires that the in-session extraction had rewritten.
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
        dict set nets [$net getName] [list [lsort $pins] [expr {[$net getWire] ne "NULL"}]]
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

# Remove the wires of the nets that changed, and route them again
# A net changed when its pins differ from the snapshot or one of its cells has another master or
# place. repair_timing removes the wire of a net whose pins it swaps, so a net that had a wire in the
# snapshot and has none now also counts as changed. New nets have no wire and are routed anyway.
proc eco_reroute {snapshot out tag} {
    set block [ord::get_db_block]
    set cells [dict get $snapshot cells]
    set nets [dict get $snapshot nets]
    set changed {}
    set unwired 0
    set new 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name]} {
            if {[$net getWire] ne "NULL"} { lappend changed $net }
            incr new
            continue
        }
        lassign [dict get $nets $name] snapshot_pins wired
        if {[$net getWire] eq "NULL"} {
            if {$wired} { incr unwired }
            continue
        }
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
        if {$moved || [lsort $pins] ne $snapshot_pins} {
            lappend changed $net
        }
    }
    set rerouted [expr {[llength $changed] + $unwired + $new}]
    puts "eco reroute $tag: $rerouted nets to route again, [expr {[llength $changed] + $unwired}] changed ($unwired of them with the wire removed by repair) and $new new"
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
    return $rerouted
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
