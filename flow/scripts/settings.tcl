# Shard cell and wire settings

# Cells kept out of the netlist
# These are the kit's defaults, with DFFHQx4 added since it has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Wire estimates and layers
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
