# Technology set-up generator

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set output [lindex $argv 0]
if {$output eq ""} {
    puts stderr "usage: tclsh generate.tcl OUTPUT_FOLDER"
    exit 2
}
file mkdir $output

# Read cell groups of one Liberty file
proc read_cells {path} {
    set channel [open $path r]
    set depth 0
    set cells {}
    set cell ""
    set pin ""
    set in_test 0
    while {[gets $channel line] >= 0} {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set cells $cell [dict create area 0 footprint "" outputs {} inputs {} \
                ff 0 latch 0 test 0 filler 0 decap 0 gate 0 clear "" preset "" clocked_on "" \
                scan_in "" scan_enable ""]
        } elseif {$cell ne ""} {
            if {$depth == 2 && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
                dict set cells $cell area $value
            } elseif {$depth == 2 && [regexp {^\s*cell_footprint\s*:\s*"?([^";]+)"?} $line -> value]} {
                dict set cells $cell footprint $value
            } elseif {$depth == 2 && [regexp {is_filler_cell\s*:\s*true} $line]} {
                dict set cells $cell filler 1
            } elseif {$depth == 2 && [regexp {is_decap_cell\s*:\s*true} $line]} {
                dict set cells $cell decap 1
            } elseif {$depth == 2 && [regexp {clock_gating_integrated_cell} $line]} {
                dict set cells $cell gate 1
            } elseif {$depth == 2 && [regexp {^\s*ff\s*\(} $line]} {
                dict set cells $cell ff 1
            } elseif {$depth == 2 && [regexp {^\s*latch\s*\(} $line]} {
                dict set cells $cell latch 1
            } elseif {$depth == 2 && [regexp {^\s*test_cell\s*\(} $line]} {
                dict set cells $cell test 1
                set in_test 1
            } elseif {$depth == 2 && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set pin $name
            } elseif {$depth == 3 && $pin ne "" && [regexp {direction\s*:\s*"?(\w+)"?} $line -> value]} {
                if {$value in {output input}} {
                    dict set cells $cell ${value}s [concat [dict get $cells $cell ${value}s] $pin]
                }
            } elseif {$depth == 3 && !$in_test && [regexp {^\s*(clear|preset|clocked_on)\s*:\s*"([^"]+)"} $line -> key value]} {
                dict set cells $cell $key $value
            } elseif {$depth == 4 && $in_test && $pin ne "" && [regexp {signal_type\s*:\s*"?(\w+)"?} $line -> value]} {
                if {$value eq "test_scan_in"} { dict set cells $cell scan_in $pin }
                if {$value eq "test_scan_enable"} { dict set cells $cell scan_enable $pin }
            } elseif {$depth == 3 && $in_test && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set pin $name
            }
        }
        set depth [expr {$depth + $opens - $closes}]
        if {$depth <= 2} { set pin "" }
        if {$depth <= 2} { set in_test 0 }
        if {$depth <= 1} { set cell "" }
    }
    close $channel
    return $cells
}

puts "reading $cell_liberty"
set cells [read_cells $cell_liberty]
puts "reading $io_liberty"
set io_cells [dict keys [read_cells $io_liberty]]
puts "found [dict size $cells] standard cells and [llength $io_cells] I/O cells"

# Sort cells by job
set buffers {}
set inverters {}
set clock_gates {}
set delay_cells {}
set scan_flops {}
set other_sequential {}
set no_output {}
set fillers {}
set decaps {}
set tie_high ""
set tie_low ""
dict for {name cell} $cells {
    set footprint [dict get $cell footprint]
    if {[dict get $cell filler]} { lappend fillers $name }
    if {[dict get $cell decap]} { lappend decaps $name }
    if {![llength [dict get $cell outputs]]} {
        lappend no_output $name
        continue
    }
    if {[dict get $cell gate]} {
        lappend clock_gates $name
    } elseif {[string match dlygate* $footprint]} {
        lappend delay_cells $name
    } elseif {[dict get $cell ff] || [dict get $cell latch]} {
        # Only scan flops with a clear and no preset remain, so that every register can join a chain
        if {[dict get $cell test] && [dict get $cell clear] ne "" && [dict get $cell preset] eq ""} {
            lappend scan_flops $name
        } else {
            lappend other_sequential $name
        }
    } elseif {$footprint eq "buf"} {
        lappend buffers $name
    } elseif {$footprint eq "inv"} {
        lappend inverters $name
    } elseif {$footprint eq "tiehi"} {
        set tie_high [list $name [lindex [dict get $cell outputs] 0]]
    } elseif {$footprint eq "tielo"} {
        set tie_low [list $name [lindex [dict get $cell outputs] 0]]
    }
}
foreach {label list} [list buffers $buffers inverters $inverters "clock gates" $clock_gates \
        "delay cells" $delay_cells "scan flops" $scan_flops "other registers and latches" $other_sequential \
        "cells without outputs" $no_output] {
    puts [format "%-28s %s" $label [lsort $list]]
}
if {![llength $scan_flops] || ![llength $buffers] || $tie_high eq "" || $tie_low eq ""} {
    puts stderr "error: the kit lacks scan flops, buffers or tie cells"
    exit 1
}

# Pick the scan flop for synthesis
set mapped ""
foreach name [lsort $scan_flops] {
    set cell [dict get $cells $name]
    if {[llength [dict get $cell outputs]] != 1} continue
    if {$mapped eq "" || [dict get $cell area] < [dict get $cells $mapped area]} { set mapped $name }
}
set cell [dict get $cells $mapped]
set clock_pin [dict get $cell clocked_on]
regexp {!?(\w+)} [dict get $cell clear] -> clear_pin
set scan_in_pin [dict get $cell scan_in]
set scan_enable_pin [dict get $cell scan_enable]
set q_pin [lindex [dict get $cell outputs] 0]
set data_pin ""
foreach pin [dict get $cell inputs] {
    if {$pin ni [list $clock_pin $clear_pin $scan_in_pin $scan_enable_pin]} { set data_pin $pin }
}
puts "synthesis maps registers to $mapped ($clock_pin $data_pin $scan_in_pin $scan_enable_pin $clear_pin $q_pin)"

set dont_use [lsort -unique [concat $no_output $delay_cells $other_sequential $clock_gates $io_cells]]
set header "# Generated by flow/tech/generate.tcl from the kit's [file tail $cell_liberty] and [file tail $io_liberty]; do not edit"

set channel [open $output/cells.tcl w]
puts $channel $header
puts $channel ""
puts $channel "# Never placed by synthesis or repair"
puts $channel [list set dont_use_cells $dont_use]
puts $channel ""
puts $channel "# Hold repair only"
puts $channel [list set hold_cells [lsort $delay_cells]]
puts $channel ""
puts $channel "# Clock nets only"
puts $channel [list set clock_buffer_cells [lsort $buffers]]
puts $channel [list set clock_inverter_cells [lsort $inverters]]
puts $channel [list set clock_gate_cells [lsort $clock_gates]]
puts $channel ""
puts $channel "# Registers"
puts $channel [list set scan_flop_cells [lsort $scan_flops]]
puts $channel [list set scan_map_cell $mapped]
puts $channel [list set scan_in_pin $scan_in_pin]
puts $channel [list set scan_enable_pin $scan_enable_pin]
puts $channel [list set scan_clock_pin $clock_pin]
puts $channel [list set scan_output_pin $q_pin]
puts $channel ""
puts $channel "# Ties, fill and decap"
puts $channel [list set tie_high_cell $tie_high]
puts $channel [list set tie_low_cell $tie_low]
puts $channel [list set filler_cells [lsort $fillers]]
puts $channel [list set decap_cells [lsort $decaps]]
close $channel
puts "wrote $output/cells.tcl"

# Write the register map
set channel [open $output/scan_flops.v w]
puts $channel "// Generated by flow/tech/generate.tcl from the kit's [file tail $cell_liberty]; do not edit"
puts $channel ""
puts $channel "(* techmap_celltype = \"\$_DFF_P_\" *)"
puts $channel "module fde_map_dff_p (input D, input C, output Q);"
puts $channel "  $mapped _TECHMAP_REPLACE_ (.$clock_pin\(C), .$data_pin\(D), .$scan_in_pin\(), .$scan_enable_pin\(1'b0), .$clear_pin\(1'b1), .$q_pin\(Q));"
puts $channel "endmodule"
puts $channel ""
puts $channel "(* techmap_celltype = \"\$_DFF_PN0_\" *)"
puts $channel "module fde_map_dff_pn0 (input D, input C, input R, output Q);"
puts $channel "  $mapped _TECHMAP_REPLACE_ (.$clock_pin\(C), .$data_pin\(D), .$scan_in_pin\(), .$scan_enable_pin\(1'b0), .$clear_pin\(R), .$q_pin\(Q));"
puts $channel "endmodule"
close $channel
puts "wrote $output/scan_flops.v"

# Read routing layers from the technology LEF
set channel [open $tech_lef r]
set layers {}
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING} $line]} { lappend layers $layer }
    if {$layer ne "" && [regexp {^\s*PITCH\s+([0-9.]+)} $line -> value]} { dict set pitches $layer $value }
    if {$layer ne "" && [regexp {^\s*OFFSET\s+([0-9.]+)} $line -> value]} { dict set offsets $layer $value }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
