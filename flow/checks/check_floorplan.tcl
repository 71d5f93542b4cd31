# Floorplan and scan check

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# Read the database
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
if {$database eq "" || ![file readable $database]} {
    puts "FAIL cannot read database '$database'"
    exit 1
}
puts "checking $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL $database holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    upvar dbu dbu
    return [expr {double($value) / $dbu}]
}

# Find an instance pin by its netlist name
# The database escapes the brackets of bus bits in instance names, and patch files do not.
proc find_pin {block reference} {
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} { return NULL }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm $pin]
}
proc net_name {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return none }
    return [[$iterm getNet] getName]
}

# Read the patch netlist and its map
# An ECO layout is checked against the patch netlist, the map of patch cells to spares that the ECO stage
# wrote, and the base database that the patch was made on. Setting any one of the three asks for all.
set eco 0
foreach variable {CHECK_PATCH CHECK_PATCH_MAP CHECK_BASE_DATABASE} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { set eco 1 }
}
if {$eco} {
    foreach variable {CHECK_PATCH CHECK_PATCH_MAP CHECK_BASE_DATABASE} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            puts "FAIL ECO mode needs a readable $variable"
            exit 1
        }
    }
    set patch_file $::env(CHECK_PATCH)
    puts "ECO mode: patch $patch_file, map $::env(CHECK_PATCH_MAP), base $::env(CHECK_BASE_DATABASE)"

    # Read the patch cells and moved pins
    set patch_cells [dict create]
    set patch_moves {}
    set handle [open $patch_file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        set readable 0
        if {[lindex $fields 0] eq "cell" && [llength $fields] >= 4 && ![dict exists $patch_cells [lindex $fields 1]]} {
            set clock ""
            set pins [dict create]
            set readable 1
            foreach field [lrange $fields 3 end] {
                if {[regexp {^clock=(\S+)$} $field -> clock]} continue
                if {[regexp {^register=\S+$} $field]} continue
                if {[regexp {^([A-Za-z0-9_]+)=(\S+)$} $field -> pin net] && ![dict exists $pins $pin]} {
                    dict set pins $pin $net
                } else {
                    set readable 0
                }
            }
            if {$readable && [dict size $pins]} {
                dict set patch_cells [lindex $fields 1] [dict create type [lindex $fields 2] clock $clock pins $pins]
            } else {
                set readable 0
            }
        } elseif {[lindex $fields 0] eq "move" && [llength $fields] == 3 && [string first / [lindex $fields 1]] > 0 &&
                  [string index [lindex $fields 2] 0] ne "@"} {
            lappend patch_moves [lrange $fields 1 2]
            set readable 1
        }
        if {!$readable} { fail "patch line $number cannot be read: $line" }
    }
    close $handle
    if {![dict size $patch_cells]} { fail "patch $patch_file holds no cell" }

    # Read the map of patch cells to spares
    # Each line is PATCHCELL SPAREINSTANCE TYPE DISTANCE_UM.
    set patch_map [dict create]
    set spare_users [dict create]
    set handle [open $::env(CHECK_PATCH_MAP)]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]] || [lindex $fields 3] < 0} {
            fail "map line $number cannot be read: $line"
            continue
        }
        lassign $fields cell spare type distance
        if {[dict exists $patch_map $cell]} {
            fail "map line $number gives $cell a second spare"
        } elseif {[dict exists $spare_users $spare]} {
            fail "map line $number gives $spare to $cell and to [dict get $spare_users $spare]"
        } else {
            dict set patch_map $cell [list $spare $type $distance]
            dict set spare_users $spare $cell
        }
    }
    close $handle

    # Read the base database beside the layout
    set base_database [odb::dbDatabase_create]
    if {[catch {odb::read_db $base_database $::env(CHECK_BASE_DATABASE)} message] || [$base_database getChip] eq "NULL"} {
        puts "FAIL cannot read base database $::env(CHECK_BASE_DATABASE): $message"
        exit 1
    }
    set base_block [[$base_database getChip] getBlock]
}

# Check the settings
if {$utilization == 0.52} { pass "starting utilization setting 52%" } else { fail "starting utilization setting is $utilization" }
if {$aspect_ratio == 1.5} { pass "aspect ratio setting 3:2" } else { fail "aspect ratio setting is $aspect_ratio" }
if {$signal_layer_top eq "Metal5" && $signal_layer_bottom eq "Metal2"} {
    pass "signal routing on $signal_layer_bottom to $signal_layer_top"
} else {
    fail "signal routing on $signal_layer_bottom to $signal_layer_top"
}
if {$supply_layer_top eq "TopMetal1"} { pass "supply pins on TopMetal1" } else { fail "supply layer is $supply_layer_top" }

