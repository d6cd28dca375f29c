# ---------------------------------------------------------------------------
# top_fastroute.tcl  Global routing resources of the top
# ---------------------------------------------------------------------------

# The partitions block M1 to M5, so over them the top routes on M6 and M7
# alone, between the M5 to M8 via stacks of the supply grid, which take 28%
# of M6 there. With the platform's 25% reduction on every layer, global
# routing overflowed on six M6 edges over u_branch7 while M6 and M7 carried
# under 7% of their capacity (runs/top_route_views.rst). M3 to M5 keep the
# platform's reduction; M6 and M7 keep a tenth. M2 keeps 35%, since most
# of what the detailed route left was M2 pin access (runs/top_routed_views.rst).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