close $channel
puts "routing layers $layers"

set channel [open $output/tracks.tcl w]
puts $channel "# Generated by flow/tech/generate.tcl from the kit's [file tail $tech_lef]; do not edit"
puts $channel ""
puts $channel "# Signal layers"
set signal_layers [lrange $layers 0 [lsearch $layers Metal5]]
foreach layer $signal_layers {
    # Use the cells' grid on every signal layer, since the LEF pitches of 0.42 and 0.48 alternate
    puts $channel "make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42"
}
puts $channel ""
puts $channel "# Supply layers"
foreach layer [lrange $layers [expr {[lsearch $layers Metal5] + 1}] end] {
    set pitch [dict get $pitches $layer]
    set offset [dict get $offsets $layer]
    puts $channel "make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch"
}
close $channel
puts "wrote $output/tracks.tcl"

# Write the routing layers
# Metal1 carries the rails and cell pins, TopMetal1 the grid and supply pins, and TopMetal2 is left to the chip.
set channel [open $output/layers.tcl w]
puts $channel "# Generated by flow/tech/generate.tcl from the kit's [file tail $tech_lef]; do not edit"
puts $channel ""
puts $channel [list set signal_layer_bottom [lindex $signal_layers 1]]
puts $channel [list set signal_layer_top [lindex $signal_layers end]]
puts $channel [list set supply_layer_top [lindex $layers [expr {[lsearch $layers Metal5] + 1}]]]
close $channel
puts "wrote $output/layers.tcl"