# Measure the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set shape [expr {$core_width / $core_height}]
if {abs($shape - 1.5) < 0.01} {
    pass [format "core %.1f x %.1f um is 3:2" $core_width $core_height]
} else {
    fail [format "core %.1f x %.1f um has a ratio of %.3f" $core_width $core_height $shape]
}

# Measure the die
# The die is the outline that the chip sees, so it must be 3:2 to within one site in width.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 1.5 * $die_height) <= 0.48} {
    pass [format "die %.2f x %.2f um is 3:2 within a site" $die_width $die_height]
} else {
    fail [format "die %.2f x %.2f um is %.2f um off 3:2" $die_width $die_height [expr {$die_width - 1.5 * $die_height}]]
}

# Sort instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} { incr placed_cells }
    }
}
if {![llength $cells]} {
    puts "FAIL no standard cells in $database"
    exit 1
}

# Check utilization
set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$placed_cells == 0} {
    set stage floorplan
    if {abs($used - 52.0) <= 0.5} {
        pass [format "utilization %.2f%% at the start" $used]
    } else {
        fail [format "utilization %.2f%% at the start, not 52%%" $used]
    }
} else {
    set stage placed
    if {$placed_cells != [llength $cells]} { fail "[expr {[llength $cells] - $placed_cells}] cells are not placed" }
    if {$used >= 51.5} {
        pass [format "utilization %.2f%% after placement" $used]
    } else {
        fail [format "utilization %.2f%% after placement is below the 52%% start" $used]
    }
}

# Check macros
# Each macro is found by instance, sits against its edge of the core and faces the core.
set expected {
    {u_weights0\.|g_memory\\?\[0\\?\]\.u_weights\.} R0 top
    {u_weights1\.|g_memory\\?\[1\\?\]\.u_weights\.} R0 top
    {u_chip_buffer0\.}                          R0 left
    {u_chip_buffer1\.}                          MX left
    {u_spectrum0\.}                             R0 right
    {u_spectrum1\.}                             MX right
    {u_taps\.}                                  MX bottom
    {u_tails\.}                                 MX bottom
    {u_delay_line\.}                            MX bottom
}
if {[llength $macros] != 9} { fail "[llength $macros] macros, not 9" }
set boxes {}
foreach {pattern orientation edge} $expected {
    set found {}
    foreach inst $macros {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        fail "$pattern matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    lappend boxes [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] eq $orientation} {
        pass "$name is $orientation"
    } else {
        fail "$name is [$inst getOrient], not $orientation"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "$name is not fixed" }
    set distance [dict get [dict create \
        left [um [expr {[$box xMin] - [$core xMin]}]] right [um [expr {[$core xMax] - [$box xMax]}]] \
        bottom [um [expr {[$box yMin] - [$core yMin]}]] top [um [expr {[$core yMax] - [$box yMax]}]]] $edge]
    if {$distance >= 0 && $distance < 4.0} {
        pass [format "%s is against the %s edge (%.2f um)" $name $edge $distance]
    } else {
        fail [format "%s is %.2f um from the %s edge" $name $distance $edge]
    }
}

