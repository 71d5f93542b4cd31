# Repair helpers

# Strip rebuffer chains
# repair_timing can leave rebuffer cells in series on a side path, each adding about 0.1 ns. Remove
# every rebuffer that drives only another one, by name, since remove_buffers without names strips
# every buffer in the design.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            lappend chained [$inst getName]
        }
    }
    puts "rebuffer chains: [llength $chained] buffers removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

# Slow loads of setup-violating paths
# After routing, repair_timing times the nets that it would change with wire loads (EST-0027) and fails
# to buffer them (RSZ-0075, makeBufferedNet failed), so a weak gate that drives a long wire stays on the
# path. On the routed layout of the release 1.1 run an a22oi_1 drove 0.099 pF over about 250 um into
# u_fft.g_stage[5].u_stage.out_data[14]/D, with 1.30 ns of slew, 1.05 ns of delay and 0.60 ns of setup
# time, and the endpoint missed by 0.024 ns after two rounds. slow_load_pins lists every load pin with a
# slew above slew_limit on the worst path to each endpoint below setup_margin, as the timer has it now
# (extracted); buffer_loads puts a buffer beside each one's driver, which then drives only the buffer.
# The list is taken ahead of repair_timing and the buffers go in after it: once inserted, the timer
# still gives the driver the old net's extracted wire.
proc slow_load_pins {slew_limit setup_margin} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $setup_margin] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "input"} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || ![string is double $slew]} {
                error "no slew at [get_full_name $pin]"
            }
            if {$slew > $slew_limit && [lsearch -exact $pins [get_full_name $pin]] < 0} {
                puts [format "slow load %s: %.3f ns" [get_full_name $pin] $slew]
                lappend pins [get_full_name $pin]
            }
        }
    }
    puts "slow loads on paths below [expr {$setup_margin}] ns: [llength $pins]"
    return $pins
}

set slow_load_buffer_index 0
proc buffer_loads {pin_names buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $pin_names {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "$name not found in the database"
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} {
            puts "WARNING: $name has no driving cell (a port drives it) and is left alone"
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} { lassign [[$driver getInst] getLocation] x y }
        set buffer slow_load_buffer_$::slow_load_buffer_index
        incr ::slow_load_buffer_index
        insert_buffer -load_pins [list $pin] -buffer_cell $buffer_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        puts "$name buffered beside [[$driver getInst] getName]"
    }
    return [llength $pin_names]
}
