# Metal-only ECO: patch netlist onto spare cells

source flow/settings.tcl
source flow/tech/cells.tcl
set base $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set out $::env(ECO_OUT)
file mkdir $out

read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Index instances by name without escapes
set instance_by_name [dict create]
foreach inst [$block getInsts] {
    dict set instance_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc find_instance {name} {
    if {![dict exists $::instance_by_name $name]} { error "ECO: no instance $name in the base" }
    return [dict get $::instance_by_name $name]
}

proc find_iterm {reference} {
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} { error "ECO: bad pin reference $reference" }
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $pin on $name" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Trace a clock pin back to its port
proc clock_port {net} {
    for {set step 0} {$step < 60 && $net ne "NULL"} {incr step} {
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
        if {$master in $::clock_gate_cells} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Read the patch netlist
set cells {}
set moves {}
set channel [open $patch_file r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        cell {
            set name [lindex $words 1]
            set type [lindex $words 2]
            set clock ""
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $word -> key value]} { error "ECO: line $line_number: cannot read '$word'" }
                if {$key eq "clock"} {
                    set clock $value
                } elseif {$key ne "register"} {
                    lappend pins $key $value
                }
            }
            if {$clock eq ""} { error "ECO: line $line_number: cell $name has no clock" }
            lappend cells [list $name $type $clock $pins]
        }
        move {
            if {[llength $words] != 3} { error "ECO: line $line_number: a move takes a pin and a net" }
            lappend moves [lrange $words 1 2]
        }
        default { error "ECO: line $line_number: unknown statement '[lindex $words 0]'" }
    }
}
close $channel
puts "ECO: patch of [llength $cells] cells and [llength $moves] moved pins"

# Collect the free spares by type and clock
# A cluster's clock is the clock of its flops, traced at their CLK pins.
set cluster_clock [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_spare_(\d+)_} $name -> cluster]} continue
    if {[string match *sdfrbpq* [[$inst getMaster] getName]]} {
        dict set cluster_clock $cluster [clock_port [[$inst findITerm CLK] getNet]]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_spare_(\d+)_} $name -> cluster]} continue
    set type [string map {sg13g2_ ""} [[$inst getMaster] getName]]
    if {![dict exists $cluster_clock $cluster]} { error "ECO: cluster $cluster has no clocked flop" }
    dict lappend spares "$type [dict get $cluster_clock $cluster]" $inst
}

# Locate each patch net's base pins
# A cell goes to the free spare nearest the centre of its base pins and of the cells already placed on
# its nets, so the cells are taken in the patch's order, skipping any whose nets are not yet anchored.
set anchors [dict create]
proc add_anchor {net point} {
    dict lappend ::anchors $net $point
}
foreach cell $cells {
    foreach {pin value} [lindex $cell 3] {
        if {[string index $value 0] eq "@"} {
            add_anchor $value [centre [[find_iterm [string range $value 1 end]] getInst]]
        }
    }
}
foreach move $moves {
    add_anchor [lindex $move 1] [centre [[find_iterm [lindex $move 0]] getInst]]
}