# Check keep-outs
# No row may reach into a macro's halo, and every channel between the halos and the router's minimum is blocked.
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach item $boxes {
        lassign $item name x1 y1 x2 y2
        if {[um [$box xMax]] > $x1 - $macro_halo + 0.01 && [um [$box xMin]] < $x2 + $macro_halo - 0.01 &&
            [um [$box yMax]] > $y1 - $macro_halo + 0.01 && [um [$box yMin]] < $y2 + $macro_halo - 0.01} {
            incr rows_in_halo
        }
    }
}
if {$rows_in_halo} { fail "$rows_in_halo rows reach into macro halos" } else { pass "rows keep $macro_halo um from every macro" }
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set open_channels 0
foreach first $boxes {
    lassign $first name x1 y1 x2 y2
    foreach second $boxes {
        lassign $second other u1 v1 u2 v2
        set channel {}
        if {$u1 - $x2 > 2 * $macro_halo && $u1 - $x2 < $channel_minimum && min($y2, $v2) > max($y1, $v1)} {
            set channel [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]]
        }
        if {$v1 - $y2 > 2 * $macro_halo && $v1 - $y2 < $channel_minimum && min($x2, $u2) > max($x1, $u1)} {
            set channel [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1]
        }
        if {![llength $channel]} continue
        lassign $channel c1 d1 c2 d2
        set covered 0
        foreach blockage $blockages {
            lassign $blockage b1 e1 b2 e2
            if {$b1 <= $c1 + 0.01 && $e1 <= $d1 + 0.01 && $b2 >= $c2 - 0.01 && $e2 >= $d2 - 0.01} { set covered 1 }
        }
        if {$covered} {
            pass "channel between $name and $other is blocked"
        } else {
            fail "channel between $name and $other is narrower than $channel_minimum um and open"
            incr open_channels
        }
    }
}
if {$stage eq "placed"} {
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach item [concat $boxes $blockages] {
            lassign [lrange $item end-3 end] x1 y1 x2 y2
            if {[um [$box xMax]] > $x1 + 0.01 && [um [$box xMin]] < $x2 - 0.01 &&
                [um [$box yMax]] > $y1 + 0.01 && [um [$box yMin]] < $y2 - 0.01} {
                incr intruders
            }
        }
    }
    if {$intruders} { fail "$intruders cells overlap macros or blockages" } else { pass "no cell on a macro or blockage" }
}

# Check pin sides
proc edge_of {bterm} {
    upvar die die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}
set sides {
    {^(ant_valid|ant[01]_[iq]\[)}                               left   Metal3
    {^tap_}                                                     left   Metal3
    {^out_}                                                     right  Metal3
    {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)}     bottom Metal2
    {^(hreadyout|hresp|hrdata|irq)(\[|$)}                       bottom Metal2
    {^(clk|rst_n|hclk|hresetn)$}                                bottom Metal2
    {^scan_}                                                    bottom Metal2
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr signal_ports
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge layer} $sides {
        if {[regexp $pattern $name]} { set wanted [list $edge $layer] }
    }
    if {$wanted eq ""} {
        fail "port $name belongs to no interface"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set edge [edge_of $bterm]
    if {$edge ne [lindex $wanted 0] || $layer ne [lindex $wanted 1]} {
        fail "port $name is on the $edge edge in $layer, not [lindex $wanted 0] in [lindex $wanted 1]"
    }
}
if {$signal_ports < 200} { fail "only $signal_ports signal ports" } else { pass "$signal_ports signal ports checked for their edges" }
set clock_box [[$block findBTerm clk] getBBox]
set offset [expr {[um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] - [um [$die xMax]] / 2}]
if {abs($offset) < 1.0} { pass "clk at the middle of the south edge" } else { fail [format "clk is %.2f um from the middle" $offset] }

# Check supply pins and layers
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        fail "$net_name has no grid"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$pin_layers eq $supply_layer_top} { pass "$net_name pins on $pin_layers" } else { fail "$net_name pins on '$pin_layers'" }
    set grid_layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend grid_layers [[$box getTechLayer] getName] }
        }
    }
    set grid_layers [lsort -unique $grid_layers]
    if {"TopMetal2" in $grid_layers} { fail "$net_name grid reaches TopMetal2" } else { pass "$net_name grid on $grid_layers" }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { fail "$unconnected supply pins unconnected" } else { pass "every supply pin connected" }
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
            && [[$decoder getLayer] getRoutingLevel] > 5} {
            incr high_wires
        }
    }
}
if {$high_wires} { fail "$high_wires signal wires above Metal5" } else { pass "no signal wire above Metal5" }

