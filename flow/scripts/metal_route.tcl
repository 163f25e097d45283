# The touched nets alone, among every other wire of the window as a blockage,
# on the layers that the change may use.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ROUTER_DEF)

set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -critical_nets_percentage 0
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
  -no_timing -output_drc $::env(METAL_ROUTER_DRC) -verbose 1
write_def $::env(METAL_ROUTED_DEF)
