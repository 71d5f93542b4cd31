# Clock-pin slew check

source flow/settings.tcl
set database $::env(CHECK_DATABASE)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "typical"}]
set limit_ns 0.150

# Read the database at one corner
# Slew is read one corner a session, since a pin's property gives only the worst of all loaded corners.
# The limit is sign-off's 150 ps at the typical corner; the slow corner is reported against Liberty.
set views {typical typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {typical typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $views $corner]} {
    puts "FAIL: unknown corner $corner"
    exit 1
}
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views $corner].lib
foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
}
puts "reading $database at the $corner corner"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract routed wires, else estimate from placement
# The flow's fitted values are for the slow (max RC) and fast (min RC) corners. The typical corner takes
# the slow corner's resistance and its capacitance over the extraction scale of 1.12, as in flow/extract.tcl.
dict set capacitance_scale typical 1.0
dict set capacitance_scale slow 1.12
dict set capacitance_scale fast 0.88
set clock_wire [[[$block findBTerm clk] getNet] getWire]
if {$clock_wire ne "NULL"} {
    source flow/extract.tcl
    restore_cut_resistance
    extract_parasitics -ext_model_file $extraction_rules
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set nominal $scratch/$top.clock_slew_[pid].spef
    write_spef $nominal
    set scaled $nominal.$corner
    exec sed "1,40s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $capacitance_scale $corner] PF/" $nominal > $scaled
    read_spef -corner $corner $scaled
    file delete $nominal $scaled
    puts "parasitics extracted from the routed wires"
} else {
    set fit_corner [expr {$corner eq "fast" ? "fast" : "slow"}]
    set fitted [open flow/rc/clock_rc.tcl]
    set clock_rc [read $fitted]
    close $fitted
    if {![regexp "set_wire_rc -corner $fit_corner -clock -resistance (\\S+) -capacitance (\\S+)" $clock_rc -> ohms farads]} {
        puts "FAIL: no $fit_corner clock wire values in flow/rc/clock_rc.tcl"
        exit 1
    }
    set farads [expr {$farads / [dict get $capacitance_scale $fit_corner] * [dict get $capacitance_scale $corner]}]
    set_wire_rc -corner $corner -clock -resistance $ohms -capacitance $farads
    set_wire_rc -corner $corner -signal -resistance $ohms -capacitance $farads
    estimate_parasitics -placement
    puts [format "parasitics estimated from placement, clock wire %.4g kohm/um and %.4g pF/um" $ohms $farads]
}

# Collect every input pin on the clock networks
# The networks are followed from the clock ports through the kit's clock buffers, inverters and gates.
source flow/tech/cells.tcl
set clock_cells [concat $clock_buffer_cells $clock_inverter_cells $clock_gate_cells]
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
set clock_pins {}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$master ni $clock_cells} continue
        if {$master in $clock_gate_cells && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
puts "clock nets: [dict size $seen], clock input pins: [llength $clock_pins]"
if {[llength $clock_pins] < 7000} {
    puts "FAIL: too few clock pins found"
    exit 1
}

# Read the worst transition at each pin
set slews {}
foreach name $clock_pins {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {[llength $pin] != 1} {
        puts "FAIL: pin $name not found by the timer"
        exit 1
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        puts "FAIL: no slew at $name"
        exit 1
    }
    lappend slews [list $slew $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 9] {
    puts [format "%8.3f ns  %s" {*}$entry]
}
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit_ns} { incr over }
}
lassign [lindex $slews 0] worst worst_pin
puts [format "%s: worst clock-pin slew %.3f ns at %s over %d pins, %d over %.3f ns" \
    $corner $worst $worst_pin [llength $slews] $over $limit_ns]

# Judge the typical corner
if {$corner eq "typical"} {
    if {$over} {
        puts "CLOCK SLEW FAIL: $over clock pins over $limit_ns ns at the typical corner"
        exit 1
    }
    puts "CLOCK SLEW PASS: every clock pin at most $limit_ns ns at the typical corner"
}