# Trace a register's clock back to its port
proc clock_port {net} {
    upvar clock_gate_cells clock_gate_cells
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

# Find the next register or scan_out port on a chain
proc next_on_chain {net} {
    upvar scan_in_pin scan_in_pin scan_output_pin scan_output_pin scan_flop_cells scan_flop_cells
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { return [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq $scan_in_pin && $master in $scan_flop_cells} { return $inst }
            # Repair puts delay cells and inverter pairs on scan hops after placement
            if {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return ""
}

# Check registers and chains
set registers {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm $scan_clock_pin] ne "NULL" && [$master getName] ni $clock_gate_cells} {
        if {[$master getName] ni $scan_flop_cells} {
            fail "register [$inst getName] is a [$master getName]"
        } else {
            lappend registers $inst
        }
    }
}
pass "[llength $registers] registers are scan flops"
set stitched 0
foreach inst $registers {
    if {[[$inst findITerm $scan_in_pin] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "note scan chains not stitched yet"
} elseif {$stitched != [llength $registers]} {
    fail "[expr {[llength $registers] - $stitched}] of [llength $registers] registers are off the chains"
} else {
    set on_chain 0
    set chain_lengths [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set domain [expr {$chain < 7 ? "clk" : "hclk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set foreign 0
        set spares 0
        set next [next_on_chain $net]
        while {$next ne "" && ![string match scan_out* $next] && $length <= [llength $registers]} {
            incr length
            set last $next
            if {[string match u_spare_* [$last getName]]} { incr spares }
            if {[clock_port [[$last findITerm $scan_clock_pin] getNet]] ne $domain} { incr foreign }
            set next [next_on_chain [[$last findITerm $scan_output_pin] getNet]]
        }
        if {$foreign} { fail "chain $chain holds $foreign registers not clocked by $domain" }
        if {$next ne "scan_out\[$chain\]"} {
            fail "chain $chain does not reach scan_out\[$chain\] after $length registers"
        } elseif {[string match *.stage1 [$last getName]]} {
            fail "chain $chain ends on synchronizer stage [$last getName]"
        } else {
            pass "chain $chain has $length registers on $domain ($spares spare) and ends on [$last getName]"
        }
        incr on_chain $length
        dict lappend chain_lengths $domain $length
    }
    set clk_lengths [dict get $chain_lengths clk]
    if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1} {
        pass "clk chains balanced at [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] registers"
    } else {
        fail "clk chains range from [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] registers"
    }
    if {$on_chain == [llength $registers]} {
        pass "8 chains hold all $on_chain registers"
    } else {
        fail "the chains hold $on_chain of [llength $registers] registers"
    }
}

# Check the spare clusters
# Every cluster must hold the full set, fixed, with each input tied or on the scan and clock nets, ties of
# at most spare_tie_loads loads, and outputs that drive nothing but the scan path. On an ECO layout the
# spares that the patch takes are held to the patch instead, and the tie rules cover the other inputs.
if {$eco && $stage ne "placed"} { fail "ECO mode needs a placed layout" }
if {$stage eq "placed"} {
    set expected [dict create]
    foreach cell $spare_cells { dict incr expected sg13g2_$cell }
    set clusters [dict create]
    foreach inst $cells {
        if {[regexp {^(u_spare_[0-9]+)_} [$inst getName] found prefix]} { dict lappend clusters $prefix $inst }
    }
    set type_counts [dict create]
    set incomplete 0
    set loose 0
    set loaded 0
    set crowded 0
    set shared 0
    set spare_flops {}
    set driving [dict create]
    set patch_pins [dict create]
    if {$eco} {
        dict for {spare cell} $spare_users {
            if {[dict exists $patch_cells $cell]} { dict set patch_pins $spare [dict keys [dict get $patch_cells $cell pins]] }
        }
    }
    dict for {prefix members} $clusters {
        set counts [dict create]
        foreach inst $members {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set used_pins [expr {[dict exists $patch_pins $name] ? [dict get $patch_pins $name] : {}}]
            dict incr counts $master
            dict incr type_counts $master
            if {[$inst getPlacementStatus] ne "FIRM"} { incr loose }

            # Compare only the inputs that the patch leaves alone
            set input_nets {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in $used_pins} continue
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input_nets [[$iterm getNet] getName] }
            }
            if {[llength [lsort -unique $input_nets]] != [llength $input_nets]} { incr shared }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "INPUT" && $net eq "NULL" && ($stitched || [$mterm getName] ne $scan_in_pin)} { incr incomplete }
                if {[$mterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
                set load_count 0
                set drives 0
                foreach bterm [$net getBTerms] {
                    if {!($master in $scan_flop_cells && [string match scan_out* [$bterm getName]])} { set drives 1 }
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    incr load_count
                    set load_master [[[$load getInst] getMaster] getName]
                    set load_pin [[$load getMTerm] getName]
                    set scan_load [expr {$load_pin eq $scan_in_pin || [string match scan_* [[$load getInst] getName]] ||
                        [string match sg13g2_dlygate* $load_master] || [string match sg13g2_buf_* $load_master]}]
                    if {![string match sg13g2_tie* $master] && !($master in $scan_flop_cells && $scan_load)} {
                        incr loaded
                        set drives 1
                    }
                }
                if {$drives && ![string match sg13g2_tie* $master]} { dict set driving $name 1 }
                if {[string match sg13g2_tie* $master] && $load_count > $spare_tie_loads} { incr crowded }
            }
            if {$master in $scan_flop_cells} {
                set data [[$inst findITerm D] getNet]
                set tied 0
                if {$data ne "NULL"} {
                    foreach iterm [$data getITerms] {
                        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
                    }
                }
                if {$eco && [dict exists $spare_users $name]} { set tied 0 }
                set box [$inst getBBox]
                lappend spare_flops [list $inst [clock_port [[$inst findITerm $scan_clock_pin] getNet]] $tied \
                    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        dict for {master count} $expected {
            if {![dict exists $counts $master] || [dict get $counts $master] != $count} { incr incomplete }
        }
    }
    set cluster_count [dict size $clusters]
    if {$cluster_count >= $spare_cluster_range_min && $cluster_count <= $spare_cluster_range_max} {
        pass "$cluster_count spare clusters"
    } else {
        fail "$cluster_count spare clusters, not $spare_cluster_range_min to $spare_cluster_range_max"
    }
    set summary {}
    foreach master [lsort [dict keys $type_counts]] { lappend summary "[string range $master 7 end] [dict get $type_counts $master]" }
    puts "spare cells by type: [join $summary {, }]"
    if {$incomplete} { fail "$incomplete missing spare cells or open spare inputs" } else { pass "every cluster holds the full set, every input connected" }
    if {$loose} { fail "$loose spare cells are not fixed" } else { pass "every spare cell is fixed" }
    if {!$eco} {
        if {$loaded} { fail "$loaded spare outputs drive logic" } else { pass "spare outputs drive only the scan path" }
    }
    if {$crowded} { fail "$crowded spare ties drive more than $spare_tie_loads inputs" } else { pass "spare ties drive at most $spare_tie_loads inputs" }

    # Keep each spare's inputs on separate nets
    # The router can join two inputs of one cell on one tie through the cell's pin, which extraction does
    # not follow.
    if {$shared} { fail "$shared spare cells have two inputs on one net" } else { pass "no spare cell has two inputs on one net" }

    # Check the spares that the patch takes
    if {$eco} {
        # Match the map to the patch
        set mapped 0
        set longest 0.0
        dict for {cell entry} $patch_map {
            lassign $entry spare type distance
            if {![dict exists $patch_cells $cell]} {
                fail "map names $cell, which is not a patch cell"
                continue
            }
            set patch_type [dict get $patch_cells $cell type]
            set inst [$block findInst $spare]
            if {![string match u_spare_* $spare] || $inst eq "NULL"} {
                fail "map puts $cell on $spare, which is not a spare cell of the layout"
            } elseif {$type ne $patch_type || [[$inst getMaster] getName] ne "sg13g2_$patch_type"} {
                fail "map puts $cell ($patch_type in the patch) on $spare, a $type in the map and a [[$inst getMaster] getName] in the layout"
            } else {
                incr mapped
                set longest [expr {max($longest, $distance)}]
            }
        }
        foreach cell [dict keys $patch_cells] {
            if {![dict exists $patch_map $cell]} { fail "patch cell $cell has no spare in the map" }
        }
        if {$mapped == [dict size $patch_cells] && $mapped == [dict size $patch_map]} {
            pass [format "map gives each of %d patch cells its own spare of its type, farthest %.1f um" $mapped $longest]
        }

        # Compare the driving spares with the map
        set outside {}
        foreach spare [lsort [dict keys $driving]] {
            if {![dict exists $spare_users $spare]} { lappend outside $spare }
        }
        set idle {}
        foreach spare [lsort [dict keys $spare_users]] {
            if {![dict exists $driving $spare]} { lappend idle $spare }
        }
        if {[llength $outside]} { fail "[llength $outside] spares drive logic outside the patch: [join [lrange $outside 0 9]]" }
        if {[llength $idle]} { fail "[llength $idle] spares of the patch drive nothing: [join [lrange $idle 0 9]]" }
        if {![llength $outside] && ![llength $idle]} { pass "exactly the [dict size $spare_users] spares of the patch drive logic" }

        # Check the pins on base nets and gather the patch nets
        set patch_nets [dict create]
        set on_base 0
        set off_base 0
        dict for {cell entry} $patch_map {
            set inst [$block findInst [lindex $entry 0]]
            if {$inst eq "NULL" || ![dict exists $patch_cells $cell]} continue
            dict for {pin net} [dict get $patch_cells $cell pins] {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    fail "$cell names pin $pin, which [$inst getName] does not have"
                    incr off_base
                } elseif {[string index $net 0] ne "@"} {
                    dict lappend patch_nets $net $iterm
                } else {
                    # Read the reference in the base, since a moved pin has left that net in the layout
                    set reference [find_pin $base_block [string range $net 1 end]]
                    if {$reference eq "NULL" || [$reference getNet] eq "NULL"} {
                        fail "$cell pin $pin: $net is no connected pin of the base"
                        incr off_base
                    } elseif {[net_name $reference] ne [net_name $iterm]} {
                        fail "$cell pin $pin ([$inst getName]) is on [net_name $iterm], not on [net_name $reference] ($net)"
                        incr off_base
                    } else {
                        incr on_base
                    }
                }
            }
        }
        foreach move $patch_moves {
            lassign $move reference net
            set iterm [find_pin $block $reference]
            if {$iterm eq "NULL"} {
                fail "moved pin $reference is not in the layout"
            } else {
                dict lappend patch_nets $net $iterm
            }
        }
        if {!$off_base} { pass "$on_base spare pins are on the base nets that the patch names" }

        # Check each patch net
        # A patch net holds its own pins and, where a spare flop drives it, the scan path that the flop's
        # output had in the base.
        set claimed [dict create]
        set whole 0
        dict for {patch_net iterms} $patch_nets {
            set nets [lsort -unique [lmap iterm $iterms {$iterm getNet}]]
            if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
                set names [lsort -unique [lmap iterm $iterms {net_name $iterm}]]
                fail "patch net $patch_net spans [llength $names] nets of the layout: [join [lrange $names 0 4]]"
                continue
            }
            set net [lindex $nets 0]
            if {[dict exists $claimed $net]} {
                fail "patch nets $patch_net and [dict get $claimed $net] are one net [$net getName]"
                continue
            }
            dict set claimed $net $patch_net
            set allowed {}
            foreach iterm $iterms {
                lappend allowed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {![$iterm isOutputSignal]} continue
                set base_inst [$base_block findInst [[$iterm getInst] getName]]
                if {$base_inst eq "NULL"} continue
                set base_net [[$base_inst findITerm [[$iterm getMTerm] getName]] getNet]
                if {$base_net eq "NULL"} continue
                foreach base_iterm [$base_net getITerms] {
                    lappend allowed "[[$base_iterm getInst] getName]/[[$base_iterm getMTerm] getName]"
                }
                foreach bterm [$base_net getBTerms] { lappend allowed [$bterm getName] }
            }
            set extra {}
            foreach iterm [$net getITerms] {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {$pin ni $allowed} { lappend extra $pin }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] ni $allowed} { lappend extra [$bterm getName] }
            }
            if {[llength $extra]} {
                fail "patch net $patch_net ([$net getName]) also reaches [join [lrange $extra 0 4]]"
            } else {
                incr whole
            }
        }
        if {$whole == [dict size $patch_nets]} { pass "$whole patch nets each hold exactly their own pins" }

        # Keep the patch flops in their clock and chain places
        set kept 0
        set flops 0
        set flop_pins [list $scan_clock_pin $scan_in_pin $scan_enable_pin]
        dict for {spare cell} $spare_users {
            set inst [$block findInst $spare]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ni $scan_flop_cells} continue
            incr flops
            set base_inst [$base_block findInst $spare]
            if {$base_inst eq "NULL"} {
                fail "patch flop $cell sits on $spare, which the base does not have"
                continue
            }
            set moved {}
            foreach pin $flop_pins {
                set now [net_name [$inst findITerm $pin]]
                set before [net_name [$base_inst findITerm $pin]]
                if {$now ne $before} { lappend moved "$pin on $now, was $before" }
            }
            set successors {}
            foreach item [list $inst $base_inst] {
                set net [[$item findITerm $scan_output_pin] getNet]
                set next [expr {$net eq "NULL" ? "" : [next_on_chain $net]}]
                if {$next eq ""} {
                    lappend successors none
                } elseif {[string match scan_out* $next]} {
                    lappend successors $next
                } else {
                    lappend successors [$next getName]
                }
            }
            if {[lindex $successors 0] ne [lindex $successors 1]} {
                lappend moved "scan successor [lindex $successors 0], was [lindex $successors 1]"
            }
            set clock [dict get $patch_cells $cell clock]
            set domain [clock_port [[$inst findITerm $scan_clock_pin] getNet]]
            if {$clock ne "" && $domain ne $clock} { lappend moved "clocked from '$domain', not $clock" }
            if {[llength $moved]} {
                fail "patch flop $cell on $spare: [join $moved {, }]"
            } else {
                incr kept
            }
        }
        if {$flops == 0} {
            puts "note the patch takes no spare flop"
        } elseif {$kept == $flops} {
            pass "$flops patch flops keep their clock, scan input, scan enable and scan successor"
        }

        # Keep every other spare pin on its base net
        set changed {}
        set compared 0
        dict for {prefix members} $clusters {
            foreach inst $members {
                set name [$inst getName]
                set used_pins [expr {[dict exists $patch_pins $name] ? [dict get $patch_pins $name] : {}}]
                if {[dict exists $spare_users $name] && [[$inst getMaster] getName] in $scan_flop_cells} {
                    lappend used_pins {*}$flop_pins
                }
                set base_inst [$base_block findInst $name]
                if {$base_inst eq "NULL"} {
                    lappend changed "$name (not in the base)"
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || $pin in $used_pins} continue
                    incr compared
                    if {[net_name $iterm] ne [net_name [$base_inst findITerm $pin]]} {
                        lappend changed "$name/$pin on [net_name $iterm], was [net_name [$base_inst findITerm $pin]]"
                    }
                }
            }
        }
        if {[llength $changed]} {
            fail "[llength $changed] spare pins outside the patch left their base nets: [join [lrange $changed 0 4] {; }]"
        } else {
            pass "$compared spare pins outside the patch are on their base nets"
        }
    }

    # Measure the reach of free spare flops
    # A spare flop is free while its D input is still tied and no patch cell sits on it. Each control
    # register is measured to the nearest free spare flop of its own clock, in Manhattan distance between
    # cell centres. An ECO layout only reports the reach, since its used flops leave gaps near the logic
    # that the patch changed.
    set free_count [dict create clk 0 hclk 0]
    foreach flop $spare_flops {
        lassign $flop spare spare_domain tied
        if {$tied && [dict exists $free_count $spare_domain]} { dict incr free_count $spare_domain }
    }
    puts "free spare flops: [dict get $free_count clk] on clk, [dict get $free_count hclk] on hclk"
    set worst [dict create]
    set far 0
    foreach inst $registers {
        set unit [lindex [split [$inst getName] .] 0]
        if {$unit ni $spare_control_units} continue
        set domain [clock_port [[$inst findITerm $scan_clock_pin] getNet]]
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e30
        foreach flop $spare_flops {
            lassign $flop spare spare_domain tied spare_x spare_y
            if {!$tied || $spare_domain ne $domain} continue
            set nearest [expr {min($nearest, abs($spare_x - $x) + abs($spare_y - $y))}]
        }
        set key "$unit $domain"
        if {![dict exists $worst $key] || $nearest > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $nearest [$inst getName]]
        }
        if {$nearest > $spare_reach} { incr far }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] distance name
        if {$distance > 1e29} {
            set text [format "%-14s %-4s control register %s has no free spare flop of its clock" {*}$key $name]
        } else {
            set text [format "%-14s %-4s farthest control register %s is %.1f um from a free spare flop" {*}$key $name $distance]
        }
        if {$eco} {
            puts "note $text[expr {$distance > $spare_reach ? " (over $spare_reach um)" : ""}]"
        } elseif {$distance > $spare_reach} {
            fail $text
        } else {
            pass $text
        }
    }
    if {[dict size $worst] == 0} { fail "no control register found" }
    if {$far && $eco} {
        puts "note $far control registers are beyond the spare reach of $spare_reach um"
    } elseif {$far} {
        fail "$far control registers are beyond the spare reach of $spare_reach um"
    }
}

# Report the verdict
if {$failures} {
    puts "CHECK FAIL: $failures failures in $database"
    exit 1
}
puts "CHECK PASS: $database ($stage[expr {$eco ? ", patch [file tail $patch_file]" : ""}])"
exit 0
