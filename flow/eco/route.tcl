# Metal-only ECO: route the changed nets in the scratch design

source flow/settings.tcl
set out $::env(ECO_OUT)
set eco_top_layer Metal4
set eco_route_iterations 10

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out/scratch.def

# Route on Metal1 to Metal4 only
# Metal1 carries only the pin access, as in the base.
# Every other net is special wiring here, so the router cannot move it, and Via4 and above stay as
# released.
set_routing_layers -signal Metal2-$eco_top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -allow_congestion -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1

write_def $out/routed.def
puts "ECO: routed design written to $out/routed.def"
