# ROUTING RESOURCES
# Metal2 crowds first and slows the detailed router most, so it keeps the
# largest reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The global router also blocks the top routing layer over every macro that
# is obstructed up to the layer below it, so it found no Metal5 over the
# spine SRAMs and overflowed along the spine. At the top, TopMetal1 is made
# the ceiling with no capacity: Metal5 then counts over the SRAMs, and no
# signal is given TopMetal1. The top's 9,000 cells need far less of the
# reserves for pin access than the lane's, and the buses between the SRAM
# rows need the tracks. With the SRAMs' pin edges obstructed (flow/
# global_route.tcl), the channel between the east buffer's rows was one
# Metal3 track short at 0.15, and had enough at 0.10.
if {$::env(DESIGN) == "gre_top"} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.10
  set_global_routing_layer_adjustment Metal4-Metal5 0.0
}