# Skip spares whose pins the router found covered by held wiring on an earlier pass
set used [dict create]
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set channel [open $::env(ECO_AVOID) r]
    foreach name [regexp -all -inline {\S+} [read $channel]] {
        dict set used $name avoided
    }
    close $channel
    puts "ECO: [dict size $used] spares avoided"
}
set assignment [dict create]
set pending $cells
while {[llength $pending] > 0} {
    set deferred {}
    foreach cell $pending {
        lassign $cell name type clock pins
        set points {}
        foreach {pin value} $pins {
            if {[dict exists $anchors $value]} { lappend points {*}[dict get $anchors $value] }
        }
        if {[llength $points] == 0} {
            lappend deferred $cell
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        set best ""
        set best_distance 1e12
        if {![dict exists $spares "$type $clock"]} { error "ECO: no spare $type on $clock" }
        foreach inst [dict get $spares "$type $clock"] {
            if {[dict exists $used [$inst getName]]} continue
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "ECO: no free spare $type on $clock for $name" }
        dict set used [$best getName] $name
        dict set assignment $name [list $best $best_distance]
        foreach {pin value} $pins {
            if {[string index $value 0] ne "@"} { add_anchor $value [centre $best] }
        }
    }
    if {[llength $deferred] == [llength $pending]} {
        error "ECO: cells [join [lmap cell $deferred {lindex $cell 0}]] reach no base pin"
    }
    set pending $deferred
}

# Resolve each patch net to a database net
# A spare flop's Q already drives the next scan input, so a patch net driven by Q is that base net and
# gains its loads as a branch. Every other patch net is new.
set patch_nets [dict create]
foreach cell $cells {
    lassign $cell name type clock pins
    set inst [lindex [dict get $assignment $name] 0]
    foreach {pin value} $pins {
        if {[string index $value 0] eq "@"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: $type has no pin $pin" }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            if {[dict exists $patch_nets $value]} { error "ECO: patch net $value has two drivers" }
            dict set patch_nets $value [$iterm getNet]
        }
    }
}
foreach cell $cells {
    foreach {pin value} [lindex $cell 3] {
        if {[string index $value 0] eq "@" || [dict exists $patch_nets $value]} continue
        if {[$block findNet $value] ne "NULL"} { error "ECO: patch net $value exists in the base" }
        set net [odb::dbNet_create $block $value]
        $net setSigType SIGNAL
        dict set patch_nets $value $net
    }
}

# Connect the spares and move the base pins
# An input leaves its tie, and the tie net is routed again without that branch.
set lost [dict create]
set tapped [dict create]
set created [dict create]
foreach value [dict keys $patch_nets] {
    set net [dict get $patch_nets $value]
    if {[$net getWire] eq "NULL"} { dict set created [$net getName] 1 }
}
# Spares other than flops are dont-touch, so the flag is lifted while their pins move.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        $iterm disconnect
        dict set ::lost [$old getName] 1
    }
    if {$old ne $net} { $iterm connect $net }
    $inst setDoNotTouch $keep
    if {$old eq $net} return
    if {![dict exists $::created [$net getName]]} {
        dict lappend ::tapped [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
foreach cell $cells {
    lassign $cell name type clock pins
    set inst [lindex [dict get $assignment $name] 0]
    foreach {pin value} $pins {
        set iterm [$inst findITerm $pin]
        if {[string index $value 0] eq "@"} {
            set net [[find_iterm [string range $value 1 end]] getNet]
            if {$net eq "NULL"} { error "ECO: $value has no net" }
        } else {
            set net [dict get $patch_nets $value]
        }
        attach $iterm $net
    }
}
foreach move $moves {
    lassign $move reference value
    if {![dict exists $patch_nets $value]} { error "ECO: move to unknown patch net $value" }
    attach [find_iterm $reference] [dict get $patch_nets $value]
}

# Drop the wires of nets that lost a pin
# Such a net is routed again whole on Metal1 to Metal4, so none may reach a held layer. ECO_HELD_LAYERS
# names the layers that the ECO keeps as released.
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
if {[info exists ::env(ECO_HELD_LAYERS)]} { set held_layers $::env(ECO_HELD_LAYERS) }
puts "ECO: held layers $held_layers"
foreach name [dict keys $lost] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            if {[[$decoder getLayer] getName] in $held_layers} { error "ECO: net $name loses a pin but is routed on [[$decoder getLayer] getName]" }
        }
    }
    odb::dbWire_destroy $wire
}
# A net that lost a pin is routed whole even where it also gained one
foreach name [dict keys $tapped] {
    if {[dict exists $lost $name]} { dict unset tapped $name }
}

# Write the spare map and the nets to route
set channel [open $out/spares.map w]
foreach cell $cells {
    lassign $cell name type clock pins
    lassign [dict get $assignment $name] inst distance
    puts $channel [format "%s %s %s %.1f" $name [$inst getName] $type $distance]
}
close $channel
set channel [open $out/spares_box.txt w]
foreach cell $cells {
    set box [[lindex [dict get $assignment [lindex $cell 0]] 0] getBBox]
    puts $channel [format "%s %d %d %d %d" [[lindex [dict get $assignment [lindex $cell 0]] 0] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
set channel [open $out/nets.txt w]
foreach name [lsort [dict keys $created]] { puts $channel "new $name" }
foreach name [lsort [dict keys $lost]] { puts $channel "lost $name" }
foreach name [lsort [dict keys $tapped]] { puts $channel "tap $name [join [dict get $tapped $name]]" }
close $channel
puts "ECO: [dict size $created] new nets, [dict size $lost] nets lost a pin, [dict size $tapped] base nets tapped"
puts [exec cat $out/spares.map]

write_db $out/patched.odb
write_def $out/patched.def
puts "ECO: patched database written to $out"
