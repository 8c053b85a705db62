# Before global routing

# Leave Metal2 and Metal3 to the cells' pins and their short links, so that the
# long runs between the bank columns and the centre take Metal4 and Metal5.
# Placement keeps the flat adjustment of the floorplan, which these would
# otherwise make inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Protect the input pins
source $::env(FLOW_COMMON)/port_diodes.tcl
