# The branches of the patch, routed on Metal1 to Metal3 among the held wires
# of the released layout.
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_SCRATCH_DEF)

set_routing_layers -signal Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
global_route -verbose

detailed_route -output_drc $::env(MECO_REPORTS)/route.drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1
puts "router violations [detailed_route_num_drvs]"

write_def $::env(MECO_ROUTED_DEF)
