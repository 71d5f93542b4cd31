# Extraction the way sign-off times it
#
# The flow's set_layer_rc writes its own via values into the database, and the extractor takes via
# resistance from there. Before extraction the cut layers get the technology LEF's resistance back,
# and the nominal parasitics are timed with 1.12 times their capacitance at the slow corner and 0.88
# times at the fast one, through the SPEF capacitance unit (runs/rc-1.rst). Stages that extract
# source this file after flow/settings.tcl, with the database and both corners loaded.

set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
dict set capacitance_scale slow 1.12
dict set capacitance_scale fast 0.88

# Put back the LEF's cut resistance
proc restore_cut_resistance {} {
    set tech [[ord::get_db] getTech]
    set cut_resistance {}
    set layer ""
    set cut 0
    set lef_file [open $::tech_lef]
    foreach line [split [read $lef_file] \n] {
        if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && ![dict exists $cut_resistance $layer]
                  && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            dict set cut_resistance $layer $ohms
        } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $lef_file
    if {[dict size $cut_resistance] == 0} {
        error "no cut resistance found in $::tech_lef"
    }
    puts "cut resistance from the LEF: $cut_resistance"
}

# Extract, write the corner SPEFs and read them back
# Extraction fills the timer only through a SPEF.
proc extract_for_signoff {out name} {
    restore_cut_resistance
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $out/$::top.$name.spef
    write_spef $nominal
    foreach corner $::corner_names {
        set scale [dict get $::capacitance_scale $corner]
        set spef $out/$::top.$name.$corner.spef
        exec sed "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
        if {![string match "*C_UNIT $scale PF*" [exec head -40 $spef]]} {
            error "capacitance unit not found in the header of $nominal"
        }
        read_spef -corner $corner $spef
    }
    file delete $nominal
    puts "extracted parasitics of $name read at $::corner_names"
}

# Extract in a second session and read the corner SPEFs
# Extraction rewrites the wires of the database in memory, which then cannot be routed again in part
# (flow/extract_child.tcl). The ECO stages write their database, extract the copy in a session of
# their own, and read its SPEFs at the corners that they define.
proc extract_beside {out name} {
    set copy $out/$::top.$name.extract.odb
    write_db $copy
    set ::env(EXTRACT_DB) $copy
    set ::env(EXTRACT_OUT) $out
    set ::env(EXTRACT_NAME) $name
    exec openroad -threads $::thread_count -no_init -no_splash -exit flow/extract_child.tcl >@ stdout 2>@ stderr
    file delete $copy
    foreach corner $::corner_names {
        read_spef -corner $corner $out/$::top.$name.$corner.spef
    }
    puts "extracted parasitics of $name read at $::corner_names"
}
