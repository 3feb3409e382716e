# M6 capacity for global routing
# M6 is the only east-west layer over the banks. There it carries straight wires with no pins beneath,
# and the grid's straps count as blockage already, so the router takes 20% off it, not the 25% that
# the layers reaching pins lose.
set_global_routing_layer_adjustment M6 0.20
