# Metal-only ECO: final database and views

source flow/settings.tcl
source flow/tech/cells.tcl
source flow/tech/layers.tcl
source flow/extract.tcl
set out $::env(ECO_OUT)

# Read the spliced layout at both corners
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out/spliced.def
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]

# Mark the spares again
# The DEF carries no dont-touch flag, and the base kept every spare but its flops out of repair.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
check_placement -verbose

# Check antennas without repair
# A metal-only change cannot add a diode, so any violation stops the stage.
set antenna_nets [check_antennas -report_file $out/antennas.rpt]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
    error "ECO: $antenna_nets nets break the antenna rules (see $out/antennas.rpt)"
}

# Save the final views
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $filler_cells $out/$top.v
write_sdc $out/$top.sdc
puts "ECO views written to $out"

# Time the extracted layout
extract_for_signoff $out final

# Stop on nets that extraction leaves in pieces
# A branch joins its base net on a pin, and a net whose wiring extraction cannot follow fails sign-off's
# parasitics check.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] ||
    ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "ECO: cannot read the parasitic annotation report"
}
puts "ECO: $unannotated unannotated and $partial partially annotated drivers"
if {$partial > 0} {
    error "ECO: $partial nets have partial parasitics"
}
report_worst_slack -max > $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts [exec head -4 $out/timing.rpt]

# Stop on a timing miss
# The stage repairs nothing, since any repair must come from spares in the patch netlist.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error "ECO: the patched layout misses timing; add spares to the patch netlist"
}

# Stream the GDS
set ::env(STREAM_TOP) $top
set ::env(STREAM_DEF) $out/$top.def
set ::env(STREAM_GDS) $out/$top.gds
exec klayout -zz -r flow/stream.py >@ stdout 2>@ stderr
