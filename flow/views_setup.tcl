# Corners and clock measurement of the hand-off views

# Add the typical corner
# Sign-off times slow and fast only; the hand-off adds typical at nominal RC.
dict set corner_libs typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    dict lappend corner_libs typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set view_corners {slow typ fast}
dict set corner_library_names slow ${top}_slow_1p08V_125C
dict set corner_library_names typ ${top}_typ_1p20V_25C
dict set corner_library_names fast ${top}_fast_1p32V_m40C
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

# Load the libraries of the given corners
proc read_corner_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Measure the insertion delay of every clock at every loaded corner
# Min and max are read from the late rising arrival at each register clock pin, from the path tags,
# which name the corner. The mean is the sign-off's own, so the port budgets count from the same figure.
proc measure_insertion_delay {mode target} {
    uplevel #0 source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    sta::worst_slack_cmd max
    set table [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set times [dict create]
        set sinks [all_registers -clock_pins -edge_triggered -clock $clock]
        foreach pin $sinks {
            foreach vertex [$pin vertices] {
                set paths [$vertex path_iterator rise max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp "^\\S+ (\\S+) \\S+ $name \[v^\] \\(clock prop\\)" [$path tag] -> corner]} continue
                    dict lappend times $corner [expr {[$path arrival] * 1e9}]
                }
                $paths finish
            }
        }
        foreach corner $::view_corners {
            if {![dict exists $times $corner]} { error "no propagated arrival of $name at $corner" }
            set values [dict get $times $corner]
            set mean [mean_clock_arrival $name $corner]
            dict set table $name $corner [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
            puts [format "%s mode, %s at %s: %d sinks, %.3f to %.3f ns, mean %.3f ns" $mode $name $corner \
                [llength $sinks] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
        }
    }
    set output [open $target w]
    puts $output [list set latency_table $table]
    close $output
}

# Mean insertion delay by clock and corner
proc mean_latency {table} {
    dict map {clock corners} $table { dict map {corner figures} $corners { lindex $figures 1 } }
}
