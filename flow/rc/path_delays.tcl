# Data path delays of the worst setup paths

source flow/settings.tcl
set database $::env(PATH_DATABASE)
set parasitics $::env(PATH_PARASITICS)
set output $::env(PATH_OUTPUT)

# Read the database at the slow corner
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
puts "reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Load the parasitics
if {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
        puts "$database holds no global routes"
        exit 1
    }
    puts "estimating with $::env(LAYER_RC)"
    source $::env(LAYER_RC)
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
    report_parasitic_annotation
}
report_worst_slack -max

# Find the launch clock pin
# A path lists its pins from the endpoint back to the clock source, so the launch clock pin follows the
# startpoint's output. Delay is counted from there, to leave the clock tree out.
proc path_record {path_end} {
    set path [$path_end path]
    set pins [$path pins]
    set start [[$path start_path] pin]
    set launch [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {$launch eq ""} { set launch $start }
    return [list $launch [$path_end pin] [$path_end data_arrival_time] [$path_end slack] [llength $pins]]
}
proc launch_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path eq "NULL" ? 0.0 : [$path arrival]}]
}

# Take the given paths, else the worst setup paths
# Path ends are read at once, because the next timing query frees them.
set records {}
if {[info exists ::env(PATH_LIST)]} {
    set list_file [open $::env(PATH_LIST)]
    gets $list_file
    while {[gets $list_file line] >= 0} {
        lassign [split $line \t] launch_name end_name
        set launch [get_pins -quiet $launch_name]
        if {$launch eq ""} { set launch [get_ports $launch_name] }
        set end [get_pins -quiet $end_name]
        if {$end eq ""} { set end [get_ports $end_name] }
        set found [lindex [find_timing_paths -path_delay max -from $launch -to $end] 0]
        if {$found eq ""} {
            puts "no path from $launch_name to $end_name"
            exit 1
        }
        lappend records [path_record $found]
    }
    close $list_file
} else {
    set path_count 1000
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        if {[$path_end check_role] eq "setup" && ![$path_end is_path_delay]} {
            lappend records [path_record $path_end]
        }
    }
    set records [lrange [lsort -real -index 3 $records] 0 [expr {$path_count - 1}]]
}

# Write the delays
set file [open $output w]
puts $file [join {launch endpoint delay_ns slack_ns pins} \t]
foreach record $records {
    lassign $record launch end arrival slack pin_count
    puts $file [join [list [get_full_name $launch] [get_full_name $end] \
        [format %.4f [expr {($arrival - [launch_arrival $launch]) * 1e9}]] [format %.4f [expr {$slack * 1e9}]] $pin_count] \t]
}
close $file
puts "[llength $records] paths written to $output"
