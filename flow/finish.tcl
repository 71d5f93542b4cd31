# Fill and final views

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/extract.tcl
set out build/final
file mkdir $out

# Read the routed database at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db build/eco_electrical/$top.odb
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]

# Fill the rows
# Decap cells beside routed Metal1 break M1.b on this kit, so only plain fill goes in.
filler_placement $filler_cells
check_placement -verbose
global_connect

# Check the final layout
set antenna_nets [check_antennas -report_file $out/antennas.rpt]
puts "antenna violations: $antenna_nets"

# Save the final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $filler_cells $out/$top.v
write_sdc $out/$top.sdc
puts "final views written to $out"

# Time the extracted layout
# Extraction as sign-off times it: the LEF's via resistance and scaled capacitance at each corner.
extract_for_signoff $out final
report_worst_slack -max > $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_tns >> $out/timing.rpt
report_clock_skew -setup -digits 3 >> $out/timing.rpt
report_clock_skew -hold -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
puts [exec head -4 $out/timing.rpt]

# Stream the GDS
set ::env(STREAM_TOP) $top
set ::env(STREAM_DEF) $out/$top.def
set ::env(STREAM_GDS) $out/$top.gds
exec klayout -zz -r flow/stream.py >@ stdout 2>@ stderr
