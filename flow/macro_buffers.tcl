# SRAM read-data buffers

# The read-data pins allow 64 fF, and routed nets to capture registers a few hundred um away came out
# above it while every estimate read below, because the router detours at the crowded pin edge. A
# buffer beside each pin whose loads lie farther than the limit leaves the macro a short stub.
set read_buffer_index 0
proc buffer_macro_outputs {masters buffer_cell distance_limit {only_nets *}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            if {$only_nets ne "*" && [lsearch -exact $only_nets [$net getName]] < 0} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set farthest 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] load_x load_y
                set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
                set farthest [expr {max($farthest, $distance)}]
            }
            if {$farthest <= $distance_limit} continue
            while {[$block findInst read_buffer_$::read_buffer_index] ne "NULL"} { incr ::read_buffer_index }
            set name read_buffer_$::read_buffer_index
            insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr buffered
        }
    }
    puts "macro output buffers: $buffered"
    return $buffered
}

# SRAM input buffers
# The SRAM inputs allow 0.595 ns of slew. Routed, the nets into them came out up to 1.55 times their
# placement estimate (signoff-12 layout: u_weight.g_memory[1] A_DIN[28], 0.43 ns estimated and 0.62 ns
# routed, behind a buf_1 261 um away), since the router detours at the crowded pin edge. An input whose
# slew, as the timer now has it, lies above slew_limit gets a buffer beside its driver, which takes the
# long wire, and the driver keeps only its other loads. Clock pins and tie cells are left alone.
set input_buffer_index 0
proc buffer_macro_inputs {masters buffer_cell slew_limit {only_pins *}} {
    set block [ord::get_db_block]
    set buffered 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$only_pins ne "*" && [lsearch -exact $only_pins $pin_name] < 0} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq "" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "SRAM input $pin_name not found in the timer"
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || ![string is double $slew]} {
                error "no slew at SRAM input $pin_name"
            }
            if {$only_pins eq "*" && $slew <= $slew_limit} continue
            lassign [$driver getAvgXY] found x y
            if {!$found} { lassign [[$driver getInst] getLocation] x y }
            while {[$block findInst input_buffer_$::input_buffer_index] ne "NULL"} { incr ::input_buffer_index }
            set name input_buffer_$::input_buffer_index
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -load_pins [list $pin] -buffer_cell $buffer_cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr buffered
        }
    }
    puts "SRAM input buffers: $buffered"
    return $buffered
}

# SRAM inputs over their slew limit in a report_check_types report
proc macro_slew_violators {report masters} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
            dict set macros [string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]] $inst
        }
    }
    set pins {}
    set section ""
    foreach line [split [exec cat $report] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section eq "slew" && [regexp {^(\S+)/([AB]_\w+(?:\[\d+\])?)\s.*VIOLATED} $line -> inst_name term_name]} {
            if {[dict exists $macros $inst_name]} {
                set iterm [[dict get $macros $inst_name] findITerm $term_name]
                if {$iterm ne "NULL" && [$iterm isInputSignal]} {
                    lappend pins "[[dict get $macros $inst_name] getName]/$term_name"
                }
            }
        }
    }
    puts "SRAM inputs over their slew limit: [llength $pins]"
    return $pins
}
