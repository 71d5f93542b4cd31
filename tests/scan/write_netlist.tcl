# Scan netlist from the stitched database

read_db build/scan/fde.odb
write_verilog build/scan-sim/fde_scan.v
puts "scan: netlist written to build/scan-sim/fde_scan.v"
