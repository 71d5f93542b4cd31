# Liberty timing model of one corner

source flow/settings.tcl
source flow/views_setup.tcl
set corner $::env(VIEWS_CORNER)
set library [dict get $corner_library_names $corner]

# Read the final database at this corner alone
# With several corners loaded the model takes the slow delays at every corner.
read_corner_libs [list $corner]
read_db build/final/$top.odb
read_spef -corner $corner $views/$top.$corner.spef

# Constrain the functional mode without driving cells
# A driving cell on the clock ports would be counted into every arc, and on the data ports twice at the chip.
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/model/${top}_func.sdc"}]
read_sdc $sdc
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name $library -cell_name $top $views/$library.lib
puts "wrote $views/$library.lib"
