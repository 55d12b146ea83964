# laypnr's own per-net layer range; the routers and repairs keep to it. A
# clock net may leave the signals' layers only within set_routing_layers
# -clock, so that range reaches up to the trunk's top layer.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set trunk_top [lindex [split $::top_trunk_layers -] end]
set clock_top [lindex [lsort -dictionary [list $highest $trunk_top]] end]
set_routing_layers -signal $lowest-$highest -clock $lowest-$clock_top
set_net_routing -layers $::top_trunk_layers $::top_trunk_nets
