# The detailed router's own result, which the ECO stage starts from
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
