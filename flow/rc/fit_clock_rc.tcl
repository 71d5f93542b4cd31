# Clock wire RC from the routed layer mix

source flow/settings.tcl
source flow/tech/cells.tcl
set database [expr {[info exists ::env(RC_DATABASE)] ? $::env(RC_DATABASE) : "build/final/$top.odb"}]
set fit_log [expr {[info exists ::env(RC_FIT_LOG)] ? $::env(RC_FIT_LOG) : "build/signoff/scripts.log"}]
set output [expr {[info exists ::env(CLOCK_RC)] ? $::env(CLOCK_RC) : "flow/rc/clock_rc.tcl"}]
set out build/rc/clock
file mkdir $out
source flow/extract.tcl

# Read the routed layer fit
# flow/rc/layer_rc_fitted.tcl holds the values fitted to the global-route lengths, which put about twice
# the routed length on Metal2. Weighted by routed lengths, the clock needs the layers' own values instead,
# which flow/rc/fit_layer_rc.tcl prints as C routed and R routed (nominal fF and ohm per um).
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set fitted [dict create]
set file [open $fit_log]
foreach line [split [read $file] \n] {
    if {[regexp {^(Metal\d)\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+$} $line -> layer c r]} {
        foreach corner $corner_names {
            dict set fitted $corner $layer [list [expr {$r / 1000}] [expr {$c * [dict get $capacitance_scale $corner] / 1000}]]
        }
    }
}
close $file
foreach corner $corner_names {
    foreach layer $layers {
        if {![dict exists $fitted $corner $layer]} {
            puts "FAIL: no routed fit of $layer in $fit_log"
            exit 1
        }
    }
}
foreach layer $layers {
    puts [format "routed fit %s: %.4f ohm/um, %.4f fF/um nominal" $layer [expr {1000 * [lindex [dict get $fitted slow $layer] 0]}] \
        [expr {1000 * [lindex [dict get $fitted slow $layer] 1] / [dict get $capacitance_scale slow]}]]
}

# Read the routed database
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
puts "reading $database"
read_db $database
restore_cut_resistance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk the clock networks
# Nets are followed from each clock port through the kit's clock buffers, inverters and gates only.
set clock_cells [concat $clock_buffer_cells $clock_inverter_cells $clock_gate_cells]
proc clock_nets {port} {
    upvar block block clock_cells clock_cells clock_gate_cells clock_gate_cells
    set found {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || $master ni $clock_cells} continue
            if {[[$iterm getMTerm] getName] ne [expr {$master in $clock_gate_cells ? "CLK" : "A"}]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}
set clock_names [dict create]
foreach net [clock_nets clk] { dict set clock_names [$net getName] clk }
foreach net [clock_nets hclk] { dict set clock_names [$net getName] hclk }
puts "clock nets: [llength [lsearch -all [dict values $clock_names] clk]] of clk, [llength [lsearch -all [dict values $clock_names] hclk]] of hclk"

# Measure the routed wire
# Lengths are summed by layer and wire width, and a via counts 1/n for n cuts. The width is the net's
# non-default rule where it has one, else the layer's default.
set decoder [odb::dbWireDecoder]
proc measure_wire {wire rule} {
    upvar dbu dbu decoder decoder
    $decoder begin $wire
    set lengths {}
    set vias 0.0
    set via_ohms 0.0
    set layer ""
    set width ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
                set tech_layer [$decoder getLayer]
                set layer [$tech_layer getName]
                set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $tech_layer]}]
                set width [expr {$layer_rule eq "NULL" ? [$tech_layer getWidth] : [$layer_rule getWidth]}]
                set last ""
            } \
            $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    dict incr lengths "$layer $width" [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set cuts 0
                set cut_layer ""
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer $box_layer
                    }
                }
                if {$cuts} {
                    set vias [expr {$vias + 1.0 / $cuts}]
                    set via_ohms [expr {$via_ohms + [$cut_layer getResistance] / $cuts}]
                }
                set tech_layer [$decoder getLayer]
                set layer [$tech_layer getName]
                set width [$tech_layer getWidth]
            }
    }
    return [list $lengths $vias $via_ohms]
}
set routed [dict create]
set via_count [dict create clk 0.0 hclk 0.0 signal 0.0]
set via_resistance [dict create clk 0.0 hclk 0.0 signal 0.0]
set rules [dict create]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set kind [expr {[dict exists $clock_names [$net getName]] ? [dict get $clock_names [$net getName]] : "signal"}]
    if {[$net getWire] eq "NULL"} {
        if {$kind ne "signal"} { incr unrouted }
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$kind ne "signal" && $rule ne "NULL"} { dict incr rules [$rule getName] }
    lassign [measure_wire [$net getWire] $rule] lengths vias ohms
    dict set via_resistance $kind [expr {[dict get $via_resistance $kind] + $ohms}]
    dict for {key step} $lengths { dict set routed $kind $key [expr {([dict exists $routed $kind $key] ? [dict get $routed $kind $key] : 0) + $step}] }
    dict set via_count $kind [expr {[dict get $via_count $kind] + $vias}]
}
if {$unrouted} {
    puts "FAIL: $unrouted clock nets carry no routed wire in $database"
    exit 1
}
puts "non-default rules on clock nets: [expr {[dict size $rules] ? $rules : "none"}]"

