# Wire lengths as the estimates see them

source flow/settings.tcl
set database $::env(ESTIMATE_DATABASE)
set out $::env(ESTIMATE_FOLDER)
file mkdir $out

# Read the globally routed database
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
puts "reading $database"
read_db $database
if {![grt::have_routes]} {
    puts "$database holds no global routes"
    exit 1
}

# Estimate once per layer and via
# The estimate is linear in the layer values, so with 1 ohm and 1 fF per micron on one layer and next to
# nothing elsewhere, each net's total is its estimated length on that layer. A via at 1 ohm gives its count.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}
proc unit_rc {unit} {
    upvar layers layers vias vias
    foreach layer $layers {
        set value [expr {$layer eq $unit ? 1e-3 : 1e-12}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance [expr {$via eq $unit ? 1e-3 : 1e-12}]
    }
}
foreach unit [concat none $layers $vias] {
    unit_rc $unit
    estimate_parasitics -global_routing -spef_file $out/global_$unit.spef
    puts "global route estimate with $unit written to $out/global_$unit.spef"
}

# Estimate from placement
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $out/placement.spef
puts "placement estimate written to $out/placement.spef"
