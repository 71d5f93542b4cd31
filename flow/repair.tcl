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
