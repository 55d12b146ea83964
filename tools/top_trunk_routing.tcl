# laypnr's own per-net layer range; the routers and repairs keep to it.
set_net_routing -layers M6-M7 $::top_trunk_nets
