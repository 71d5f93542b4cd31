# Clock insertion delay check

source flow/settings.tcl
set database $::env(CHECK_DATABASE)
set limit_ns 2.7

# Read the database at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
puts "reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]

# Extract routed wires, else estimate from placement
set clock_wire [[[[ord::get_db_block] findBTerm clk] getNet] getWire]
if {$clock_wire ne "NULL"} {
    source flow/extract.tcl
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    extract_for_signoff $scratch insertion_delay_[pid]
    file delete {*}[glob $scratch/$top.insertion_delay_[pid].*.spef]
    puts "parasitics extracted from the routed wires"
} else {
    source flow/rc/layer_rc_fitted.tcl

    # Give every net the clock values
    # estimate_parasitics leaves part of the tree on the signal values, more of it with both corners loaded.
    # Clock arrivals depend on the tree's nets only, so the signal nets take the clock values too.
    set file [open flow/rc/clock_rc.tcl]
    set clock_rc [read $file]
    close $file
    eval $clock_rc
    eval [string map {" -clock " " -signal "} $clock_rc]
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Collect the sinks of clk
set sinks [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
# The kit's SRAM views are registers to the timer already, so add only the macro clock pins it left out.
set names [dict create]
foreach pin $sinks { dict set names [get_full_name $pin] 1 }
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
    if {![dict exists $names [get_full_name $pin]]} { lappend sinks $pin }
}
puts "sinks of clk: [llength $sinks]"
if {[llength $sinks] < 1000} {
    puts "FAIL: too few sinks of clk found"
    exit 1
}

# Read the late rising arrival at each sink
# Arrivals are read from the path tags, which name the corner, since a property gives only the worst of all corners.
sta::worst_slack_cmd max
set latest [dict create]
set by_kind [dict create]
set unclocked 0
foreach pin $sinks {
    set found [dict create]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
            set time [expr {[$path arrival] * 1e9}]
            if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
        }
        $paths finish
    }
    if {[dict size $found] != [llength $corner_names]} {
        incr unclocked
        puts "no propagated clk arrival at [get_full_name $pin]"
        continue
    }
    set kind [expr {[get_property $pin lib_pin_name] in {A_CLK B_CLK} ? "macro" : "register"}]
    dict for {corner time} $found {
        dict lappend latest $corner [list $time [get_full_name $pin]]
        dict lappend by_kind $kind,$corner $time
    }
    if {$kind eq "macro"} {
        puts [format "macro %-70s %s" [get_full_name $pin] [join [lmap {corner time} $found {format "%s %.3f" $corner $time}] " "]]
    }
}
foreach key [lsort [dict keys $by_kind]] {
    set times [dict get $by_kind $key]
    puts [format "%-16s %.3f to %.3f ns, mean %.3f ns" $key [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Compare with the limit
set failed [expr {$unclocked > 0}]
foreach corner $corner_names {
    set sorted [lsort -real -index 0 [dict get $latest $corner]]
    lassign [lindex $sorted 0] earliest first_pin
    lassign [lindex $sorted end] worst worst_pin
    set over 0
    foreach entry $sorted {
        if {[lindex $entry 0] > $limit_ns} { incr over }
    }
    puts [format "%s: insertion delay %.3f to %.3f ns over %d sinks, latest at %s, %d over %.1f ns" \
        $corner $earliest $worst [llength $sorted] $worst_pin $over $limit_ns]
    if {$over} { set failed 1 }
}
if {$failed} {
    puts "FAIL: insertion delay of clk"
    exit 1
}
puts "PASS: insertion delay of clk at most $limit_ns ns at every corner"
