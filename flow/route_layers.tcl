# clock nets on M5 to M7, as the tree's wires were estimated
set_routing_layers -signal M2-M7 -clock M5-M7

# Global routing uses at most a third of M2 and a quarter of M3, and M4 to M7
# stay nearly empty, so the platform's even reserve is kept on every layer.
set_global_routing_layer_adjustment M2-M7 0.25
