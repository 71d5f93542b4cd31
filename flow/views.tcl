# Layout views, parasitics and the functional clock tree

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/extract.tcl
source flow/views_setup.tcl
source flow/views_sdc.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
file mkdir $views $views/model

# Read the final database at every corner
read_corner_libs $view_corners
read_db $final_dir/$top.odb

# Copy the GDS
# The final stage streams the filled layout, so the hand-off takes that file as it is.
file copy -force $final_dir/$top.gds $views/$top.gds
puts "copied $final_dir/$top.gds"

# Write the abstract
# Every routing layer is obstructed over the whole block, so the chip routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
puts "wrote $views/$top.lef"

# Write the netlists
# Fill and decap cells carry no logic and stay out of the logic netlist; the netlist for LVS keeps every cell.
write_verilog -remove_cells [concat $filler_cells $decap_cells] $views/$top.v
write_verilog -include_pwr_gnd $views/$top.pwr.v
puts "wrote $views/$top.v and $views/$top.pwr.v"

# Extract the corner parasitics
# Sign-off scales capacitance at slow and fast; typical takes the nominal extraction.
set corner_names $view_corners
dict set capacitance_scale typ 1.00
extract_for_signoff $views views
foreach corner $view_corners {
    file rename -force $views/$top.views.$corner.spef $views/$top.$corner.spef
}
puts "wrote [lmap corner $view_corners {string cat $views/$top.$corner.spef}]"

# Measure the functional clock tree
write_handoff_sdc func constraints/fde_func.sdc $views/model/clocks_func.sdc clocks {}
read_sdc $views/model/clocks_func.sdc
measure_insertion_delay func $views/model/insertion_delay_func.tcl
