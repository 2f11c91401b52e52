# reserves for the wiring that global routing does not see; detailed
# routing fills the rest within a minute and with no marker on this design
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
