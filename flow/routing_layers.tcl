# ======================================================================
# routing_layers.tcl  Signal layers and global-route capacity
# ======================================================================

# Clock nets on Metal4 and Metal5, whose resistance is a quarter of
# Metal2's. On r14's clock tree at global route this took the register
# clock spread from 1.73 to 1.34 ns and the registers over 0.5 ns from
# the mean from 98 to 24. The floorplan stage stores these settings in the
# database, and later stages read them from there.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 is kept lightest because the SRAM pins and the cell pins crowd
# it. With 0.65, 0.50 and 0.15 the global route did not converge (r10).
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
