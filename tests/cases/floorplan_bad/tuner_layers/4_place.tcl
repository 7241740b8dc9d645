# Global placement
set_routing_layers -signal $signal_layers
