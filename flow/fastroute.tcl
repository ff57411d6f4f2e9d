# Binner global routing capacity

set_routing_layers -signal Metal2-Metal5

# Keep some room on Metal2 and Metal3 for pin access, but leave Metal2 most of
# its vertical tracks: the channels between the SRAM rows are crossed upright
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
