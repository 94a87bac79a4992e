# ======================================================================
# routing_layers.tcl  Signal layers and global-route capacity
# ======================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept lightest because the SRAM pins and the cell pins crowd
# it. With 0.65, 0.50 and 0.15 the global route did not converge (r10).
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
