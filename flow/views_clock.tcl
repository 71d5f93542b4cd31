# Shift-mode clock tree and the hand-off constraints

source flow/settings.tcl
source flow/views_setup.tcl
source flow/views_sdc.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]

# Read the final database with its corner parasitics
read_corner_libs $view_corners
read_db $final_dir/$top.odb
foreach corner $view_corners {
    read_spef -corner $corner $views/$top.$corner.spef
}

# Measure the shift-mode clock tree
write_handoff_sdc shift constraints/fde_shift.sdc $views/model/clocks_shift.sdc clocks {}
read_sdc $views/model/clocks_shift.sdc
measure_insertion_delay shift $views/model/insertion_delay_shift.tcl

# Write the constraints of each mode
foreach mode {func shift} {
    source $views/model/insertion_delay_$mode.tcl
    set header [insertion_delay_header $latency_table]
    set latency [mean_latency $latency_table]
    write_handoff_sdc $mode constraints/fde_$mode.sdc $views/${top}_$mode.sdc handoff $latency $header
    write_handoff_sdc $mode constraints/fde_$mode.sdc $views/model/${top}_$mode.check.sdc check $latency $header
    write_handoff_sdc $mode constraints/fde_$mode.sdc $views/model/${top}_$mode.sdc model $latency $header
}
