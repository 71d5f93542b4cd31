# Extraction in a session of its own
#
# Extraction rewrites the routed wires of the database in memory (it drops the router's patches, and
# a partial reroute after it read 510,128 violations, with no Metal1 left, in run postroute-6), so the
# ECO stages extract a copy of their database here, in a second OpenROAD session, and read the corner
# SPEFs back. Reads EXTRACT_DB, and writes EXTRACT_OUT/<top>.EXTRACT_NAME.<corner>.spef for each corner
# of flow/settings.tcl, as extract_for_signoff does.

source flow/settings.tcl
source flow/extract.tcl
foreach variable {EXTRACT_DB EXTRACT_OUT EXTRACT_NAME} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
read_db $::env(EXTRACT_DB)
restore_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
set out $::env(EXTRACT_OUT)
set name $::env(EXTRACT_NAME)
set nominal $out/$top.$name.spef
write_spef $nominal
foreach corner $corner_names {
    set scale [dict get $capacitance_scale $corner]
    set spef $out/$top.$name.$corner.spef
    exec sed "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
    if {![string match "*C_UNIT $scale PF*" [exec head -40 $spef]]} {
        error "capacitance unit not found in the header of $nominal"
    }
}
file delete $nominal
puts "extracted $::env(EXTRACT_DB) into $out/$top.$name.<corner>.spef"
