# Clock arrivals at one corner

source flow/settings.tcl
set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)
set arrivals_file $::env(CHECK_ARRIVALS)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set clock_rc_file [expr {[info exists ::env(CLOCK_RC)] ? $::env(CLOCK_RC) : "flow/rc/clock_rc.tcl"}]

# Read the database at one corner
# With both corners loaded, latencies and report_clock_skew mix the corners, so a session loads one.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
puts "reading $database at the $corner corner"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]

# Load extracted or estimated parasitics
# The RC files set both corners, so their commands for the corner not loaded are dropped here.
if {$spef ne ""} {
    read_spef -corner $corner $spef
    puts "parasitics read from $spef"
} else {
    foreach command {set_layer_rc set_wire_rc} {
        rename $command ${command}_loaded
        proc $command {args} [string map [list COMMAND ${command}_loaded] {
            set index [lsearch -exact $args -corner]
            if {$index < 0 || [lindex $args $index+1] eq $::corner} { COMMAND {*}$args }
        }]
    }
    source flow/rc/layer_rc_fitted.tcl

    # Give every net the clock values
    # estimate_parasitics leaves part of the tree on the signal values, more of it with both corners loaded.
    # Clock arrivals depend on the tree's nets only, so the signal nets take the clock values too.
    if {$clock_rc_file ne "none"} {
        set file [open $clock_rc_file]
        set clock_rc [read $file]
        close $file
        eval $clock_rc
        eval [string map {" -clock " " -signal "} $clock_rc]
    }
    estimate_parasitics -placement
    puts "parasitics estimated from placement with $clock_rc_file"
}

# Collect the sinks
# The kit's SRAM views are registers to the timer already, so only the macro clock pins it left out are added.
set sinks [dict create]
foreach clock {clk hclk} {
    dict set sinks $clock [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]]
}
set names [dict create]
foreach pin [dict get $sinks clk] { dict set names [get_full_name $pin] 1 }
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
    if {![dict exists $names [get_full_name $pin]]} { dict lappend sinks clk $pin }
}
puts "sinks: [llength [dict get $sinks clk]] of clk, [llength [dict get $sinks hclk]] of hclk"

# Write the late rising arrival at each sink
sta::worst_slack_cmd max
set file [open $arrivals_file w]
puts $file "clock\tkind\tpin\tarrival_ns"
foreach clock {clk hclk} {
    set times [dict create]
    foreach pin [dict get $sinks $clock] {
        set latest ""
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} continue
                set time [expr {[$path arrival] * 1e9}]
                if {$latest eq "" || $time > $latest} { set latest $time }
            }
            $paths finish
        }
        if {$latest eq ""} {
            puts "no propagated $clock arrival at [get_full_name $pin]"
            continue
        }
        set kind [expr {[get_property $pin lib_pin_name] in {A_CLK B_CLK} ? "macro" : "register"}]
        puts $file [format "%s\t%s\t%s\t%.4f" $clock $kind [get_full_name $pin] $latest]
        dict lappend times $kind $latest
    }
    dict for {kind values} $times {
        puts [format "insertion %s %s %s: %.3f min, %.3f mean, %.3f max ns over %d sinks" $corner $clock $kind \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] [llength $values]]
    }
}
close $file
puts "arrivals written to $arrivals_file"

# Report the skew between registers
# report_clock_skew of this OpenROAD stops with an error on -clocks, so it reports every clock here.
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
