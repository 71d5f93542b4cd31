# Slack of the ECO's new paths at one corner

source flow/settings.tcl
set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set map $::env(CHECK_PATCH_MAP)
set corner $::env(CHECK_CORNER)

# Check the inputs
foreach file [list $database $spef $map] {
    if {![file isfile $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Read one corner as sign-off does
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Find the patch's flops
set flops {}
set channel [open $map r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 4 && [lindex $line 2] eq "sdfrbpq_1"} {
        lappend flops [lindex $line 0] [lindex $line 1]
    }
}
close $channel
if {[llength $flops] != 6} {
    puts "FAIL: $map names [expr {[llength $flops] / 2}] patch flops, not 3"
    exit 1
}

# Report setup and hold to each new endpoint
proc endpoint_slack {label pin} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL: no $check path to $pin"
            exit 1
        }
        set path [lindex $paths 0]
        puts [format "%-6s %-22s %-28s %-5s %8.3f ns  from %s" $::corner $label [get_full_name $pin] $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
foreach {cell spare} $flops {
    endpoint_slack $cell [get_pins $spare/D]
}
endpoint_slack "irq port" [get_ports irq]
endpoint_slack "hrdata\[2\] port" [get_ports {hrdata[2]}]

# Report the paths through each pin that release 1.4's patch moves
# CHECK_PATCH names the patch netlist. A moved GATE pin ends a clock-gating check, and any other moved pin
# is timed through; release 1.3's moves are covered by the port paths above.
proc through_slack {label pin} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL: no $check path through [get_full_name $pin]"
            exit 1
        }
        set path [lindex $paths 0]
        puts [format "%-6s %-22s %-28s %-5s %8.3f ns  from %s to %s" $::corner $label [get_full_name $pin] $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
if {[info exists ::env(CHECK_PATCH)]} {
    set channel [open $::env(CHECK_PATCH) r]
    set release ""
    foreach line [split [read $channel] \n] {
        if {[string match "# Release 1.4 *" $line]} { set release 1.4 }
        if {[lindex $line 0] ne "move" || $release eq ""} continue
        set pin [get_pins -quiet [lindex $line 1]]
        if {[llength $pin] != 1} {
            puts "FAIL: no pin [lindex $line 1]"
            exit 1
        }
        if {[string match */GATE [lindex $line 1]]} {
            endpoint_slack [lindex $line 2] $pin
        } else {
            through_slack [lindex $line 2] $pin
        }
    }
    close $channel
    if {$release eq ""} { puts "note: $::env(CHECK_PATCH) has no release 1.4 part, so only release 1.3's paths are timed" }
}
puts "PATHS PASS: new paths timed at the $corner corner"
