# Global routing capacity by layer

# Metal2 holds the macro pins and most cell pins, so it is kept the least
# full, which cuts the detailed router's time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
