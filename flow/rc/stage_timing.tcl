# Setup slack of one stage

source flow/settings.tcl
set database $::env(STAGE_DATABASE)
set parasitics $::env(STAGE_PARASITICS)
set output $::env(STAGE_OUTPUT)

# Read the database at the slow corner
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
puts "reading $database"
read_db $database

# Constrain as the stage saw its clocks
# Before the tree the SDC budgets ports against the ideal clock, as placement and scan timed them.
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/fde_func.sdc
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation

# Load the parasitics
if {$parasitics in {placement global_routing}} {
    source $::env(LAYER_RC)
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}
puts "$database with $parasitics parasitics"
report_worst_slack -max
report_tns

# Write every setup endpoint's slack
set file [open $output w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end check_role] ne "setup" || [$path_end is_path_delay]} continue
    puts $file "[get_full_name [$path_end pin]]\t[format %.4f [expr {[$path_end slack] * 1e9}]]"
    incr count
}
close $file
puts "$count setup endpoints written to $output"
