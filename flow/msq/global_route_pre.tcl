# GLOBAL ROUTER
# FastRoute takes M7 over a bank as blocked, since the bank's abstract blocks
# M6 under it and M7 is the top routing layer, and it skips the supply via
# stacks in the spine. CUGR reads both as they are, so it routes the top.
# Only M2 and M3, which take the pin access, keep a reserve.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0
