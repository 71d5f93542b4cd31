# Netlist and clock cells for the power estimate

set database $::env(POWER_DATABASE)
set out $::env(POWER_OUT)
file mkdir $out
read_db $database
set block [ord::get_db_block]
puts "power: read $database"

# Write the netlist without physical cells
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "power: netlist written to $out/netlist.v"
