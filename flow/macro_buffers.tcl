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
