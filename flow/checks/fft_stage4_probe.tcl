# Transform stage-4 setup probe

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# Check the inputs
foreach {name file} [list CHECK_DATABASE $database CHECK_SPEF $spef] {
    if {$file eq "" || ![file isfile $file]} {
        puts "FAIL: $name names no readable file ($file)"
        exit 1
    }
}

# Read the slow corner as sign-off does
# Sign-off times one corner to a session without define_corners, so the probe does the same.
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
puts "reading $database"
read_db $database
puts "reading $spef"
if {[catch {read_spef $spef} message]} {
    puts "FAIL: $spef: $message"
    exit 1
}

# Apply the functional constraints
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# The SDC's mean clock arrival fixes each net's reduced model, which then misses the output loads, so
# sign-off reads the SPEF a second time after the SDC.
read_spef $spef

# Check that the SPEF belongs to the database
# A SPEF of another layout leaves many drivers partly annotated, and the timer then estimates them without a word.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts [string trim $annotation]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    puts "FAIL: $spef does not annotate $database fully"
    exit 1
}

# Find the stage-4 registers
set stage {u_fft.g_stage\[4\].u_stage.}
set registers {}
set positions {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match "$stage*" $name]} continue
    lappend registers $cell
    if {[string match "${stage}out_position*" $name]} { lappend positions $cell }
}
puts "stage-4 registers: [llength $registers], of which out_position: [llength $positions]"
if {[llength $registers] == 0 || [llength $positions] != 7} {
    puts "FAIL: expected the registers of u_fft.g_stage\[4\].u_stage with seven out_position bits"
    exit 1
}

# Report the worst setup path from each register set
set_cmd_units -time ns
proc report_worst {label cells} {
    set ends [find_timing_paths -from $cells -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "FAIL: no setup path starts at the $label registers"
        exit 1
    }
    set end [lindex $ends 0]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set required [expr {[$end data_required_time] * 1e9}]
    set slack [expr {[$end slack] * 1e9}]
    set edge [expr {[[get_property $end startpoint_clock] time rise] * 1e9}]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]

    # Read the late clock arrival at the launch register
    set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        puts "FAIL: $startpoint has no single register clock pin"
        exit 1
    }
    set arrival_at_pin ""
    foreach vertex [$clock_pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$arrival_at_pin eq "" || $time > $arrival_at_pin} { set arrival_at_pin $time }
        }
        $paths finish
    }
    if {$arrival_at_pin eq ""} {
        puts "FAIL: no propagated clk arrival at $startpoint"
        exit 1
    }

    # Print the path before the figures
    # report_checks searches again and frees the path ends found above, so their figures are read first.
    report_checks -path_delay max -from $cells -format full_clock_expanded -fields {slew cap fanout} -digits 4
    puts "$label startpoint: $startpoint"
    puts "$label endpoint: $endpoint"
    puts [format "%s launch clock arrival at %s: %.4f ns" $label [get_full_name $clock_pin] $arrival_at_pin]
    puts [format "%s launch clock latency: %.4f ns" $label [expr {$arrival_at_pin - $edge}]]
    puts [format "%s data arrival: %.4f ns" $label $arrival]
    puts [format "%s data required: %.4f ns" $label $required]
    puts [format "%s slack: %+.4f ns" $label $slack]
}
report_worst stage4 $registers
report_worst out_position $positions
