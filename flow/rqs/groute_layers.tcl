# ============================================================================
# groute_layers.tcl: rqs global routing capacities
# ============================================================================
# Sourced by the global route stage and by the ECO stage's global route.

# Capacity left after what the router's grid does not see (specification,
# section 8.3): cell pins and their access on M2, and via landings and
# end-of-line spacing at the partitions' pin rows on M3 and M4. Straps and
# partition obstructions are deducted by the router itself. Heavier
# reductions (50, 30, 30, 15, 15% and 15% of M7 in the spine alone) left
# 349 overflow after 50 passes (rqs-groute-13), in routing cells that
# straddle a partition's spine edge, and the region adjustment on M7
# raised the layer's reported resource from about 1.6 to 13.9 million, so
# it is not used.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_global_routing_layer_adjustment M8 1.00
