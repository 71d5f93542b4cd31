# Layer RC fit from extraction

source flow/settings.tcl
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {[info exists ::env(RC_DATABASE)]} {
    set database $::env(RC_DATABASE)
} elseif {[file exists build/final/$top.odb]} {
    set database build/final/$top.odb
} else {
    set database build/droute/$top.odb
}
set out build/rc/[file tail [file dirname $database]]
file mkdir $out

# Read the routed database
puts "reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Restore the kit's via resistance
# set_layer_rc in the flow writes its own via values (2 ohms a cut) into the database, and extraction
# takes vias from there. Put back the technology LEF's cut resistance, as sign-off does before it extracts.
set cut_resistance {}
set layer ""
set lef_file [open $tech_lef]
foreach line [split [read $lef_file] \n] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && ![dict exists $cut_resistance $layer] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        dict set cut_resistance $layer $ohms
    } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $lef_file
if {![dict size $cut_resistance]} {
    puts "no cut resistance found in $tech_lef"
    exit 1
}
puts "cut resistance from the LEF: $cut_resistance"

# Extract nominal parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/$top.spef
puts "nominal parasitics written to $out/$top.spef"

# Scale the slow corner
# The rules are nominal only. Sign-off times the slow corner with 1.12 times their capacitance and the
# fast one with 0.88 times, resistance unchanged, through the SPEF capacitance unit. Do the same here.
set slow_capacitance_scale 1.12
set fast_capacitance_scale 0.88
exec sed "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $slow_capacitance_scale PF/" $out/$top.spef > $out/${top}_slow.spef
puts "slow corner parasitics written to $out/${top}_slow.spef"

# Measure each net's routed wire
# Lengths run from point to point of each path, and a via counts 1/n for n cuts because the extractor
# takes the cut resistance in parallel. Patches are skipped: extraction drops them.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set cut_layers [dict keys $cut_resistance]
proc via_cut {via} {
    set layer ""
    set count 0
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
            set layer [$box_layer getName]
            incr count
        }
    }
    return [list $layer $count]
}
set decoder [odb::dbWireDecoder]
proc measure_wire {wire} {
    upvar dbu dbu decoder decoder
    $decoder begin $wire
    set lengths {}
    set vias {}
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set last ""
            } \
            $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths $layer $step
                }
                set last $point
            } \
            $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign [via_cut $via] cut count
                if {$count > 0} {
                    set before [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0.0}]
                    dict set vias $cut [expr {$before + 1.0 / $count}]
                }
                set layer [[$decoder getLayer] getName]
            }
    }
    set microns {}
    dict for {name step} $lengths { dict set microns $name [expr {double($step) / $dbu}] }
    return [list $microns $vias]
}

# Write the net table
set table_file $out/nets.tsv
set table [open $table_file w]
puts $table [join [concat net kind [lmap name $routing_layers {string cat length_$name}] \
    [lmap name $cut_layers {string cat vias_$name}] capacitance_ff coupling_ff resistance_ohm] \t]
set counts {signal 0 clock 0}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    lassign [measure_wire [$net getWire]] lengths vias
    set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
    set row [list [$net getName] $kind]
    foreach name $routing_layers {
        lappend row [format %.3f [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]]
    }
    foreach name $cut_layers {
        lappend row [format %.3f [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0.0}]]
    }
    set coupling [$net getTotalCouplingCap]
    lappend row [format %.5f [expr {[$net getTotalCapacitance] + $coupling}]] [format %.5f $coupling] \
        [format %.4f [$net getTotalResistance]]
    puts $table [join $row \t]
    dict incr counts $kind
}
close $table
puts "net table written to $table_file: [dict get $counts signal] signal and [dict get $counts clock] clock nets"

# Measure the wire that the estimates see
# Pre-route estimates see the global route and the Steiner trees, not these wires. Measure each net on the
# globally routed database too, so that the layer values are fitted to what the flow estimates from.
set estimate_database [expr {[info exists ::env(RC_ESTIMATE_DATABASE)] ? $::env(RC_ESTIMATE_DATABASE) : "build/groute/$top.odb"}]
set ::env(ESTIMATE_DATABASE) $estimate_database
set ::env(ESTIMATE_FOLDER) $out/estimate
exec openroad -threads 4 -no_init -no_splash -exit flow/rc/estimate_lengths.tcl > $out/estimate.log 2>@1
puts "estimate lengths written to $out/estimate"

# Fit and write the layer RC file
set fitted [expr {[info exists ::env(RC_FITTED)] ? $::env(RC_FITTED) : "flow/rc/layer_rc_fitted.tcl"}]
exec python3 flow/rc/fit_layer_rc.py --table $table_file --estimates $out/estimate --database $database \
    --estimate-database $estimate_database --rules [file tail $rules] --cuts $cut_resistance \
    --slow-scale $slow_capacitance_scale --fast-scale $fast_capacitance_scale --output $fitted >@ stdout 2>@ stderr
