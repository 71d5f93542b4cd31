# Clock skew and insertion delay on the routed layout

set top fde
set corners {slow fast}
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/final/$top.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/final/$top.final"}]
set out [expr {[info exists ::env(CHECK_FOLDER)] ? $::env(CHECK_FOLDER) : "build/checks/clock_skew"}]
file mkdir $out

# Check the inputs
foreach file [concat $database [lmap corner $corners {string cat $spef.$corner.spef}]] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Time each corner in its own session
set rows {}
foreach corner $corners {
    set ::env(CHECK_DATABASE) $database
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_SPEF) $spef.$corner.spef
    set ::env(CHECK_ARRIVALS) $out/$corner.tsv
    file delete $out/$corner.tsv
    puts "timing the clock arrivals on $database at the $corner corner"
    if {[catch {exec openroad -threads 4 -no_init -no_splash -exit flow/checks/clock_arrivals.tcl > $out/$corner.log 2>@1}]
        || ![file exists $out/$corner.tsv]} {
        puts "FAIL: timing at the $corner corner stopped; see $out/$corner.log"
        exit 1
    }
    set log [open $out/$corner.log]
    set text [read $log]
    close $log
    if {[regexp {no propagated} $text]} {
        puts "FAIL: clock sinks without a propagated arrival at the $corner corner; see $out/$corner.log"
        exit 1
    }

    # Read the skew reports
    set skew [dict create]
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} continue
        if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line -> value check] && $clock ne ""} {
            dict set skew $clock $check $value
        }
    }

    # Gather the arrivals
    set times [dict create]
    set file [open $out/$corner.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] clock kind pin arrival
        dict lappend times $clock,all $arrival
        dict lappend times $clock,$kind $arrival
    }
    close $file
    foreach clock {clk hclk} {
        foreach check {setup hold} {
            if {![dict exists $skew $clock $check]} {
                puts "FAIL: no $check skew of $clock in $out/$corner.log"
                exit 1
            }
        }
        if {![dict exists $times $clock,register] || [llength [dict get $times $clock,register]] < 100} {
            puts "FAIL: too few register arrivals of $clock in $out/$corner.tsv"
            exit 1
        }
        set all [dict get $times $clock,all]
        set registers [dict get $times $clock,register]
        set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
        lappend rows [list $corner $clock [llength $all] [tcl::mathfunc::min {*}$all] \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all] $spread \
            [dict get $skew $clock setup] [dict get $skew $clock hold]]
    }
}

# Print the table
# Spread is the late arrival range over register clock pins. The report_clock_skew figures count the
# clock uncertainty and CRPR and take every launch and capture pair, macros and clock gates included.
puts [format "%-6s %-5s %6s %8s %8s %8s %8s %8s %8s" corner clock sinks min mean max spread setup hold]
foreach row $rows {
    puts [format "%-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts "insertion delay and skew in ns, from $database"