# Measure the Steiner length of the placement estimate
# With 1 fF per micron on every net, each clock net's estimated capacitance is its Steiner length.
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $out/steiner.spef
set steiner [dict create clk 0.0 hclk 0.0 signal 0.0]
set file [open $out/steiner.spef]
set name_map [dict create]
set matched [dict create clk 0 hclk 0]
while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set name_map *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> name capacitance]} {
        if {[dict exists $name_map $name]} { set name [dict get $name_map $name] }
        set kind [expr {[dict exists $clock_names $name] ? [dict get $clock_names $name] : "signal"}]
        dict set steiner $kind [expr {[dict get $steiner $kind] + $capacitance * 1000}]
        if {$kind ne "signal"} { dict incr matched $kind }
    }
}
close $file
puts "clock nets found in the estimate: $matched"
if {[dict get $matched clk] != [llength [lsearch -all [dict values $clock_names] clk]]} {
    puts "FAIL: not every clock net of clk was found in $out/steiner.spef"
    exit 1
}
if {[dict get $steiner clk] <= 0} {
    puts "FAIL: no Steiner length of clk found in $out/steiner.spef"
    exit 1
}

# Report the layer mix
set mix [dict create]
foreach kind {clk hclk signal} {
    set total 0.0
    dict for {key step} [dict get $routed $kind] { set total [expr {$total + double($step) / $dbu}] }
    dict set mix $kind total $total
    dict set mix $kind via_ohms_per_um [expr {[dict get $via_resistance $kind] / $total}]
    puts [format "%-6s routed %9.1f um, Steiner %9.1f um, detour %.3f, %.3f vias per um, %.3f ohm of via per um" $kind $total \
        [dict get $steiner $kind] [expr {$total / [dict get $steiner $kind]}] [expr {[dict get $via_count $kind] / $total}] \
        [dict get $mix $kind via_ohms_per_um]]
    foreach key [lsort [dict keys [dict get $routed $kind]]] {
        lassign $key layer width
        set length [expr {double([dict get $routed $kind $key]) / $dbu}]
        dict set mix $kind $layer [expr {([dict exists $mix $kind $layer] ? [dict get $mix $kind $layer] : 0.0) + $length}]
        puts [format "       %-7s width %.2f um %9.1f um  %5.1f%%" $layer [expr {double($width) / $dbu}] $length [expr {100 * $length / $total}]]
    }
}

# Weight the layer values
# The placement estimate sees the Steiner length only, so the weighted values are scaled by the routed
# length over the Steiner length.
#
# Via resistance enters with a share. A via stack at a sink sits in series with that pin's capacitance
# only, while a via at a layer change carries the load downstream of it, so a per-micron value that
# holds all of it puts every stack under the whole net: the value extracted over Steiner length (3.15
# ohm/um) made the estimate 18% late at the slow corner and 37% at the fast one (runs/clock-1.rst).
# Without vias the estimate came out 0.9% early at the slow corner and 5.3% early at the fast one, where
# the stronger drivers make wire resistance weigh more (run signoff-5). The share was fitted on the tree
# of signoff-5 against its extraction: it puts both corners' median sink within 1.5% (runs/clock-2.rst).
set via_share 0.115
set clock_total [dict get $mix clk total]
set detour [expr {$clock_total / [dict get $steiner clk]}]
set source $database
if {[info exists ::env(RC_RUN)]} { append source " (run $::env(RC_RUN))" }
set lines [list "# Generated by flow/rc/fit_clock_rc.tcl from $source and the routed layer fit in $fit_log; do not edit" ""]
set shares {}
foreach layer $layers {
    set length [expr {[dict exists $mix clk $layer] ? [dict get $mix clk $layer] : 0.0}]
    lappend shares [format "%s %.1f%%" $layer [expr {100 * $length / $clock_total}]]
}
lappend lines "# Clock wire by layer: [join $shares {, }]"
lappend lines [format "# Routed over Steiner length of clk: %.3f" $detour]
lappend lines [format "# Via resistance of clk: %.3f ohm per routed um, of which a share of %.2f is added" [dict get $mix clk via_ohms_per_um] $via_share]
foreach corner $corner_names {
    set r 0.0
    set c 0.0
    foreach layer $layers {
        set length [expr {[dict exists $mix clk $layer] ? [dict get $mix clk $layer] : 0.0}]
        lassign [dict get $fitted $corner $layer] layer_r layer_c
        set r [expr {$r + $layer_r * $length / $clock_total}]
        set c [expr {$c + $layer_c * $length / $clock_total}]
    }
    set r [expr {$r + $via_share * [dict get $mix clk via_ohms_per_um] / 1000}]
    set command [format "set_wire_rc -corner %s -clock -resistance %.5E -capacitance %.5E" $corner [expr {$r * $detour}] [expr {$c * $detour}]]
    puts $command
    if {$corner eq "slow"} {
        lappend lines "" $command
    } else {
        lappend lines "if {\[sta::find_scene $corner\] ne \"NULL\"} {" "    $command" "}"
    }
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "clock wire RC written to $output"
