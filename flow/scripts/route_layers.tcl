# Routing layers and global-route capacity
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
