# Clock cells of a database

read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]

# Follow the clock nets
# Clock nets are followed from the clock ports through buffers, inverters and clock gates. A buffer or
# inverter whose input is on a clock net belongs to the tree, dummy loads included.
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
set seen {}
set listing [open $::env(POWER_CLOCK_CELLS) w]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
            set kind tree
        } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
            set kind gate
        } else {
            continue
        }
        # Drop the escapes that the database keeps before brackets
        puts $listing "[string map {\\ {}} [$inst getName]]\t$kind\t[string map {\\ {}} [$net getName]]"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
close $listing
puts "power: [dict size $seen] clock nets followed in $::env(POWER_DATABASE)"
