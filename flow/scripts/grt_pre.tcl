# ---------------------------------------------------------------------------
# grt_pre.tcl  Routing resources of the partition for global routing
# ---------------------------------------------------------------------------

# The floorplan keeps the platform's 25% reduction on every layer, which the
# placer's routability passes read. After the repair of the global route,
# the incremental route of the partition stopped at GRT-0232 (congestion too
# high) with M2 at 44% and M3 at 37% of their capacity, and the router asked
# for 20% there. M4 and M5 keep the floorplan's figure.
# The partition built again from the current netlist ended global routing
# with one overflowing M2 edge by its west pin edge, where the router asked
# for 16% on M2.
set_global_routing_layer_adjustment M2 0.16
set_global_routing_layer_adjustment M3 0.20
