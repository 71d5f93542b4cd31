# Port timing of the block or of its Liberty model

source flow/settings.tcl
source flow/views_setup.tcl
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/model/${top}_func.check.sdc"}]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/[dict get $corner_library_names $corner].lib"}]
set out $views/check
file mkdir $out
foreach file [list $views/$top.v $views/$top.$corner.spef $sdc $model] {
    if {![file exists $file]} { error "missing $file" }
}

# Read the flat netlist with its parasitics
if {$side eq "flat"} {
    read_corner_libs [list $corner]
    read_verilog $views/$top.v
    link_design $top
    read_spef -corner $corner $views/$top.$corner.spef
}

# Read the model in a wrapper with the block's own ports
# The wrapper keeps the port declarations of the netlist, so the same SDC finds the same ports.
if {$side eq "model"} {
    define_corners $corner
    read_liberty -corner $corner $model
    set netlist [open $views/$top.v]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $netlist
    if {[llength $names] == 0} { error "no port declarations found in $views/$top.v" }
    set wrapper $out/wrapper_$corner.v
    set output [open $wrapper w]
    puts $output "module ${top}_wrapper ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output "  $top block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${top}_wrapper
}

# Constrain both sides alike
# The model is written without derates, so both sides are timed without them.
read_sdc $sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
report_worst_slack -max
report_worst_slack -min

# Write the worst slack at every port
proc slack_text {value} {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return none }
    return [format %.4f $value]
}
set table $out/ports_${side}_$corner.txt
set output [open $table w]
# A port that reaches no pin gets a slack from its own delay alone, so it is written as unconstrained.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        dict set rows $name "$name $direction none none"
        continue
    }
    dict set rows $name [format "%s %s %s %s" $name $direction \
        [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}
foreach name [lsort -dictionary [dict keys $rows]] { puts $output [dict get $rows $name] }
close $output
puts "wrote $table"
