set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $route_adjustment
