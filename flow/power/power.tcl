# Power estimate at the typical corner

source flow/settings.tcl
set database $::env(POWER_DATABASE)
set out $::env(POWER_OUT)
set scope TOP/fde_tb/dut

# Read the database at the typical corner
define_corners typ
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty -corner typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
puts "power: reading $database"
read_db $database
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]

# Extract routed wires, else estimate from placement
# Both the layer fit and extraction give the slow corner 1.12 times the nominal capacitance, so the
# fitted slow values are scaled back to nominal for the typical corner.
set clock_wire [[[[ord::get_db_block] findBTerm clk] getNet] getWire]
if {$clock_wire ne "NULL"} {
    source flow/extract.tcl
    restore_cut_resistance
    extract_parasitics -ext_model_file $extraction_rules
    set spef $out/nominal.spef
    write_spef $spef
    read_spef -corner typ $spef
    file delete $spef
    set parasitics "extracted from the routed wires (nominal)"
} else {
    proc typical_rc {path} {
        set file [open $path]
        set text [read $file]
        close $file
        set count 0
        foreach line [split $text \n] {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc) -corner slow (.*)$} $line -> command arguments]} continue
            if {[regexp -- {-capacitance ([0-9.eE+-]+)} $arguments -> capacitance]} {
                set arguments [regsub -- {-capacitance [0-9.eE+-]+} $arguments \
                    "-capacitance [expr {$capacitance / 1.12}]"]
            }
            $command -corner typ {*}$arguments
            incr count
        }
        if {$count == 0} { error "no slow-corner RC found in $path" }
    }
    typical_rc flow/rc/layer_rc_fitted.tcl
    typical_rc flow/rc/clock_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement with the fitted layer RC"
}
puts "power: parasitics $parasitics"

# Annotate every pin from each window's simulation and write its table
foreach name $::env(POWER_WINDOWS) {
    read_saif -scope $scope $out/$name.saif
    puts "power: activity of $name"
    report_activity_annotation
    set table $out/$name.tsv
    set file [open $table w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set count 0
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        puts $file "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
        incr count
    }
    close $file
    puts "power: $count instances of $name written to $table"
    report_power
}
