# Clock tree estimate against extraction

set top fde
set corners {slow fast}
set estimate_database [expr {[info exists ::env(CHECK_ESTIMATE_DATABASE)] ? $::env(CHECK_ESTIMATE_DATABASE) : "build/cts/$top.odb"}]
set routed_database [expr {[info exists ::env(CHECK_ROUTED_DATABASE)] ? $::env(CHECK_ROUTED_DATABASE) : "build/final/$top.odb"}]
set routed_spef [expr {[info exists ::env(CHECK_ROUTED_SPEF)] ? $::env(CHECK_ROUTED_SPEF) : "build/final/$top.final"}]
set clock_rc_file [expr {[info exists ::env(CLOCK_RC)] ? $::env(CLOCK_RC) : "flow/rc/clock_rc.tcl"}]
set out [expr {[info exists ::env(CHECK_FOLDER)] ? $::env(CHECK_FOLDER) : "build/checks/clock_rc"}]
set tolerance 0.05
file mkdir $out

# Check the inputs
set inputs [list $estimate_database $routed_database]
foreach corner $corners { lappend inputs $routed_spef.$corner.spef }
if {$clock_rc_file ne "none"} { lappend inputs $clock_rc_file }
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Run one timing session
proc arrivals {name database corner spef} {
    upvar out out clock_rc_file clock_rc_file
    set ::env(CHECK_DATABASE) $database
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_ARRIVALS) $out/$name.tsv
    set ::env(CLOCK_RC) $clock_rc_file
    if {$spef eq ""} { unset -nocomplain ::env(CHECK_SPEF) } else { set ::env(CHECK_SPEF) $spef }
    puts "timing the $name clock arrivals on $database"
    file delete $out/$name.tsv
    if {[catch {exec openroad -threads 4 -no_init -no_splash -exit flow/checks/clock_arrivals.tcl > $out/$name.log 2>@1}]
        || ![file exists $out/$name.tsv]} {
        puts "FAIL: timing $name stopped; see $out/$name.log"
        exit 1
    }
    set log [open $out/$name.log]
    set text [read $log]
    close $log
    foreach line [split $text \n] {
        if {[regexp {^(parasitics|sinks|insertion|no propagated)} $line]} { puts "  $line" }
    }
    if {[regexp {no propagated} $text]} {
        puts "FAIL: clock sinks without a propagated arrival in $name"
        exit 1
    }
    set times [dict create]
    set file [open $out/$name.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] clock kind pin arrival
        if {$clock eq "clk"} { dict set times $pin $arrival }
    }
    close $file
    if {[dict size $times] < 1000} {
        puts "FAIL: only [dict size $times] sinks of clk in $out/$name.tsv"
        exit 1
    }
    return $times
}

proc summary {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# Compare each sink
set failed 0
foreach corner $corners {
    set estimated [arrivals estimate_$corner $estimate_database $corner ""]
    set routed [arrivals routed_$corner $routed_database $corner $routed_spef.$corner.spef]
    set only_estimate {}
    set only_routed {}
    foreach pin [dict keys $estimated] {
        if {![dict exists $routed $pin]} { lappend only_estimate $pin }
    }
    foreach pin [dict keys $routed] {
        if {![dict exists $estimated $pin]} { lappend only_routed $pin }
    }
    foreach pin $only_estimate { puts "  $corner: $pin is a sink in the estimate only" }
    foreach pin $only_routed { puts "  $corner: $pin is a sink in the routed layout only" }
    set errors {}
    set worst_pin ""
    set worst 0.0
    set both_estimate {}
    set both_routed {}
    dict for {pin time} $estimated {
        if {![dict exists $routed $pin]} continue
        set reference [dict get $routed $pin]
        set error [expr {($time - $reference) / $reference}]
        lappend errors $error
        lappend both_estimate $time
        lappend both_routed $reference
        if {abs($error) >= abs($worst)} {
            set worst $error
            set worst_pin $pin
        }
    }
    set magnitudes [lsort -real [lmap error $errors {expr {abs($error)}}]]
    set median [lindex $magnitudes [expr {[llength $magnitudes] / 2}]]
    set signed [lindex [lsort -real $errors] [expr {[llength $errors] / 2}]]
    lassign [summary $both_estimate] estimate_min estimate_mean estimate_max
    lassign [summary $both_routed] routed_min routed_mean routed_max
    set max_error [expr {($estimate_max - $routed_max) / $routed_max}]
    puts [format "%s: %d sinks matched, %d in the estimate only, %d in the routed layout only" $corner \
        [llength $errors] [llength $only_estimate] [llength $only_routed]]
    puts [format "%s: insertion estimate %.3f min, %.3f mean, %.3f max ns; routed %.3f min, %.3f mean, %.3f max ns" \
        $corner $estimate_min $estimate_mean $estimate_max $routed_min $routed_mean $routed_max]
    puts [format "%s: sink error median %.1f%% (signed %+.1f%%), worst %+.1f%% at %s, latest sink %+.1f%%" $corner \
        [expr {100 * $median}] [expr {100 * $signed}] [expr {100 * $worst}] $worst_pin [expr {100 * $max_error}]]

    # Compare with the tolerance
    # The tree check judges the latest sink against the cap, which binds only at the slow corner, so the
    # latest sink is judged there and the median sink at every corner.
    if {$median > $tolerance || ($corner eq "slow" && abs($max_error) > $tolerance)} {
        puts [format "%s: estimate off by more than %.0f%%" $corner [expr {100 * $tolerance}]]
        set failed 1
    } elseif {abs($max_error) > $tolerance} {
        puts [format "%s: note: latest sink off by %+.1f%%, judged only at the slow corner" $corner [expr {100 * $max_error}]]
    }
}
if {$failed} {
    puts "FAIL: clock tree estimate against extraction"
    exit 1
}
puts [format "PASS: clock tree estimate within %.0f%% of extraction, median sink at every corner and latest sink at the slow corner" [expr {100 * $tolerance}]]
