# Liberty timing model of one corner

source flow/settings.tcl
source flow/views_setup.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEWS_CORNER)
set library [dict get $corner_library_names $corner]

# Read the final database at this corner alone
# With several corners loaded the model takes the slow delays at every corner.
read_corner_libs [list $corner]
read_db $final_dir/$top.odb
read_spef -corner $corner $views/$top.$corner.spef

# Constrain the functional mode without driving cells or loads
# A driving cell on the clock ports would be counted into every arc, and on the data ports twice at the
# chip. An output load would be counted twice too, once in the arc and again from the chip's own load.
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/model/${top}_func.sdc"}]
read_sdc $sdc
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name $library -cell_name $top $views/$library.lib
puts "wrote $views/$library.lib"

# Give the fast model the early clock-to-output
# The timing model keeps only the late arrival at each output, which at a read-data mux is over a
# nanosecond later than the shortest path, and would hide hold misses at the chip. The fast corner is
# where hold is signed off, so its arcs are moved down to the early arrival of each output and edge.
if {$corner eq "fast"} {
    foreach derate {-early -late} {
        set_timing_derate $derate 1.0 -cell_delay
        set_timing_derate $derate 1.0 -net_delay
    }
    sta::worst_slack_cmd max
    set shifts [dict create]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach edge {rise fall} {
            set arrivals {min {} max {}}
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ \S+ \S+ [v^] clk_src } [$path tag]]} {
                        dict lappend arrivals $side [expr {[$path arrival] * 1e9}]
                    }
                }
                $paths finish
            }
            if {[llength [dict get $arrivals max]] && [llength [dict get $arrivals min]]} {
                dict set shifts $name $edge [expr {[tcl::mathfunc::max {*}[dict get $arrivals max]] - [tcl::mathfunc::min {*}[dict get $arrivals min]]}]
            }
        }
    }

    # Rewrite the delay tables of the clocked output arcs
    set input [open $views/$library.lib]
    set lines [split [read $input] \n]
    close $input
    set pin ""
    set clocked 0
    set edge ""
    set moved 0
    set rewritten {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name; set clocked 0 }
        if {[regexp {^\s*timing\(\)} $line]} { set clocked 0 }
        if {[regexp {timing_type : (rising|falling)_edge;} $line]} { set clocked 1 }
        if {[regexp {^\s*cell_(rise|fall)\(} $line -> which]} { set edge $which }
        if {[regexp {^\s*(rise|fall)_transition\(} $line]} { set edge "" }
        if {$clocked && $edge ne "" && [dict exists $shifts $pin $edge]
            && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set shift [dict get $shifts $pin $edge]
            set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
            incr moved
        }
        if {[regexp {^\s*comment\s*:} $line]} {
            set line "  comment : \"clock-to-output arcs at their early arrival, for hold\";"
        }
        lappend rewritten $line
    }
    if {$moved == 0} { error "no clocked output arc found in $views/$library.lib" }
    set output [open $views/$library.lib w]
    puts -nonewline $output [join $rewritten \n]
    close $output
    set largest [tcl::mathfunc::max {*}[concat {*}[lmap {name edges} $shifts {dict values $edges}]]]
    puts [format "moved %d delay tables of %d outputs to the early arrival, by up to %.3f ns" $moved [dict size $shifts] $largest]
}
