set_wire_rc -corner slow -clock -resistance 7.62719E-04 -capacitance 1.73679E-04
if {[sta::find_scene fast] ne "NULL"} {
    set_wire_rc -corner fast -clock -resistance 7.62719E-04 -capacitance 1.36462E-04
}
