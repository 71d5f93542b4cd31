# Layer RC correlation against extraction

set top fde
if {[info exists ::env(RC_DATABASE)]} {
    set database $::env(RC_DATABASE)
} elseif {[file exists build/final/$top.odb]} {
    set database build/final/$top.odb
} else {
    set database build/droute/$top.odb
}
set stage [file tail [file dirname $database]]
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "build/rc/$stage/${top}_slow.spef"}]
set layer_rc_file [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "flow/rc/layer_rc_fitted.tcl"}]
set out build/rc/$stage
file mkdir $out

# Estimate on the global route
# The guides that detailed routing saves back give estimate_parasitics no wire at all (0 fF on every net),
# so the estimate is made on the database that the flow itself estimated on.
set estimate_database [expr {[info exists ::env(RC_ESTIMATE_DATABASE)] ? $::env(RC_ESTIMATE_DATABASE) : "build/groute/$top.odb"}]

# Check the inputs
foreach file [list $database $estimate_database $spef $layer_rc_file] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
if {[file mtime $spef] < [file mtime $database]} {
    puts "FAIL: $spef is older than $database; run flow/rc/fit_layer_rc.tcl again"
    exit 1
}

# Run one timing session
proc time_paths {name database parasitics {path_list ""}} {
    upvar out out layer_rc_file layer_rc_file
    set ::env(PATH_DATABASE) $database
    set ::env(PATH_PARASITICS) $parasitics
    set ::env(PATH_OUTPUT) $out/paths_$name.tsv
    set ::env(LAYER_RC) $layer_rc_file
    if {$path_list eq ""} { unset -nocomplain ::env(PATH_LIST) } else { set ::env(PATH_LIST) $path_list }
    puts "timing $name paths on $database"
    if {[catch {exec openroad -threads 4 -no_init -no_splash -exit flow/rc/path_delays.tcl > $out/paths_$name.log 2>@1}]} {
        puts "FAIL: timing $name paths stopped; see $out/paths_$name.log"
        exit 1
    }
    set log [open $out/paths_$name.log]
    foreach line [split [read $log] \n] {
        if {[regexp {^(worst slack|Found|estimating)} $line]} { puts "  $line" }
    }
    close $log
    set delays {}
    set file [open $out/paths_$name.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] launch end delay
        dict set delays "$launch $end" $delay
    }
    close $file
    return $delays
}

# Time the extracted parasitics
set rc_name [file rootname [file tail $layer_rc_file]]
set extracted [time_paths extracted_$rc_name $database $spef]
set path_count [dict size $extracted]
if {$path_count < 1000} {
    puts "FAIL: only $path_count setup paths found"
    exit 1
}

# Time the pre-route estimate
set estimated [time_paths estimated_$rc_name $estimate_database global_routing $out/paths_extracted_$rc_name.tsv]

# Compare path by path
set errors {}
foreach {key delay} $extracted {
    if {![dict exists $estimated $key]} {
        puts "FAIL: no estimated path for $key"
        exit 1
    }
    lappend errors [expr {([dict get $estimated $key] - $delay) / $delay}]
}
set magnitudes [lsort -real [lmap error $errors {expr {abs($error)}}]]
set signed [lsort -real $errors]
set middle [expr {$path_count / 2}]
set median [expr {([lindex $magnitudes [expr {$middle - 1}]] + [lindex $magnitudes $middle]) / 2}]
set signed_median [expr {([lindex $signed [expr {$middle - 1}]] + [lindex $signed $middle]) / 2}]
set within 0
foreach magnitude $magnitudes {
    if {$magnitude <= 0.08} { incr within }
}
set within_fraction [expr {double($within) / $path_count}]
puts [format "median path-delay error %.2f%% (signed %+.2f%%), limit 3%%" [expr {$median * 100}] [expr {$signed_median * 100}]]
puts [format "paths within 8%%: %d of %d (%.1f%%), limit 95%%" $within $path_count [expr {$within_fraction * 100}]]
puts [format "95th percentile error %.2f%%, worst %.2f%%" \
    [expr {[lindex $magnitudes [expr {int(0.95 * $path_count) - 1}]] * 100}] [expr {[lindex $magnitudes end] * 100}]]
if {$median > 0.03 || $within_fraction < 0.95} {
    puts "FAIL: $layer_rc_file misses the correlation targets"
    exit 1
}
puts "PASS: $layer_rc_file meets the correlation targets"
